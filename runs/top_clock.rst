top-clock: the top's clock tree
===============================

The top's tree is drawn down to four column taps (``flow/top/clock_tree.tcl``)
and built by the tree builder below each tap and each clock gate. These trials
ran the clock-tree step on placed tops and were timed at the slow corner in
functional mode, with estimated wires (M5 for clocks).

.. list-table::
   :header-rows: 1

   * - trial
     - placement and slice view
     - what it showed
     - what followed
   * - 1
     - top-place a, abstract of the placed slice
     - a clock gate saw ``clk`` 2.2 ns late: the builder counts gates and
       slice pins as macro sinks and hung up to four of them, up to 280 um
       apart, on one leaf; hold repair then met -3,051 ps at a gate's enable,
       because the placed slice's view carries its unbuilt tree
     - macro clusters of two within 20 um; later trials on an abstract of the
       slice with its tree
   * - 2
     - top-place c, abstract of the slice after its tree
     - no balance between the trees: gated branches about 150 ps after the
       free ones and the slices later still; hold repair stopped at its
       buffer limit (``RSZ-0060``) after 8,970 buffers
     - every branch delayed at its root to the latest branch, the slices on
       tap buffers of their own
   * - 3
     - top-place c, same view
     - the balance inserted buffers but the latencies did not move:
       ``insert_buffer`` appends a number to the name it is given, so the
       second buffer of a chain found no load pin
     - the chain follows the instance that ``insert_buffer`` returns; a fixed
       target, buffers placed beside the pin that they drive
   * - 4
     - top-place d, same view
     - 60 branches within 10 ps of a 606 ps target with 456 buffers; 5,225
       hold endpoints took 3,194 buffers; setup -62 ps left at
       ``jtx_frame_start`` into the time base and -58 ps at clock-gate
       enables, whose gates sat ahead of the branch delay
     - the gated branches delayed in front of their gates; the frame-start
       register anchored by its pin
   * - 5 (final placement)
     - placed on the frozen outline, abstract of that slice after its tree
     - 60 branches at a 516 ps target with 209 buffers, ``s_axil_aclk`` at
       527 ps against 523 ps with 20 buffers; 4,356 hold endpoints took 7,032
       buffers; setup -61 ps on input ports whose hold buffers took their
       margin (``scan_in``, ``s_axis_scn_tdata``), hold -7 ps at SS and
       -1.7 ps at FF by the estimate
     - global route

The latency is large because the slices' own insertion delay (about 256 ps at
the slow corner) sets the target, and the 5% derate on the branches below the
taps then costs hold margin on every path between branches. The ports' minimum
budgets count from the mean arrival, so inputs need hold buffers, which take
their setup margin. Both are open in this pass.
