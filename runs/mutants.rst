mutants: survivors at both levels
=================================

``signoff run --only mutants`` draws, at each level, 30 mutants over all
modules and 20 more in control logic. The bars are 26 of 30 and 14 of 20. The
draw at commit 5410026 met them but left one survivor in the slice and seven at
the top, each of which got a better test, or the reason why no input can show
it.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - slice
     - all
     - 29 of 30 (1 proved equivalent)
     - 29 of 30 (1 proved equivalent)
   * - slice
     - control
     - 20 of 20
     - 20 of 20
   * - top
     - all
     - 26 of 30
     - 29 of 30
   * - top
     - control
     - 17 of 20
     - 20 of 20

The slice bench did not change. At the top, ``schedule``, ``navigation``,
``codes`` and ``saturation`` (added for coverage, see :doc:`coverage`) hold
the new tests, and ``time_base`` is a new run.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - location
     - caught by, or why it survives
   * - slice
     - ``u_visit.running`` stuck at 1 on ``ren_in`` of ``u_ctx3``
     - ``csyn_ctx_ram.sv:12``
     - survives. ``ctx3`` is then also read during reset and in the first
       cycle after it, and the clearing round replaces every field of those
       reads, so no output can change
   * - top
     - oldest-entry choice of update entry 2 stuck at 1, in ``u_slice0``
     - ``csyn_slice_update.sv:174``
     - ``schedule``: two records for one channel and visit in every slice,
       behind none, one and two records for other channels, so that the pair
       holds entries 0 and 1, 1 and 2, or 2 and 3
   * - top
     - ``u_ingress.g_entry[0].record[98]`` inverted
     - ``csyn_top_ingress.sv:90``
     - ``codes``: the second record after reset goes to the first queue entry
       and is a B1I CODE record with ``e`` = 1. Bit 98 is ``e[2]``, and ``e``
       = 5 would invert the Neumann-Hoffman bit of every chip
   * - top
     - bit 37 of the reset value of the upconverter's I history
     - ``csyn_top_upconvert.sv:34``
     - survives. The bit adds at most 2 x 74,265 before ``round_19``, under
       half a step, and the history's input is 0 for over 80 cycles after
       every reset, so no transport word can change
   * - top
     - ``u_scheduler.high_plain[0]`` inverted
     - ``csyn_top_scheduler.sv:52``
     - ``time_base``: records that reach the head of the queue before ``T`` =
       2^19 and take effect after it, where the low half of the slack sum
       borrows. Nothing shorter reaches it, so the run is 524,709 cycles long
       (about 15 s)
   * - top
     - staged address compare stuck at 1, in ``u_slice5``
     - ``csyn_slice_update.sv:225``
     - ``navigation``: in every slice, a low half for one word, then the high
       half of another word, which must discard it
   * - top
     - ``staged_halves[1]`` stuck at 0, in ``u_slice6``
     - ``csyn_slice_update.sv:273``
     - ``navigation``: four words in every slice, each read back at 32 bit
       positions, so a word that was never written fails whatever the SRAM
       held
   * - top
     - low-half gate enable inverted, in ``u_slice7``
     - ``csyn_slice_update.sv:240``
     - ``navigation``: a CHANNEL record waits in the freed update entry while
       the complete word waits for its slot, so a staging register that loads
       from the wrong entry writes the wrong half

The navigation survivors were in slices that the case never sent a NAV record
to, so the new part runs in all eight. A first version read back one bit that
was 1 in each word, and the staged-halves mutant still survived, because the
mutant runs start the SRAMs at all ones. The part now reads every bit position
of the staging register in every slice, 32 from each of four words, so both
values appear in every word.

Second seed
-----------

``--seed 2`` gives another draw. At the top it first caught 25 of 30, one
short of the bar, so the top cases gained three more tests: every bit position
of the staging register read back in every slice (``navigation``), CODE
records whose last beat waits in update entries 2 and 3 while other beats pass
(``schedule``), and STATUS read before the first frame start at both phases of
``s_axil_aclk`` (``saturation``). The first seed was run again after them.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - all
     - control
     - left
   * - top
     - 1
     - 29 of 30
     - 20 of 20
     - the upconverter history bit above
   * - top
     - 2
     - 28 of 30 (25 before)
     - 18 of 20
     - see below
   * - slice
     - 2
     - 29 of 30
     - 16 of 20
     - see below

The survivors of the second seed at the top: ``csyn_top_gain_bus.sv:27``
(``settle[0]`` stuck at 1) only keeps the copy's clock gates open, and
``csyn_slice_update.sv:97`` (``allocate_ok`` stuck at 1) acts only on a beat
with no free entry, which the top's credits never send; neither can change an
output. ``csyn_slice_halfband.sv:199`` (``take_delayed`` stuck at 1) reloads the
same tree value and looks equivalent too. ``csyn_top_carry_save.sv:60`` (one
sum bit of the gain tree of slices 6 and 7) was not analysed. In the slice,
the second seed leaves a code-phase write-back bit (``code_phase_s6[4]``)
and four lost resets (``valid_stage``, ``offset_load_s10``, ``slice_valid`` and
the reset term of the accumulator's clock gate), which the slice bench's
``reset`` run does not reach. Both levels meet the bars at either seed.

Run times: 249 s at the top (359 s before), 41 s in the slice; 371 s and
112 s with the second seed.
