Design review
=============

The plan was reviewed before design work, against the requirements alone, by
reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. A second review of the plan added
cases C1 to C5. Each row gives the failing case, its severity, the fix now in
the specification (or the reason for none) and the test or run that covers
it. Top bench runs are named as in ``design.json`` (``+test=NAME``), slice
bench runs as in ``designs/slice.json``, and sign-off checks by their names in
``signoff``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-1
     - The stores have no reset. After a short ``rst_n`` most channels keep
       transmitting, and from a random start half of them are on with random
       gain.
     - serious
     - Round 0 after reset writes the cleared context to every channel. A
       disabled channel reads no navigation word. Credits and
       ``s_axis_scn_tready`` wait for round 0.
     - ``reset_clk`` (reset in mid-traffic with all channels on, output equal
       to the model's cleared output); slice ``reset``; ``gatesim`` (every run
       on both netlists from random starts: the top passes; the slice's
       ``reset`` run fails, listed in ``signoff/pending``); ``make four-state``
   * - DR-2
     - A 32-bit code phase that holds the chip index leaves 21 to 23 fraction
       bits, so C/A at zero Doppler runs 5.4 chip/s slow.
     - serious
     - The chip position comes from the LFSR state. The code phase is a 44-bit
       fraction of a chip and the code rate a 22-bit offset from the nominal
       rate (0.21 cm/s step or finer for every signal).
     - ``codes`` (each signal at constant Doppler across code epochs and
       symbol boundaries, against the model); slice ``codes``; model test
       ``test_code_periods_glonass_and_b1i``
   * - DR-3
     - With a 32-bit frequency word the smallest high-dynamics term is 909
       kHz/s, so a 10 g profile rounds to zero.
     - serious
     - The frequency word carries 20 fraction bits in the base. The 15-bit term
       steps 0.217 Hz/s and reaches +-3,550 Hz/s.
     - bit budget in the specification; on the revision (``make hd-bench``),
       slice ``hd_rate`` (every signal at +-2,000 Hz/s), ``hd_glonass``
       (1 Hz/s) and ``hd_extremes`` (both ends of ``r``, sign changes)
   * - DR-4
     - The time base was reloaded at ``tb_epoch``, so the visit grid moved and
       a record could land up to 63 ns late. Sixteen records with one apply
       time also landed a round late.
     - serious
     - The time base only counts from reset, ``tb_epoch`` captures it,
       channel ``c`` is visited at ``T = 6 + c`` modulo 64, a record takes
       effect at its channel's first visit at or after its apply time, and the
       scheduler releases it 40 cycles ahead.
     - ``schedule`` (two channels, one apply time, their stated visits; epochs
       at different cycles; a burst over the bus capacity counted late);
       ``time_base`` (records applied across T = 2^19)
   * - DR-5
     - A time base reloaded with the time of week steps back at the week
       rollover, so queued records look a week away or already late.
     - serious
     - As DR-4: the time base never steps back.
     - ``schedule`` (an epoch with a time of week near the rollover in
       mid-traffic, with records on both sides)
   * - DR-6
     - A register behind a clock gate whose enable is low in reset never sees
       the reset.
     - serious
     - Every clock gate's enable includes its domain's reset, inside the
       clock-gate wrapper.
     - ``reset_clk``, ``reset_axi`` and slice ``reset`` on RTL; on both
       netlists in ``gatesim`` (top passes, slice ``reset`` fails and is listed)
   * - DR-7
     - A credit or a sample sent just before a slice's reset arrives after the
       top's counters were cleared.
     - serious
     - The top's credit counters and sample path stay in reset for the round
       trip, and the minimum ``rst_n`` covers it.
     - ``reset_clk`` (minimum-length ``rst_n`` in each cycle of a credit
       return and of a sample transfer)
   * - DR-8
     - A finished navigation word waits up to 63 cycles for its slot, and the
       next NAV record overwrote half of it.
     - serious
     - While the staging register holds a complete word, later NAV records
       stay in their buffer entries (see C2).
     - ``navigation`` (back-to-back words for different channels, read back
       through the data bits); slice ``nav``
   * - DR-9
     - The 84 um navigation store and a 60 um context stack could not share a
       column, and the outline gave 49% and 46% utilization.
     - serious
     - Utilization is taken over the core less macros, halos and blockages,
       closed pockets are blockages, and the outline comes from the trial
       placement.
     - ``make check-floorplan`` in CI; trial placement picture in ``runs/``
   * - DR-10
     - Sign-off adds the specification's macro power to the Liberty's own,
       and the fake views state 1.345 pJ per clock edge, so a register file
       drew 6.6 mW.
     - serious
     - The flow and sign-off read run-time copies of the macro views without
       internal power.
     - ``power`` at the slice (1.2 and 3.0 mW per macro): passes, 19.9 mW
   * - DR-11
     - One source point per 50 um bump reads 2.4 to 3.0% of drop in the top,
       over its share.
     - serious
     - 0.5% for the slice and 2.5% for the top, each bump modelled as points
       on the straps under its pad.
     - ``ir`` at both levels with the stated feed: the slice passes (0.25% on
       VDD), the top misses (9.06% on VDD, listed)
   * - DR-12
     - A stage added in the revision moves every sample by 1 ns against the
       base calibration.
     - minor
     - The base already has the stage, as a pass-through register.
     - every top run compares word ``r`` at ``T = 110 + r`` (``workload``
       and the others), on the base and on the revision (``make hd-bench``)
   * - DR-13
     - Write data was accepted during ``rst_n`` and lost with OKAY.
     - minor
     - ``wready`` is low during ``rst_n`` too, and an access caught by it
       completes with SLVERR.
     - ``reset_clk``, ``reset_both`` (each reset in each cycle of a write and
       a read)
   * - DR-14
     - At S = 4 an offset of 110 MHz moved a +20 MHz channel past the
       passband.
     - minor
     - Offsets are clipped to ``OFFSET_MAX`` (84.375 MHz at S = 2).
     - ``offset`` (largest legal offset, and a larger one clipped)
   * - DR-15
     - The ``clk`` side could not tell on which of its edges an
       ``s_axil_aclk`` edge falls, so a strobe was lost or seen twice.
     - minor
     - A toggle register in the ``s_axil_aclk`` domain gives the phase.
     - ``registers`` and ``gain`` (accesses at both phases of
       ``s_axil_aclk`` against T)
   * - DR-16
     - A 64-bit capture read as two words across a new capture was off by
       2^32 ns.
     - minor
     - The low word is read first and holds the high word.
     - ``registers`` (a read across a capture)
   * - DR-17
     - The clock pin fell on a slice, because the die's middle is not the
       slice array's middle.
     - minor
     - ``clk`` and ``rst_n`` sit in the middle vertical channel of the slice
       array.
     - ``make check-floorplan-final`` on the final top of both revisions in
       ``make signoff`` (pin sides, ``clk`` and ``rst_n`` in the middle
       channel)
   * - DR-18
     - S was to be chosen on a synthesis count against a placed target.
     - minor
     - S is set from the trial placement's count.
     - cell counts at synthesis and placement in ``runs/``
   * - DR-19
     - The shipped SRAM models OR writes or have the wrong ports.
     - minor
     - The project's own models with the Liberty's pins and plain overwrite.
     - ``navigation`` (a rewritten word gives the new data); slice ``nav``
   * - C1
     - The code rate had no fraction bits, so the high-dynamics term never
       moved the code rate (at 2,000 Hz/s a C/A visit adds 0.02 of a step).
     - serious
     - The revision keeps an 18-bit code-rate fraction in ``ctx1[63:48]`` and
       ``ctx3[63:62]``, beside the 15-bit term, and clears it with every
       DOPPLER record.
     - slice ``hd_rate`` on the revision: every signal at +-2,000 Hz/s until
       ``r_c`` has moved, checked against the model (a code rate that never
       moves fails it); model test ``test_gps_ca_code_rate_moves_at_2000_hz_per_s``
   * - C2
     - Withholding NAV credits until the word was written let a second word
       overwrite the first, or hung the slice when a word needed more
       records than the buffer had entries.
     - serious
     - A NAV credit returns when the record enters staging, a complete staged
       word holds later NAV records in their entries, and a half for another
       word discards a staged half (status bit 2), so nothing can hang.
     - ``navigation`` (back-to-back words; interleaved halves in every
       slice); slice ``nav``
   * - C3
     - Paths between ``clk`` and ``s_axil_aclk`` had no allowance for skew
       between the two clock pins, which SoC timing cannot see.
     - serious
     - Integration may add at most 20 ps between the pins, and the SDC adds it
       to the uncertainty between the two clocks.
     - ``slack`` (inter-clock setup and hold: the top misses hold at FF into the
       register block, listed); integration
       notes
   * - C4
     - The host could pair one epoch's time of week with the next epoch's time
       base.
     - minor
     - The read of EPOCH_TOW_LO holds EPOCH_TOW_HI and both EPOCH_TIME words
       of the same capture.
     - ``registers`` (an epoch between the reads)
   * - C5
     - ``rst_n`` between a write's address and data transfers left a
       half-accepted write.
     - serious
     - AW and W are taken only together, in one transfer.
     - ``reset_axi``, ``reset_both`` (AW and W offered in different cycles,
       resets between them)

One finding was not taken. A review read the cell ceiling as 1.5 times the
estimate. The limits give twice the estimate as the planned size, and sign-off
allows 1.5 times that at synthesis, so the plan was clarified instead.
