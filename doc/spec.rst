CSYN channel synthesizer: specification
=======================================

CSYN synthesizes the composite GNSS signal for one RF output of a
constellation simulator. Eight channel banks (slices, module ``csyn_slice``)
each generate 64 channels of GPS C/A, SBAS, GLONASS L1OF or BeiDou B1I and send
one 250 MS/s complex stream to the top (module ``csyn_top``). The top scales and
sums the eight streams, interpolates the sum to 1 GS/s complex in two halfband
stages and upconverts it to a 2 GS/s real IF centred at 500 MHz. The IF leaves
on the transport bus as two 16-bit samples per 1 GHz cycle.

Ports, registers and the record format are in :doc:`interface`. Integer tables
(sine, filter coefficients, code generator constants) are in :doc:`tables`,
which ``tools/gen_tables.py`` writes together with ``rtl/csyn_tables_pkg.sv``.
The floorplan and clocking are in :doc:`floorplan`.

Notation
--------

All arithmetic is on two's-complement integers. ``a >> n`` is an arithmetic
shift right (floor division by 2^n). ``round_n(a)`` is ``(a + 2^(n-1)) >> n``.
``sat_w(a)`` clamps ``a`` to ``[-(2^(w-1) - 1), 2^(w-1) - 1]``, which is
symmetric so that a later negation cannot overflow. A field ``x[h:l]`` is bits
``h`` down to ``l``. ``S`` is ``SAMPLES_PER_VISIT``, 2 in this design.

Time base and visit grid
------------------------

``rst_n`` is registered once in the top (``rst_q``). The time base ``T`` is a
64-bit count of ``clk`` cycles. ``T`` is 0 in the first cycle in which ``rst_q``
is high and counts up by one every cycle after that. It is never loaded, so it
never steps back.

Every slice leaves reset in the same cycle and then visits one channel each
cycle, in the order 0 to 63, without stalling. Channel ``c`` is visited in the
cycles where ``T mod 64 = (c + D) mod 64``, with ``D = 6``. The visits
``T = D + 64n + c`` (``c`` = 0 to 63) form round ``n``. Round 0 is the clearing
round.

At the visit of channel ``c`` in round ``n`` the slice computes ``S`` samples
for the channel at the sample instants ``t = 64n + (64 / S) k`` ns, ``k = 0 ..
S-1``. The per-channel sample rate is ``fs = S x 15.625`` MS/s, 31.25 MS/s
here. Synthesis counted 35,384 cells for a slice at ``S = 4`` and 29,273 at
``S = 2`` (run records ``slice-synth-s4`` and ``slice-synth-s2``), so ``S = 2``
comes nearer the planned 27,000.

Channel context
---------------

Each channel owns 256 context bits, 64 in each of ``ctx0`` to ``ctx3`` at the
address of its channel number. The carrier path reads only ``ctx0`` and
``ctx1``, the code path ``ctx2`` and ``ctx3``.

.. list-table::
   :header-rows: 1

   * - macro
     - bits
     - field
     - width
   * - ctx0
     - 31:0
     - carrier phase ``p`` (cycles x 2^32)
     - 32
   * - ctx0
     - 63:32
     - carrier frequency, integer part ``f_int`` (signed, phase step per sample)
     - 32
   * - ctx1
     - 19:0
     - carrier frequency, fraction ``f_frac``
     - 20
   * - ctx1
     - 27:20
     - gain ``g`` (unsigned)
     - 8
   * - ctx1
     - 31:28
     - FDMA slot ``k_f`` (signed)
     - 4
   * - ctx1
     - 32
     - enable
     - 1
   * - ctx1
     - 47:33
     - Doppler-rate term ``r`` (signed), high-dynamics revision only
     - 15
   * - ctx1
     - 63:48
     - code-rate fraction ``c``, bits 17:2, high-dynamics revision only
     - 16
   * - ctx2
     - 43:0
     - code phase ``q`` (fraction of a chip x 2^44)
     - 44
   * - ctx2
     - 54:44
     - G1 state
     - 11
   * - ctx2
     - 63:55
     - unused
     - 9
   * - ctx3
     - 21:0
     - code rate offset ``r_c`` (signed)
     - 22
   * - ctx3
     - 32:22
     - G2 state
     - 11
   * - ctx3
     - 43:33
     - G2 start
     - 11
   * - ctx3
     - 45:44
     - signal
     - 2
   * - ctx3
     - 54:46
     - navigation pointer ``b`` (symbol index, 0 to 511)
     - 9
   * - ctx3
     - 59:55
     - code period count ``e`` within the symbol
     - 5
   * - ctx3
     - 60
     - current data bit
     - 1
   * - ctx3
     - 61
     - next data bit
     - 1
   * - ctx3
     - 63:62
     - code-rate fraction ``c``, bits 1:0, high-dynamics revision only
     - 2

The base uses 214 bits and leaves 42 unused, 31 in ``ctx1`` and 11 elsewhere.
The requirement of 30 spare bits is met by the ``ctx1`` bits alone. The
high-dynamics revision needs 15 bits for its term and 18 for the code-rate
fraction, 33 of the 42. The base writes 0 into those bits.

Bit budget of the NCO words (``fs`` = 31.25 MS/s):

.. list-table::
   :header-rows: 1

   * - word
     - step
     - requirement
   * - carrier phase increment (32 bits)
     - fs / 2^32 = 0.00728 Hz, range +-15.6 MHz
     - at most 0.015 Hz
   * - carrier frequency fraction (20 bits)
     - 0.00728 Hz / 2^20 per sample, so a rate term of one fraction step per
       sample is 0.217 Hz/s
     - high-dynamics step at most 1 Hz/s
   * - code phase (44 bits)
     - code rate step (4 / S) fs / 2^44 = 3.55e-6 chip/s, or 0.21 cm/s at 586
       m per GLONASS chip, 0.10 cm/s for C/A and 0.05 cm/s for B1I
     - at most 1 cm/s
   * - code rate offset (22 bits)
     - range +-2^21 steps = +-7.45 chip/s, or +-2,180 m/s for C/A, +-4,370
       m/s for GLONASS and +-1,090 m/s for B1I
     - satellite and user range rate

Cleared context: every field 0, except G1 state, G2 state and G2 start, which
are ``0x3ff`` (the GPS C/A initial state), and signal 0.

Visit computation
-----------------

For each visit the slice reads the channel's context, replaces fields from at
most one pending update (see Updates), and computes as follows. Values are the
ones after the update.

Carrier. ``F = ({f_int, f_frac} + k_f x FDMA_STEP)[51:20]`` (52-bit sum, modulo
2^52, signed result). Sample ``k`` has phase ``p_k = (p + k x F) mod 2^32``. The
write-back phase is ``(p + S x F) mod 2^32``. The FDMA slot adds ``k_f x 562.5
kHz``, so the host programs only the Doppler and the slice offset for a
GLONASS channel.

Sine and cosine. With ``i = p_k[31:22]``, quadrant ``i[9:8]`` and
``j = i[7:0]``, ``SIN[i]`` is ``Q[j]``, ``Q[255 - j]``, ``-Q[j]`` or
``-Q[255 - j]`` for quadrants 0 to 3, where ``Q[j] = floor(2047 sin(2 pi (j +
0.5) / 1024) + 0.5)``. ``COS[i] = SIN[(i + 256) mod 1024]``.

Code NCO. ``R = NOM[signal] + (4 / S) r_c`` (signed ``r_c``), in steps of 2^-44 chip per
sample. Sample ``k`` uses the current chip when ``q + k x R < 2^44`` and the
next chip otherwise. The write-back code phase is ``(q + S x R) mod 2^44``, and
the code generator steps once if ``q + S x R >= 2^44``. ``S x R`` is always below
2^44, so there is at most one step per visit.

Code generator. G1 and G2 are Fibonacci shift registers of the signal's length
``n``. Stage ``s`` (1 to ``n``) is bit ``s - 1``. A step computes the feedback
as the XOR of the tap stages, shifts every stage up by one (stage ``s`` takes
stage ``s - 1``) and puts the feedback into stage 1. The code bit is G1's
output stage XOR G2's output stage (GLONASS has no G2 and uses G1 alone). If G1
equals the signal's end state before a step, the step is a code epoch: G1 takes
the signal's initial state and G2 takes G2 start, so a period is exactly 1,023,
511 or 2,046 chips. The host selects a PRN by G2 start, which is the G2 state
at chip 0 of the period.

Symbols. A code epoch increments ``e``. When ``e`` would reach the signal's
symbol period (20, 2, 10 and 20 code periods), ``e`` becomes 0, ``b`` advances
by one modulo 512, and the current data bit takes the next data bit. The
secondary code bit is 0 for C/A and SBAS, ``b[0]`` (the 10 ms meander) for
GLONASS and ``NH[e]`` (the 20-bit Neumann-Hoffman code) for B1I. The chip bit is
``code XOR data XOR secondary``, each taken for its chip: the next chip uses the
state after the step.

Navigation read. An enabled channel reads, at every visit, the navigation word
that holds symbol ``b + 1`` (``b`` after the update, modulo 512). The visit's
next bit ``nb`` is that symbol, or the stored next data bit when the visit
does not read: a disabled channel, or a visit whose slot carries a navigation
write, does not read. A symbol boundary in the visit makes ``nb`` the current
data bit, and the write-back stores ``nb`` as the next data bit.
Symbol ``s`` of channel ``c`` is bit ``s mod 128`` of navigation word
``{c, s / 128}`` (8-bit address). The navigation store is neither cleared nor
reset, so a word that was never written reads the SRAM's power-up content.
The host must write a word before a symbol boundary of its channel reads it.

Sample. With chip sign ``+1`` for a chip bit of 0 and ``-1`` for 1,
``I_k = sign x g x COS[i]`` and ``Q_k = sign x g x SIN[i]`` (20-bit signed). A
disabled channel gives 0.

Write-back. Every visit writes back phase, code phase, G1, G2, ``b``, ``e`` and
both data bits, and the fields that an update replaced. NCOs and code
generators of a disabled channel run on. Each visit's write lands before the
channel's next visit, so a visit always reads its own channel's last write.

Accumulator and slice output
----------------------------

``A_k[n]`` is the sum over the 64 channels of round ``n`` of ``I_k`` (and of
``Q_k`` for the imaginary part). ``u[S n + k] = round_8(A_k[n])`` is the
composite at ``fs``. No saturation is needed: 64 x 2047 x 255 / 256 is below
2^17.

The interpolator by ``L = 16 / S`` is a cascade of halfband stages, each of
which doubles the rate. It uses the coefficient sets of the top's filters:
``h1`` then ``h2`` at ``S = 4``, and ``h1``, ``h2`` then ``h3`` at ``S = 2``.
A stage with the ``2K`` odd-phase taps ``g`` (``K`` = 8, 3 or 2) takes its
input ``s`` to

* ``t[2j] = sat_18(round_17(sum_{i=0}^{2K-1} g[i] s[j - i]))``
* ``t[2j + 1] = s[j - (K - 1)]``

The first stage's input is ``u``, and the last stage's output is ``y[m]`` at
250 MS/s. The cascade passes ``S x 6.25`` MHz either side (12.5 MHz here) and
rejects the images by at least 47 dB, so the host must keep its channels
inside that band.

The offset mixer has phase ``theta[0] = 0`` after reset and ``theta[m + 1] =
theta[m] + W(m)`` (modulo 2^32), where ``W(m)`` is the slice offset word in
effect for sample ``m``. With ``i = theta[m][31:22]``:

* ``z_I[m] = sat_18(round_11(y_I COS[i] - y_Q SIN[i]))``
* ``z_Q[m] = sat_18(round_11(y_I SIN[i] + y_Q COS[i]))``

so the slice band moves up by ``W x 250 MHz / 2^32``. Sample ``m`` leaves on
``smp_i``, ``smp_q`` with ``smp_valid`` high in the cycle ``T = D + 88 + 4m``.
``smp_valid`` is high in exactly those cycles (from ``m = 0``), and the sample
ports hold 0 in the other cycles.

A SLICE record that takes effect in round ``n`` sets ``W(m)`` for ``m >= 16n``.
Every SLICE word is clipped to ``[-OFFSET_MAX, OFFSET_MAX]``, which keeps the
shifted band, ``S x 7.8125`` MHz either side, inside the 100 MHz passband of
the first halfband: ``OFFSET_MAX = floor((100 - S x 7.8125) / 250 x 2^32)``,
84.375 MHz here.

Status flags, sticky until ``rst_n``: bit 0 the interpolator saturated, bit 1
the mixer saturated, bit 2 a navigation half-word was discarded, bit 3 an
update beat arrived with no free entry.

Top sample path
---------------

Per-slice gain ``G_s`` (unsigned Q2.14, reset value 0x4000 = 1.0):
``a_s[m] = round_14(z_s[m] x G_s)`` (20 bits, cannot overflow). A GAIN write
done in the cycle ``T_w`` applies to the samples that reach the slice ports at
``T >= T_w + 8``.

Sum: ``x[m] = sat_18(round_5(sum_s a_s[m]))`` at 250 MS/s.

First halfband, 250 to 500 MS/s, with the 16 odd-phase taps ``h1``:
``w[2m] = sat_18(round_17(sum_{i=0}^{15} h1[i] x[m - i]))`` and
``w[2m + 1] = x[m - 7]``.

Second halfband, 500 MS/s to 1 GS/s, with the 6 taps ``h2``:
``c[2q] = sat_18(round_17(sum_{i=0}^{5} h2[i] w[q - i]))`` and
``c[2q + 1] = w[q - 2]``.

Upconversion. The 1 GS/s complex ``c`` is interpolated by 2 and multiplied by
``j^t`` at 2 GS/s (``t`` the 2 GS/s index), and the real part is kept. Only the
real rail needs the interpolated phase, with the 4 taps ``h3``:

* ``o[2r] = (-1)^r x sat_16(round_19(sum_{i=0}^{3} h3[i] c_I[r - i]))``
* ``o[2r + 1] = -(-1)^r x sat_16(round_2(c_Q[r - 1]))``

The IF is then centred at 500 MHz, with the slice bands at ``500 +`` their
offsets. Word ``r`` is ``jtx_data = {o[2r + 1], o[2r]}``; ``o[2r]`` is the
earlier sample and takes bits 15:0. Word ``r`` leaves in cycle
``T = D + 88 + 16 + r = 110 + r``. Samples of negative index, and every
register of the sample path at reset, are 0.

``jtx_valid`` rises two cycles after the first cycle at ``T >= 7`` in which
``jtx_frame_start`` is high, and stays high until the next reset. A frame
start before ``T = 7`` is captured in FRAME_TIME but does not start the
stream.
While ``jtx_valid`` is low, ``jtx_data`` is 0. Nothing in the sample path
stalls, so there is one word every cycle.

Latency from the slice ports to ``jtx_data``, filter delay aside (the
constraint is 21 cycles):

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - wire stages from the slice pins to the east band
     - 2
   * - per-slice gain
     - 2
   * - eight-way sum
     - 2
   * - first halfband
     - 3
   * - second halfband
     - 3
   * - upconversion, rounding and saturation
     - 3
   * - output register
     - 1
   * - total
     - 16

Updates
-------

Records arrive on the scenario stream (format in :doc:`interface`). A record
names a slice, a channel and an apply time ``A`` (the low 38 bits of ``T``). It
takes effect at its channel's first visit ``V`` at or after ``A``:
``V = A + ((c + D - A) mod 64)`` when read as full time-base values, where
``A`` stands for the value of ``T`` with those low bits that lies within
``2^36`` cycles of the cycle in which the record is accepted. The host keeps
``A`` within that range.

The scheduler takes records in arrival order. It releases a record to the
dispatcher no earlier than ``V - 40``. The dispatcher sends a record as four
beats on four consecutive cycles, beat ``k`` carrying ``tdata[32k+31:32k]``,
one record at a time, and only while the target slice has a credit. A record
whose first beat cannot leave by ``V - 12`` is late: its ``V`` moves on by 64
(as often as needed), the late counter counts it once, and the record is
released no earlier than the new ``V - 40``. A record accepted at the port in
cycle ``X`` can leave from ``X + 3``. The first beat of the record at the head
of the queue leaves in the first cycle at or after both ``X + 3`` and
``V - 40`` in which the bus is free and the slice has a credit. Records follow
each other on the bus with no idle cycle.

The slice holds up to four records. At a visit, the oldest held record for the
channel takes effect, and one record at most. A second record for the same
channel and visit takes effect one round later (it is not counted late). DOPPLER,
PHASE, CODE and CHANNEL records replace their fields (see :doc:`interface`).
A SLICE record is a record for channel 0, whatever its channel field says, and
sets the offset word. The host writes 0 in that field, so that the scheduler
computes ``V`` for channel 0.

A NAV record carries half of a navigation word. It does not wait for a visit.
NAV records of a slice move into the slice's staging register one a cycle,
oldest first, and a record's credit is returned when it moves. A NAV record
whose first beat leaves the dispatcher in cycle ``t`` moves in the first cycle
``M`` at or after ``t + 7`` that follows the move of every older NAV record of
the slice and in which the staging register holds no complete word. It is in
staging from ``M + 1``. A half that meets the other half of the same word (same
channel and word index) completes the word. A half for a different word, or for
the same half of the staged word, discards the staged half (status bit 2) and
takes its place. A complete word is held from the cycle after the move that
completes it up to ``V_w + 2``, where ``V_w`` is the slot in which it is
written: the first visit slot of its channel at or after ``M - 1`` of the half
that completed it (``t + 6`` at the earliest; that visit skips its navigation
read and keeps its next data bit). So the staging register empties within 65
cycles. Reads see the new word from the following visit.

A slice frees an entry when its record takes effect (a SLICE record eight
cycles later) or moves to staging, and pulses ``upd_credit`` once for each
freed entry, at most once a cycle. Credits are granted only
after the clearing round.

Reset
-----

Both resets are synchronous and active low.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - clears
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - time base, scenario ingress, scheduler, dispatcher, credits, every
       slice, the sample path, register contents and captures
   * - ``s_axil_aresetn``
     - ``s_axil_aclk``
     - 2 ``s_axil_aclk`` cycles
     - the AXI4-Lite handshake state only

Every slice sees ``rst_n`` through a pipeline of the same depth: the slice's
``rst_n`` port is first high at ``T = 4``, and its first visit of channel 0 is
at ``T = 6``. The context
and navigation stores have no reset, so round 0 writes the cleared context to
every channel and its samples are 0. The slices grant their credits after
round 0, and ``s_axis_scn_tready`` rises once every slice has granted, no
later than ``T = 96``. Credit counters and the sample path inputs stay
in reset until every credit and sample that a slice sent before its own reset
has arrived, so a credit or a sample in flight at reset is dropped.

While ``rst_q`` is low, ``s_axis_scn_tready`` is low. The register block
takes its reset ``rst_r`` from ``rst_q`` at the ``s_axil_aclk`` edges,
so it changes only on those edges and the AXI4-Lite port, whose outputs are
registered on the same edges, sees it a whole cycle ahead. While ``rst_r`` is
low, ``awready``, ``wready`` and ``arready`` are low. An access that was
transferred before ``rst_r`` fell, and would be performed while ``rst_q`` or
``rst_r`` is low, completes with SLVERR. ``s_axil_aresetn``
alone never changes a register, a record or the signal. During ``s_axil_aresetn`` the outputs
``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low and a
pending response is dropped.

Every clock gate's enable includes its domain's reset, so that a gated
register sees the reset.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - notes
   * - main
     - ``clk``
     - 1.0 ns
     - every slice and the sample path
   * - register
     - ``s_axil_aclk``
     - 2.0 ns
     - divided from ``clk`` outside the block, rising edges on ``clk``
       rising edges

The two clocks are synchronous. No path between them has a synchronizer. The
register side learns the phase of ``s_axil_aclk`` from a toggle register in the
``s_axil_aclk`` domain. The maximum skew between the ``clk`` and
``s_axil_aclk`` pins that integration may add is 20 ps; it is added to the
uncertainty between the two clocks (see :doc:`integration`).

Modes: ``func``, and ``shift`` with ``scan_en`` at 1 and both clocks at 5 ns.
Capture is not a signed-off mode.

High-dynamics revision
----------------------

The revision adds a Doppler-rate term ``r`` (15 bits signed, ``ctx1[47:33]``)
to the carrier and code NCOs. A DOPPLER record loads ``r`` and clears the
code-rate fraction ``c`` as well as ``f_frac``. :doc:`interface` gives the
record field, which the base ignores, and the CONFIG bit that tells the two
revisions apart. A unit of ``r`` is one carrier-fraction step per sample,
0.217 Hz/s, so 15 bits reach +-3,550 Hz/s. The visit pipeline already has the
stage that the term needs, so the latency does not change.

Carrier. Within a visit the phase of sample ``k`` is ``p + k F + k (k - 1) r /
2`` in fraction units, rounded to the phase step:
``p_k = (p + k x F + round_20(k (k - 1) r / 2)) mod 2^32``, and the write-back
phase is ``p_S``. The write-back frequency is ``({f_int, f_frac} + S x r) mod
2^52``, while ``F`` is taken from the frequency as read, before the advance.
At ``S = 2`` the term is 0 for both samples and at most 2^14 / 2^20 of a phase
step at the write-back, so the rounding makes it 0 and the phases keep their
base formulas. The term reaches the phase only through the frequency word.

Code. The rate ``r_c`` and its 18-bit fraction form a 40-bit word
``{r_c, c}``, with ``c[17:2]`` in ``ctx1[63:48]`` and ``c[1:0]`` in
``ctx3[63:62]``, so in this revision the code path also reads and writes
those 16 bits of ``ctx1``. Every visit adds ``d = round_16(r x K[signal])`` to the
word, modulo 2^40, for the write-back, with the signal after the visit's
update. ``K`` is the signal's code-to-carrier ratio times ``S^2 x 2^24``,
rounded:

.. list-table::
   :header-rows: 1

   * - signal
     - chip rate / carrier
     - ``K`` at ``S = 2``
     - ``K`` at ``S = 4``
   * - GPS C/A, SBAS
     - 1.023 / 1575.42 MHz
     - 43,577
     - 174,309
   * - GLONASS L1OF
     - 0.511 / 1602 MHz (slot 0)
     - 21,406
     - 85,625
   * - BeiDou B1I
     - 2.046 / 1561.098 MHz
     - 87,954
     - 351,816

The scale follows from the steps. One visit advances the carrier frequency
by ``S r`` fraction steps, and a step of ``c`` is 2^-18 of the code-rate step,
so the code-rate word must advance by ``S^2 x 2^8 x ratio x r`` steps of ``c``.
``K`` keeps 16 more bits of that. For example, a C/A channel at 2,000 Hz/s
(``r = 9,223``) gets ``d = 6,133``, so ``r_c`` moves by one step every 43
visits. The visit's own chips use ``R`` from ``r_c`` as read, and the code
phase takes no ``k (k - 1) / 2`` term, which would stay under a tenth of its
step at ``S = 2``. The rounding of ``d`` leaves at most half a step of ``c``
per visit (3.1 cm/s2 of range acceleration for C/A), and a GLONASS channel
off slot 0 gets a ratio up to 0.25% off.

Both words wrap, ``{f_int, f_frac}`` modulo 2^52 and ``{r_c, c}`` modulo
2^40, so the host must send a DOPPLER record before either leaves its range.

The revision's RTL changes are ``eco/hd/rtl.patch``, which ``make hd-tree``
applies to a copy of the sources in ``build/hd/tree``.

RTL freeze
----------

The RTL of both levels is frozen at commit ``f644ea2``, with the slice
outline at 92.664 x 139.05 um (12,885 um2) and the top die at 451.656 x
300.1 um (135,542 um2), derived in :doc:`floorplan`. From here on an RTL
change needs a reason from a report, a review finding or a failing test, and
the high-dynamics revision keeps this outline and every pin.
