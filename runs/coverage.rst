coverage: line and branch coverage of both benches
==================================================

``make coverage`` runs ``signoff run --only coverage`` at each level. The
specification's bar is 90% of the RTL's lines and of its branches, over all
runs of a level's bench together, and CI now runs it on every landing.

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - lines
     - branches
   * - slice, before and after
     - 6
     - 100% (524 of 524)
     - 100% (206 of 206)
   * - top, before
     - 10
     - 97.6% (947 of 970)
     - 96.9% (377 of 389)
   * - top, after
     - 12
     - 99.3% (968 of 975)
     - 99.0% (385 of 389)

Both levels met the bar before this work. At the top, the saturation branches
of the halfbands and the upconverter were never reached, because no top case
drove the sample path near full scale. The new ``saturation`` run sets every
slice gain to 0xFFFF and puts all 512 channels on one C/A code and one carrier
at full gain, first at 0 and then at 270 degrees, so that the I rail and then
the Q rail saturate. Each record carries the code state and code phase that a
channel started in round 1 would have at its visit, which keeps the channels
coherent although their records land over many rounds. The expected words
come from the model as in every other run. FLAGS reads 0x11111111 at the end
(every slice's interpolator saturated), and the transport words reach +32767
and -32767.

The positive clip of the offset word in the slices was not reached either,
because the top cases took ``OFFSET_MAX`` at ``S = 4`` (1,181,116,006) while
the design runs at ``S = 2`` (1,449,551,462). The ``offset`` and
``registers`` cases now use the limit at the design's ``S``, so their largest
legal word and the words just past it sit at the real boundary.

The runs ``time_base`` and ``saturation`` were added for mutants and coverage
(see :doc:`mutants`). The top bench now has 12 runs, which take about 23 s of
simulation together (``time_base`` 18.4 s, ``navigation``, ``workload`` and
``reset_clk`` about 1 s each, the others under 1 s). The line count grew from 970 to 975 because the RTL changed
between the two runs.

What is left
------------

.. list-table::
   :header-rows: 1

   * - place
     - branch
     - why it is not reached
   * - ``csyn_top_sum.sv:59`` and ``:61``
     - saturation of the eight-way sum
     - cannot be reached. A slice sample is at most 131,071 in magnitude and a
       gain at most 0xFFFF, so ``round_5`` of the sum of eight products is at
       most 131,069 in magnitude, inside ``sat_18``
   * - ``csyn_slice_mixer.sv:250``
     - negative mixer saturation, in the slices under the top
     - no top case drives the mixer below its negative limit; the slice
       bench's ``dsp`` run reaches it
   * - ``csyn_top_axil.sv:95``
     - the ``else`` of ``if (transfer)``
     - only a master that drops a valid before its handshake reaches it, and
       AXI4-Lite forbids that
