CSYN interface
==============

This page gives what is seen at the ports and registers of ``csyn_top`` and
``csyn_slice``, and the outcome wherever two requests meet on one address or
resource. The arithmetic behind the samples is in :doc:`spec`. Times are in
time-base cycles ``T`` (see :doc:`spec`).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - reset of the ``clk`` domain
   * - ``s_axis_scn_tdata``
     - in
     - 128
     - ``clk``
     - scenario record
   * - ``s_axis_scn_tvalid``
     - in
     - 1
     - ``clk``
     - record valid
   * - ``s_axis_scn_tready``
     - out
     - 1
     - ``clk``
     - record accepted when high with ``tvalid`` at a rising edge
   * - ``tb_tow``
     - in
     - 64
     - ``clk``
     - time of week, sampled with ``tb_epoch``
   * - ``tb_epoch``
     - in
     - 1
     - ``clk``
     - epoch strobe, one cycle high
   * - ``jtx_data``
     - out
     - 32
     - ``clk``
     - two IF samples, bits 15:0 first in time
   * - ``jtx_valid``
     - out
     - 1
     - ``clk``
     - high from two cycles after the first frame start after reset
   * - ``jtx_frame_start``
     - in
     - 1
     - ``clk``
     - frame start from the transport layer
   * - ``s_axil_aclk``
     - in
     - 1
     -
     - register clock, 500 MHz, rising edges on ``clk`` rising edges
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``s_axil_aclk``
     - reset of the AXI4-Lite handshake
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 16, 1, 1
     - ``s_axil_aclk``
     - write address channel
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``s_axil_aclk``
     - write data channel
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``s_axil_aclk``
     - write response channel
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 16, 1, 1
     - ``s_axil_aclk``
     - read address channel
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``s_axil_aclk``
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - 
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72 each
     -
     - scan chains: 0 to 7 the top's own, ``8 + 8s + c`` chain ``c`` of slice ``s``

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - reset from the top's reset pipeline
   * - ``upd_valid``
     - in
     - 1
     - an update beat for this slice
   * - ``upd_data``
     - in
     - 32
     - update beat, four beats a record, ``tdata[31:0]`` first
   * - ``upd_credit``
     - out
     - 1
     - one pulse for each freed update entry
   * - ``smp_valid``
     - out
     - 1
     - a sample, every fourth cycle
   * - ``smp_i``, ``smp_q``
     - out
     - 18 each
     - slice stream, 0 while ``smp_valid`` is low
   * - ``stat_flags``
     - out
     - 4
     - sticky status flags (see :doc:`spec`)
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains

Every slice port is registered inside the slice. The four beats of a record
reach a slice on consecutive cycles with ``upd_valid`` high, and no other beat
comes between them.

Scenario records
----------------

.. list-table::
   :header-rows: 1

   * - ``tdata`` bits
     - field
   * - 37:0
     - apply time ``A``, the low 38 bits of the time base
   * - 41:38
     - type
   * - 44:42
     - slice
   * - 50:45
     - channel
   * - 51
     - reserved, 0
   * - 127:52
     - payload ``P[75:0]``

.. list-table::
   :header-rows: 1

   * - type
     - name
     - payload
     - effect at the visit
   * - 0
     - NOP
     - none
     - none
   * - 1
     - DOPPLER
     - ``P[31:0]`` carrier frequency, ``P[53:32]`` code rate offset,
       ``P[68:54]`` Doppler-rate term ``r`` (signed, high-dynamics revision
       only)
     - ``f_int``, ``r_c`` replaced, ``f_frac`` cleared. The high-dynamics
       revision also replaces ``r`` and clears the code-rate fraction
   * - 2
     - PHASE
     - ``P[31:0]`` carrier phase, ``P[75:32]`` code phase
     - ``p``, ``q`` replaced
   * - 3
     - CODE
     - ``P[10:0]`` G1, ``P[21:11]`` G2, ``P[32:22]`` G2 start, ``P[34:33]``
       signal, ``P[43:35]`` ``b``, ``P[48:44]`` ``e``, ``P[49]`` current data
       bit, ``P[50]`` next data bit
     - those fields replaced
   * - 4
     - CHANNEL
     - ``P[7:0]`` gain, ``P[11:8]`` FDMA slot, ``P[12]`` enable
     - those fields replaced
   * - 5
     - NAV
     - ``P[63:0]`` half a navigation word, ``P[64]`` which half (1 for bits
       127:64), ``P[66:65]`` word index
     - staged and written (see :doc:`spec`)
   * - 6
     - SLICE
     - ``P[31:0]`` offset word ``W`` (signed, clipped to ``OFFSET_MAX``)
     - offset word from sample ``16n`` of the round
   * - 7 to 15
     - reserved
     - none
     - none

Unused payload bits are reserved and written 0. The base ignores
``P[68:54]`` of a DOPPLER record, so the host reads CONFIG bit 4 to learn
whether the term is applied. The top reads only the header. The replaced
fields take effect in the samples of that same visit.

Record timing
-------------

A record takes effect at its channel's first visit ``V`` at or after its apply
time (see :doc:`spec`), provided that its first beat leaves the dispatcher by
``V - 12``. The rules below fix every outcome.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - first beat leaves the dispatcher in cycle ``t``
     - the record takes effect at the first visit of its channel in a cycle
       ``T >= t + 9``, one record per channel and visit
   * - release
     - never before ``V - 40``, so never at the visit ``V - 64``
   * - first beat cannot leave by ``V - 12``
     - late: counted once in REC_LATE, ``V`` moves on by 64
   * - two records for one channel meet at one visit
     - the one that arrived first takes effect, the other at the next visit
   * - a record's fields against the visit's write-back
     - the visit reads the context, the record replaces fields, and the
       write-back carries the result, so the record never races the
       write-back
   * - records with apply times out of order
     - taken in arrival order; the later one waits and may be late
   * - navigation write against the channel's navigation read
     - the write takes the visit slot, that visit keeps its next data bit,
       and the following visit reads the new word
   * - NAV half for another word, or for the staged half again, while one
       half is staged
     - the staged half is discarded (status bit 2), the new half is staged
   * - update beat with no free entry (credit protocol broken)
     - the record is dropped, status bit 3
   * - entry freed by a record that takes effect at visit ``V``
     - the next record for that slice can leave from ``V + 6``
   * - entry freed by a SLICE record taking effect at ``V``
     - held eight cycles longer, the next record can leave from ``V + 14``
   * - entry freed by a NAV record that moves into staging in cycle ``M``
       (see :doc:`spec`)
     - the next record can leave from ``M + 6``
   * - two entries of one slice freed in one cycle
     - the second credit follows one cycle later

No record is late if the host keeps six rules. Records are sent in order of
their visit ``V`` (not of apply time), each accepted at least 40 cycles before
its visit. A slice gets at most one record other than NAV per channel and
visit, a SLICE record counting for channel 0. At most four records for one
slice have their visits within any 64 consecutive cycles, so the slice has a
credit when each record is released. Both halves of a navigation word are sent
for one visit, and the visits of consecutive NAV words of one slice are at
least 3 cycles apart, because a word that waited behind the staged one is
written no earlier than 3 cycles after that word's slot. For any ``n``
consecutive records, the last visit is at least ``4(n - 8)`` cycles after the
first, because the dispatcher sends one record per four cycles and a record's
window is ``V - 40`` to ``V - 12``. An OFFSET write takes the bus and an entry
as a SLICE record does, so a host that writes OFFSET while records are queued
counts it in these rules as a SLICE record at the channel-0 visit at which it
takes effect.

The scenario FIFO holds 4 records. After every slice has granted,
``s_axis_scn_tready`` is high exactly when fewer than four accepted records
are waiting. A record stops waiting in the cycle in which its first beat
leaves the dispatcher.

Registers
---------

The AXI4-Lite slave decodes ``awaddr[15:2]`` and ``araddr[15:2]``, so the
low two address bits are ignored. ``wstrb`` selects the bytes written. An
unmapped address responds DECERR (``2'b11``) and changes nothing. A write to a
read-only register responds OKAY and changes nothing. ``rdata`` is 0 with an
error response. Bits not listed below read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ID
     - RO
     - 0x4353594E
     - "CSYN"
   * - 0x0004
     - CONFIG
     - RO
     - see content
     - ``[3:0]`` S, ``[4]`` 1 in the high-dynamics revision and 0 in the
       base, ``[11:8]`` update entries per slice (4)
   * - 0x0008
     - STATUS
     - RO
     - 0
     - ``[0]`` scenario ready (every slice granted), ``[1]`` ``jtx_valid``
   * - 0x000C
     - FLAGS
     - RO
     - 0
     - ``[4s + 3:4s]`` status flags of slice ``s``
   * - 0x0020 + 4s
     - GAIN ``s``
     - RW
     - 0x00004000
     - ``[15:0]`` gain of slice ``s``, Q2.14
   * - 0x0040 + 4s
     - OFFSET ``s``
     - RW
     - 0
     - ``[31:0]`` offset word of slice ``s``, stored clipped to
       ``[-OFFSET_MAX, OFFSET_MAX]``
   * - 0x0080
     - REC_ACCEPTED
     - RO
     - 0
     - records accepted from the stream, modulo 2^32
   * - 0x0084
     - REC_LATE
     - RO
     - 0
     - late records, modulo 2^32
   * - 0x0088
     - EPOCH_COUNT
     - RO
     - 0
     - epochs captured since ``rst_r`` rose, modulo 2^32
   * - 0x0090
     - EPOCH_TOW_LO
     - RO
     - 0
     - ``tb_tow[31:0]`` at the last epoch; the read holds the three words below
   * - 0x0094
     - EPOCH_TOW_HI
     - RO
     - 0
     - ``tb_tow[63:32]`` as held
   * - 0x0098
     - EPOCH_TIME_LO
     - RO
     - 0
     - ``T[31:0]`` of the same epoch, as held
   * - 0x009C
     - EPOCH_TIME_HI
     - RO
     - 0
     - ``T[63:32]`` of the same epoch, as held
   * - 0x00A0
     - FRAME_TIME_LO
     - RO
     - 0
     - ``T[31:0]`` at the last frame start; the read holds the high word
   * - 0x00A4
     - FRAME_TIME_HI
     - RO
     - 0
     - ``T[63:32]`` as held
   * - 0x00A8
     - TIME_LO
     - RO
     -
     - ``T[31:0]`` in the access cycle; the read holds the high word
   * - 0x00AC
     - TIME_HI
     - RO
     -
     - ``T[63:32]`` as held

Captures. If ``tb_epoch`` is high in cycle ``t``, the epoch capture takes
``tb_tow`` of cycle ``t`` and ``T = t``. If ``jtx_frame_start`` is high in
cycle ``t``, FRAME_TIME takes ``T = t``. A capture in cycle ``t`` is seen by an
access performed in cycle ``t + 2`` or later.

Counts and status follow the same way.

.. list-table::
   :header-rows: 1

   * - change
     - seen by an access performed in
   * - record accepted in cycle ``X`` (REC_ACCEPTED)
     - ``X + 2`` or later
   * - late decision in cycle ``d``, which is ``V - 12`` for a record waiting
       at the head (REC_LATE)
     - ``d + 2`` or later
   * - a slice's ``stat_flags`` bit set in cycle ``s`` (FLAGS)
     - ``s + 3`` or later. With ``t`` the cycle in which the record's first
       beat left, an entry overflow is seen from ``t + 7``, and a NAV discard
       from four cycles after the half's move into staging (``t + 11`` at the
       earliest). A mixer saturation is seen from ``T + 4`` for a sample that
       left the slice in ``T``
   * - the last slice grants (STATUS[0])
     - the cycle in which ``s_axis_scn_tready`` first rises, or later
   * - ``jtx_valid`` (STATUS[1])
     - the same cycle

Held words. A read of EPOCH_TOW_LO copies EPOCH_TOW_HI, EPOCH_TIME_LO and
EPOCH_TIME_HI of the same capture into holding registers, and reads of those
three return the held copy until the next read of EPOCH_TOW_LO. So the host
reads EPOCH_TOW_LO first and gets a time of week and a time base of one epoch,
even if another epoch comes between the reads. FRAME_TIME_LO and TIME_LO hold
their high words the same way. The holding registers are 0 after reset.

OFFSET. A write clips the value, stores it, and queues a SLICE record for
slice ``s`` and channel 0. For a write performed in cycle ``T_w``, the queued
record's first beat leaves the dispatcher in the first cycle at or after
``T_w + 2`` in which the bus is free, no scheduled record is due and the slice
has a credit, and the record then takes effect as in Record timing. A second
OFFSET write to the same slice replaces the queued record if it is performed
at least two cycles before that record's first beat leaves. A later write
queues a record of its own, which leaves after the first. Queued SLICE
records of different slices leave lowest slice first, among the slices that
have a credit.

GAIN. A write performed in cycle ``T_w`` applies to the samples that leave the
slice ports at ``T >= T_w + 8``.

AXI4-Lite timing
----------------

``s_axil_aclk`` rising edges fall on ``clk`` rising edges. The slave takes one
access at a time.

.. list-table::
   :header-rows: 1

   * - step
     - timing
   * - request seen
     - at an ``s_axil_aclk`` edge with the slave idle, ``s_axil_aresetn``
       high and ``rst_q`` high (so ``rst_r`` is high for the next
       ``s_axil_aclk`` cycle): ``awvalid`` and ``wvalid`` both high, or
       ``arvalid`` high
   * - transfer
     - at the next ``s_axil_aclk`` edge: ``awready`` and ``wready`` are high
       together for a write, ``arready`` for a read, each for one cycle.
       A write is taken only with both AW and W, so no reset ever finds half
       a write
   * - write and read seen together
     - the write is taken first, the read at the next idle edge
   * - access
     - performed in the ``clk`` cycle ``T_a`` that begins at the transfer
       edge: a write updates the register at the end of ``T_a``, a read
       returns the content during ``T_a``
   * - response
     - ``bvalid`` or ``rvalid`` high from the ``s_axil_aclk`` edge after the
       transfer until ``bready`` or ``rready``; the next request can be seen
       from the first ``s_axil_aclk`` edge after that handshake
   * - ``rst_q`` or ``rst_r`` low in ``T_a``
     - nothing is performed, the response is SLVERR (``2'b10``). No ready is
       high while ``rst_r`` is low, so such an access was transferred before
       the reset reached the register block
   * - ``s_axil_aresetn`` low at an edge
     - no transfer at that edge; an access already transferred is performed
       and its response is dropped

A write followed by a read of the same register returns the new value,
because accesses are taken one at a time in order.
