top-route: the first routed top
===============================

Run ``top-route`` a takes the top from RTL f644ea2 and the flow of commit
7618402 to GDS on the frozen die (451.656 x 300.1 um). It was synthesized,
placed and given its tree on an abstract of the frozen slice after the slice's
own tree (``flow/top/slice_abstract.tcl`` with ``ABSTRACT_PROPAGATED=1``), and
its final report, GDS and sign-off read the routed slice's hand-off views
(run ``slice-route`` e). A clean ``make signoff`` builds the top on those views
from the start, so its figures will differ a little.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - every register-to-register path met at ideal clocks; the scan ports
       -138 ps against their 500 ps functional budget
   * - clock tree
     - 60 branches balanced to 516 ps with 209 buffers, ``s_axil_aclk`` at
       527 ps with 20; 7,032 hold buffers
   * - global route
     - no overflow (M2 15%, M3 14%, M4 11%, M6 6%, M7 3%), 416,774 um; its
       repair left out (see below)
   * - detailed route
     - 15,271 violations after the first pass, 0 after the seventh
   * - cells
     - 51,220 with 11,657 taps and end caps, 6,066 um2, 26.1% of the free
       core, 5.0% SLVT

Global route first ran with its repair. It added 584 hold buffers, and the
detailed placement after them found no room for two gain-bus registers::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  u_sample_path.u_gain_bus.g_stage\[6\].copy\[1\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

The run was repeated without the global-route repair
(``SKIP_INCREMENTAL_REPAIR``), which also leaves out its ``repair_design``.
That shows in sign-off: 94 pins over the 320 ps slew limit at SS (worst
483 ps), and the worst setup path starts at a gain operand register (x1)
that drives 35 fF at 455 ps of slew::

   setup/func/SS: -0.158 ns, u_sample_path.g_gain[2].u_gain.operand[7] to
   u_sample_path.g_gain[2].u_gain.low_carry; 62 of 12,847 endpoints miss
   hold/func/FF: -0.071 ns, u_axil.access_address[2] to u_registers.select[37];
   466 of 12,847 endpoints miss

Sign-off of run ``top-route`` a, with those misses as pending rows::

   SIGNOFF OPEN top (not signed off): 22 passed; open: macros, ir, drc, slack,
   clocks, electrical, levels

It passes bench (1.000 word per cycle, 512 channels), coverage, mutants,
gatesim, equiv, rtl, structure, crossings, placement, grid, routing, lvs,
power and the constraint checks. DRC found 540 shapes of M6.W.2 (vertical M6
wider than 640 nm) and 71 of V7.M7.EN.1, all at x = 225.73 um in the middle
vertical channel, and static drop reads 9.06% on VDD at a clock buffer in the
center channel. ``levels`` stays open while the slice's own run is open.

The next step is a scripted ECO on this database with the extracted
parasitics: slew and capacitance repair, then setup and hold, an incremental
route, and sign-off again. Sign-off's verdict per check is in
``runs/top_route/signoff.txt``, and the misses are listed in
``signoff/pending``. Pictures: ``runs/top_route/top_routed.png`` (routing)
and ``runs/top_route/top_ir_flow.png`` (the flow's own static drop, with its
sources spread over the top straps, not sign-off's bumps).
