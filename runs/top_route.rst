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

Run b: slice views from the start, grid and placement fixes
-----------------------------------------------------------

Run ``top-route`` b builds the top from synthesis on the routed slice's
hand-off views (run ``slice-route`` e), so the slices' LEF and the clock
latency that the tree is balanced to are the final ones. It carries the
fixes that run a's sign-off asked for:

.. list-table::
   :header-rows: 1

   * - miss in run a
     - cause found
     - change
   * - 9.06% static drop on VDD at (376.2, 146.1)
     - the first rail of the center channel (y = 146.07 um) lay within
       pdngen's spacing of a slice's halo, so the M5 straps stopped at the
       next rail and that rail was fed only from its ends
     - the grid is built with the halos 0.2 um short at their bottom and
       top, then restored (``flow/top/halos.tcl``); the VDD straps now reach
       146.047 um
   * - 540 M6.W.2 and 71 V7.M7.EN.1
     - not the middle channel alone: every via stack from the M8 mesh to a
       slice's M5 straps left a 54 nm x 1.536 um upright bar on M6
     - seven rows of cuts a stack, a 0.5 um bar (pdngen on the floorplan:
       11,016 bars over 640 nm before, none after)
   * - DPL-0036 after the global route's hold buffers
     - the wire-stage anchors were packed abutting
     - four free sites at each side of an anchor
   * - clock slew 101 ps at TT
     - leaf buffers legalized up to 75 um from the registers that they drive
     - 28 leaf buffers moved to their registers before the balance
   * - slew 483 ps and setup -158 ps at SS
     - global route ran without its repair
     - the repair is back, and a second one at the end of the stage

The tree stage balanced 60 branches to 626 ps with 486 buffers, brought
``s_axil_aclk`` to 604 ps against 637 with 24 (the cap), and added 7,410 hold
buffers. The global route's repair then overflowed the center channel by one
or two tracks at the platform's layer adjustment of 0.25 (GRT-0116), so M4
to M7 were set to 0.10. The stock repair mended 15 slew violations before
its hold buffers, and a fresh estimate of the saved database found 113 nets
over the limit, one of them a gain register driving 60 fF at 780 ps. The
second repair (``flow/top/global_route_repair.tcl``, applied in this run to
the saved global-route database by the same script) took setup at SS from
-303.6 ps to -84.2 ps on global-route parasitics (31 endpoints, most of them
from the gain registers to the gain bus's clock-gate enables), with no
overflow.

Detailed routing did not converge, and the run was stopped in its fifth
pass::

   [INFO DRT-0199]   Number of violations = 37699.
   [INFO DRT-0199]   Number of violations = 22858.
   [INFO DRT-0199]   Number of violations = 21738.
   [INFO DRT-0199]   Number of violations = 18678.
       Completing 80% with 18247 violations.

Run a, at 0.25 on every layer and without the repair, had 15,271 after the
first pass and none after the seventh. At 0.10 the global route packed the
center channel beyond what the detailed router could resolve.

Run c: the repair-free global route again
-----------------------------------------

Run ``top-route`` c starts from run b's tree stage (the same synthesis,
floorplan, placement and tree) and routes it as run a was routed: the global
route at the platform's adjustment of 0.25 and without its repair, which gave
no overflow (435,049 um). At 0.20 with the repair, the second repair had
stopped the global router (GRT-0228, an edge usage of 65,535). The detailed
route converged in 77 minutes on 8 threads::

   [INFO DRT-0199]   Number of violations = 16150.
   [INFO DRT-0199]   Number of violations = 2690.
   [INFO DRT-0199]   Number of violations = 1931.
   ...
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.

Slew, setup and hold after the tree stage's repair are left to the ECO on the
routed database (``make top-eco``), which was not run on run c in this
session.

Run c has 53,814 cells with 11,657 taps and end caps, 6,252 um2, 26.9% of the
free core and 4.8% SLVT (``make check-targets-top``). Its routing picture is
``runs/top_route/top_routed_c.png`` and the flow's own static drop, with
sources over every top strap rather than sign-off's bumps,
``runs/top_route/top_ir_flow_c.png``.

Sign-off of run c (``runs/top_route/signoff_c.txt``)::

   SIGNOFF FAIL top (not signed off): 22 passed; failed: macros, drc, levels;
   open: ir, slack, clocks, electrical

``macros``, ``drc`` and ``levels`` failed only because their pending rows
from run a no longer had anything to hold: the slice's LEF now matches the
one that the layout was made with, the deck found no judged marker on its
286 windows (the M6.W.2 and V7.M7.EN.1 shapes are gone), and the slice's own
run passes. Those rows are removed. The open checks, each a row in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - run c
     - run a
   * - slack
     - setup -128 ps at SS (359 endpoints, the reset drain into the first
       halfband), hold -86 ps at FF (634, the gain registers into the gain
       bus's scan inputs)
     - setup -158 ps (62), hold -71 ps (466)
   * - electrical
     - 166 pins over the 320 ps slew limit at SS, worst 662 ps
     - 94, worst 483 ps
   * - clocks
     - clock slew 162 ps at TT (30 pins, worst ``u_registers.mapped``), port
       skew 104 ps at SS
     - 101 ps (128 pins), 59 ps
   * - ir
     - 3.09% on VDD at ``u_slice7``
     - 9.06% at the channel rail, 2.64% at the slices

The channel rail's drop is mended, but the drop at the slices rose from
2.64% to 3.09% with the shorter via stacks. Timing, slew and clock slew are
worse than run a's: run c's tree stage balanced to the final views' later
insertion (626 ps against 516), with 7,410 hold buffers, and no global-route
repair followed. The ECO on the routed database is the next step, then the
slice stacks' drop (wider M8 and M9 straps, or more stacks).

ECO stage: first trial on run a
-------------------------------

``flow/top/eco.tcl`` (``make top-eco``) ran on a copy of run a's routed
database. Before the ECO, on parasitics extracted from that database, setup
was -158.2 ps at SS (63 endpoints) with 94 slew pins, and hold -70.9 ps at FF
(510 endpoints), as sign-off had found. The repair then added 1,653 cells
(22 slew buffers in 19 nets, 547 hold buffers among them), resized 12 and
removed 2, with the 1,255 clock nets held, and left no endpoint under the
10 ps hold margin on its own estimate. Legalizing the new cells found no
room for one. The changed nets (3,229) were rerouted on new guides, and one
net whose pin had no access point (DRT-1231) was rerouted whole.

Its detailed route did not converge in this session: it still had 3,446
violations after its later passes and had not finished when the session's
records were written. So the ECO has no routed result yet, and it was not
run on run c.

A later trial routed run a's database with no change at all: the router then
found 407 spacing violations on the clock tree's nets, which it read back
against their non-default rule (double spacing) and never cleared. The ECO
script takes the rules off for its route and puts them back after it.

ECO stage: second trial, on run c
---------------------------------

On a copy of run c's routed database the ECO first stopped in its setup
repair with GRT-0703 (a resized cell's pin no longer met the stored route of
its net), because the global router's incremental mode was open around the
repair. The script was changed to open it only after the repair, with the
changed nets' wires and guides removed, and to reconnect a pin of each
changed net so that it joins the incremental route. That version ran through:
2,803 cells added (1,025 hold buffers), 142 resized, 161 removed, and a
detailed route that ended in 40 minutes with 3 violations. Its closing
figures (setup -43 ps at SS, one slew pin, hold -81 ps at FF) are not valid:
a count of the written database found 6,278 nets with two or more pins and
no wire, so the incremental route had given the changed nets no guides and
the router had left them open without reporting them. A one-buffer trial on
the same database confirmed it: opened after the change, the incremental
route left both nets without guides; opened before it, both got guides. The
script is back to opening the incremental route before the repair, which
leaves the GRT-0703 stop on resized cells open, and it now fails when any
net is left open after its detailed route. The stage is not used for run d.

Run d: the clock balanced and repaired on the global route
-----------------------------------------------------------

Run c's misses came mostly from its clock. Timed on its extracted
parasitics, the mean arrivals of its 60 branches at SS spread from 632 to
775 ps, and the slices' registers (clock pin plus 227 ps of insertion) from
659 to 724 ps. The west arm of the H was routed 356 um long against 150 um in
the east (``clk_arm0_out`` on M2 to M7, out of the center channel and over
the slices), so every branch behind taps 0 and 1 came late. The setup miss
(reset drain into the first halfband, -128 ps) launched 154 ps late and the
hold miss (gain registers into the gain bus, -86 ps at FF) captured 150 ps
late.

Run d keeps run c's synthesis, placement and tree stage and adds a hook at the
end of the global route (``flow/top/global_route.tcl``):

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - clock slew
     - a clock net with a sink over 45 ps at SS gets a driver one size larger
       up to BUFx12f, or past that a BUFx12f beside its slow sinks
   * - clock balance
     - each branch's chain of balance buffers is lengthened or shortened to
       the latest branch with its chain taken out, on global-route
       parasitics, the slices 20 ps early; then the ``s_axil_aclk`` chain
   * - repair
     - slew, setup and hold repair, with only new and resized cells
       legalized and the clock cells in place

On run c's global-route database the balance brought the branches from 708
to 885 ps to within 721 to 742 ps at SS. After the repair, a fresh session on
the saved database read setup -54 ps at SS (61 endpoints), hold -5 ps at SS
and -3 ps at FF, against -286 and -126 ps before. The stock repair's
legalization (every cell free) had instead moved cells in the center channel
whose nets came back on long detours, and setup fell to -293 ps.

The grid changes too (``flow/top/pdn.tcl``): M8 1.04 um at 4.08 um per rail
with a VSS strap on each slice row's supply-pin centre line, and M9 2.0 um
wide. An own analysis of run c's database with the new grid and sign-off's
resistances and power gave 1.73% on VDD and 1.66% on VSS with seven-row
stacks. With them the global route of run d ended over capacity (GRT-0116,
an overflow of 30, 24 of it on M6, in 20 gcells over the top row of slices),
where whole gcell rows had lost their M6 tracks to the stacks. The stacks have four rows of
cuts (1.95% and 1.87% in the same analysis), and M6 keeps a layer adjustment
of 0.10 in the global route (``flow/top/global_route_layers.tcl``).

The first attempt with four-row stacks routed with no overflow. Its hook
balanced the branches from 655 to 812 ps to within 765 to 789 ps at SS
(target 779 ps, 176 buffers added and 17 removed) and brought the
``s_axil_aclk`` chain to 31 buffers. A fresh session on the saved database
then read:

.. list-table::
   :header-rows: 1

   * - global route
     - setup at SS
     - hold at FF
     - slew pins over 320 ps at SS
   * - run d
     - -166.8 ps, 117 endpoints (``u_axil.access_wstrb`` to
       ``u_registers.write_value``, launched 80 ps after its capture clock)
     - -11.9 ps, 11 endpoints
     - 73
   * - run d2 (run d's tree stage, one more slew and setup repair)
     - -206.0 ps on one endpoint (``scan_in[0]`` to
       ``u_axil.access_wdata[19]``, 817 ps of slew on the port's net), then
       -82.4 ps; 25 endpoints
     - -12.8 ps, 46 endpoints
     - 31

The second legalization in run d released 819 placed cells around 19 new
ones, and the nets of the moved cells came back from the incremental route
on detours of up to 700 ps of slew. Run d2 repairs slew and setup once more
on those routes, and both runs went on to the detailed route.

Run d: routed and signed off
----------------------------

Run d's detailed route ended with no violation after 78 minutes on 8 threads
(18,563 after the first pass, 3,769 after the second, 268 after the fourth,
then one corner spacing on M4 in the center channel for three passes).
Run d2, which carries the committed hook, routed clean in 93 minutes on 6
threads while run d was being signed off.

Timed on extraction (an own session on the final database), the branches'
mean arrivals at SS lie within 694 to 767 ps (run c: 632 to 775 ps) and the
slices' registers within 748 to 767 ps, about 40 ps later than the top's
registers on average (718 ps). So the 20 ps offset for the slices was too
small for this route.

Sign-off of run d (``runs/top_route/signoff_d.txt``), against run c:

.. list-table::
   :header-rows: 1

   * - check
     - run d
     - run c
   * - slack
     - setup -152 ps at SS (129 endpoints, ``register_reset_n`` to the
       slices' offset clock gates in the register block), output setup
       -24 ps at ``scan_out[42]``; hold -25 ps at SS (66), -22 ps at TT (27),
       -39 ps at FF (64, ``rst_n`` to the dispatcher's reset synchronizer)
     - setup -128 ps (359), hold -86 ps at FF (634)
   * - electrical
     - 58 pins over 320 ps at SS (worst 612 ps, a wire-stage reset pipe),
       24 at TT, 15 at FF
     - 166 at SS (worst 662 ps)
   * - clocks
     - clock slew 87 ps at TT (27 pins, ``u_sample_path.u_sum``); port skew
       79 ps at SS on one of 655 port registers
       (``u_dispatcher_reset/stage[0]``)
     - 162 ps (30 pins), 104 ps (8 registers)
   * - ir
     - pass: 1.89% on VDD, 1.87% on VSS
     - 3.09% on VDD

Run d has 56,320 cells with 11,657 taps and end caps, 6,449 um2, 27.7% of the
free core and 4.9% SLVT (``make check-targets-top``). Its routing picture is
``runs/top_route/top_routed_d.png`` and the flow's own static drop
``runs/top_route/top_ir_flow_d.png``.

Run d2: the final top
---------------------

Run d2 is run d's tree stage with the committed hook, which repairs slew and
setup once more after the timing repair's legalization. Its detailed route
ended with no violation after 93 minutes on 6 threads (19,101 after the first
pass, 318 after the fourth). The clock came out as in run d: branch means at
SS within 693 to 769 ps, the slices' registers at 748 to 769 ps against a
mean of 719 ps for the top's.

Sign-off of run d2 (``runs/top_route/signoff_d2.txt``), against run d:

.. list-table::
   :header-rows: 1

   * - check
     - run d2
     - run d
   * - slack
     - setup -71 ps at SS (20 endpoints, ``register_reset_n`` into
       ``u_registers.epoch_hold``), output setup -17 ps at ``scan_out[42]``;
       hold -23 ps at SS (64), -26 ps at TT (37), -41 ps at FF (79)
     - setup -152 ps (129), hold -39 ps at FF (64)
   * - electrical
     - 14 pins over 320 ps at SS (worst 371 ps), 1 at TT and FF
     - 58, 24 and 15
   * - clocks
     - clock slew 87 ps at TT (27 pins), port skew 81 ps at SS (one register)
     - 87 ps (27 pins), 79 ps (one register)
   * - ir
     - pass: 1.89% on VDD, 1.87% on VSS
     - 1.89% on VDD, 1.87% on VSS

Run d2 has 56,422 cells with 11,657 taps and end caps, 6,467 um2, 27.8% of
the free core and 5.0% SLVT. Its pictures are
``runs/top_route/top_routed_d2.png`` and ``runs/top_route/top_ir_flow_d2.png``.

What is left is small in count but not in kind. The 79 hold misses at FF
lie between branches that the balance at SS leaves apart at FF (the wire
stages, the register block's epoch registers, the gain bus into the gain
units), the worst at ``rst_n`` into the dispatcher's reset synchronizer. The
setup misses are the register block's reset fanout to its clock gates and
hold registers. The clock slew is on gated leaf nets
whose sinks lie too far apart for one buffer, and the port skew is the
dispatcher's reset synchronizer, 81 ps after the mean. Each needs a change
at the tree stage or a working ECO on the routed top.

ECO stage: third trial, on run d2
---------------------------------

The ECO (``flow/top/eco.tcl``, ``make top-eco``) now only inserts cells, so
the incremental global route stays open around every edit and no resized pin
can leave its stored route (GRT-0703). It reads the constraints again: with
the SDC that the flow had written, it read hold on ``rst_n`` at FF as
-31.4 ps on run d2's parasitics, where the constraints give -41.1 ps, as
sign-off does. It puts a BUFx4f beside the loads of every net with a pin over
90% of the slew limit, halfway from the driver when they are over 40 um from
it, then a delay cell in front of every endpoint under 10 ps of hold slack at
any corner: HB4xp67 where setup keeps 100 ps, BUFx2 where it keeps 40.

On a copy of run d2's routed database it added 12 slew buffers and 620 delay
cells. (That ECO looked slew pins up by the names that the report gives, and
skipped those with brackets, which get_pins reads as a pattern; the script now
resolves them and stops on a name it cannot, and on run d2's parasitics found
all 14 pins and added 11 buffers in one round, not routed.) Of the hold
endpoints, 19, all with under 40 ps of setup (the ingress queue's record bits
129 to 133 among them), were left short. The 1,470 changed nets routed clean
in 43 minutes on 6 threads (5,656 violations after the first
pass), and no net was left open. Sign-off of the result
(``runs/top_route/signoff_d2eco.txt``, recorded in ``runs/signoff.csv``; the
ECO of commit 2dc1f4d, whose slew buffers stand at their loads; ``SIGNOFF OPEN
top: 26 passed; open: slack, clocks, electrical``):

.. list-table::
   :header-rows: 1

   * - check
     - run d2 with the ECO
     - run d2
   * - slack
     - setup -43 ps at SS (26 endpoints, ``register_reset_n`` into
       ``u_registers.epoch_hold``), output setup -16 ps at ``scan_out[42]``;
       hold met at SS, TT and FF
     - setup -71 ps (20), output -17 ps; hold -23, -26 and -41 ps
   * - electrical
     - 4 pins over 320 ps at SS (worst 359 ps, the input of a slew buffer
       placed at its loads), 1 at TT and FF
     - 14, 1 and 1
   * - clocks
     - unchanged: the ECO holds the clock network
     - 87 ps at TT, port skew 81 ps
   * - drc, lvs, ir
     - pass
     - pass

With the ECO the top has 57,054 cells with taps and end caps, 6,519 um2,
28.0% of the free core and 4.9% SLVT (``make check-targets-top``). Its
routing picture is ``runs/top_route/top_routed_d2eco.png``.

Run e: the tree cut to short wires, chains folded, repair at placement
------------------------------------------------------------------------

Run e starts again from the floorplan of runs d and d2, with the flow of
commit d6e24a7 (commit 36fcb02 for its make rules' content stamps, which
change no stage):

- placement: chains folded out and back (``SCAN_FOLD``) and a setup repair
  after detailed placement (run ``top-place`` e, -3.0 ps, see
  :doc:`top_place`); repair margins of 15% on slew and capacitance;
- tree: the four registers by the north edge on a tree of their own at tap 0
  (``clk_tap0_far``); every clock net below the trunk cut to 60 um
  (29 nets, 33 buffers); register leaves evened out inside each branch to
  within 20 ps of the latest (298 leaves, 589 buffers); the slices balanced
  60 ps early on the global route, against 20 before;
- global route: as run d2, without the leaf balance, whose buffers left the
  incremental route congested (GRT-0116) in a first attempt.

The tree stage took 3 minutes, the global route with its hook 18 and the
detailed route 70 on 8 threads (15,498 violations after the first pass, none
after the ninth). At the end of the global route the hook read setup at
-7.0 ps at SS and hold at +0.9 ps at FF, against -221 ps and -9.8 ps in run
d2.

On its own extracted parasitics, before the ECO, run e read setup at -57.8 ps
at SS (22 endpoints), hold at -23.9 ps at SS (7) and -17.1 ps at FF (49), and
no slew violation, against -70.5 ps, -23.4 ps, -48.6 ps and 14 slew pins in
run d2. Two misses remained by kind:

- the scan outputs of ``u_slice4`` to ``scan_out[42..47]`` (-47 ps in a
  sign-off-mode analysis), through 95 ps of wire from the first buffer to the
  second;
- ``u_reset.drain_reset_n`` into the second halfband (-17 ps): its leaf
  ended 610 ps at SS behind six of the leaf balance's buffers, against
  454 ps at the capture under tap 3. The leaf balance ran on placement
  estimates at the tree stage; on extraction that leaf was no longer early.

ECO on run e
------------

The ECO of commit 33c200a (slew and hold only) added 867 delay cells on run
e; its detailed route stopped three times on a pin without an access point
(DRT-1231): ``u_timebase.epoch_tow[50]``'s scan enable, then
``u_sample_path.g_gain[3].u_gain.scaled[12]``'s scan input and
``u_sample_path.u_halfband1.history[5]``'s scan enable, each on a cell beside
new ones. Each stop destroys the named nets and starts the route again from
its first pass (15 to 20 minutes), and the script gives up after the third.
The ECO of commit e86f183 added 143 setup buffers as well (866 delay cells,
1,009 cells in all) and met the same stops; its third route ran to the
router's last pass (113 minutes on 6 threads) and left 453 violations, and
its own extraction then read setup at -1,098 ps at SS, so that result is not
used. Routing again the nets of every
cell within 1 um of a new or moved one in its row (commit 1f95818:
8,236 nets, 9,873 in all) did not prevent the stop on
``scaled[12]``: that cell does not abut a new one in its row. Run e therefore
has no routed ECO result in this session, and the signed-off top stays run d2
with its ECO.

What the ECO on run e needs: the slice ECO's way (every signal wire routed
again on its kept guides, about as long as the first detailed route), or a
site kept free beside each new cell during its legalization, as the slice
ECO does, so that no neighbour's pin loses its access.

Run e read by sign-off, before any ECO
--------------------------------------

Sign-off's own timing groups (``signoff run --only clocks,slack,electrical``)
on run e's routed database, before any ECO:

.. list-table::
   :header-rows: 1

   * - check
     - run e
     - run d2 with its ECO
   * - setup, SS
     - -46.3 ps at ``scan_out[43]`` (6 outputs, ``u_slice4``'s scan
       outputs); -17.1 ps from ``u_reset.drain_reset_n`` (13 endpoints)
     - -43 ps (26), -16 ps at ``scan_out[42]``
   * - hold
     - -12.6 ps at SS (2), -2.7 ps at TT (4), -10.0 ps at FF (16)
     - met at SS, TT and FF
   * - slew, SS
     - none over 320 ps
     - 4 pins
   * - clock slew, TT
     - 77.0 ps at ``u_registers.select[16]``, 2 pins over 60
     - 86.6 ps, 27 pins
   * - port skew, SS
     - 73.6 ps at ``u_reset.drain_reset_n``, 1 of 660 over 50
     - 80.3 ps at ``u_dispatcher_reset/stage[0]``

The two clock misses have one cause each. ``select[16]`` and
``u_halfband1.history[29]`` are the far sinks of leaf nets of 22 fF, with
21 ps of wire from their BUFx12f; the slew comes from the wire, so a larger
driver would not help. The leaf of ``drain_reset_n`` sits behind two of the
leaf balance's delay buffers, which stand behind four more above its branch
buffer: 406 ps at TT against 382 ps for the mean of the port registers. The
same late launch makes its -17 ps setup path into the second halfband. Next
after those two, the eleven ``u_timebase.epoch_tow`` sinks of one leaf read
57 to 59 ps at TT.

ECO on run e with a clock step (run e4)
---------------------------------------

The ECO of commit dfdcd76 adds a clock step ahead of the insertions, while
the clock network is still free:

- a BUFx8 beside the sinks of each clock net whose slew at a sink is over
  55 ps at SS (about 52 ps at TT): ``select[16]``, ``history[29]`` and the
  eleven ``epoch_tow`` sinks, three buffers;
- each port register more than 40 ps after the mean of its clock's port
  registers moves its clock pin up its leaf, through plain buffers only, to
  the first net within 30 ps of the mean. The port registers are found as
  sign-off counts them (660 of ``clk``, 96 of ``s_axil_aclk``): forward from
  the data inputs and back from the outputs through logic alone, the scan
  enable left out. ``drain_reset_n`` moved from 79 to about 30 ps after the
  mean, ``u_reset.rst_q`` from 45 to 15; the spread after the step was
  -19 to +40 ps.

The hold margin went from 10 to 5 ps (463 delay cells against 867), and the
step routes either the changed nets and their neighbours' (``incremental``)
or every wire (``full``). Run e4 is the incremental form, on 7 threads: 485
cells added, 4,109 nets routed again in 39 minutes, no router violation and
no stop on DRT-1231 this time. The full form of the same edits (run e5) was
stopped in its first pass once run e4 had finished.

Sign-off's timing groups on run e4:

.. list-table::
   :header-rows: 1

   * - check
     - run e4
   * - setup, SS
     - -35.7 ps at ``scan_out[42]`` (7 outputs, ``u_slice4``'s and
       ``u_slice6``'s); -0.7 ps at ``u_gain.low_carry`` (1 endpoint)
   * - hold
     - -3.7 ps at FF, ``history[47]`` to ``history[29]`` (1 endpoint); met
       at SS and TT
   * - slew and capacitance
     - met
   * - clock slew and port skew
     - met at every corner

The clock step closed both clock items, and the retap of ``drain_reset_n``
its setup path. The scan outputs did not close. ``u_slice4/scan_out[2]``
drives 20 fF of wire to the first buffer (134 ps of slew, 483 ps after its
clock pin at SS), and the route to ``scan_out[42]`` on the north edge
crosses the whole top row, where only the 12 um channel between slices takes
a buffer; the two setup buffers that the ECO put halfway along wires moved
it by 12 ps. ``history[29]`` lost hold behind its new clock buffer, whose
net the ECO timed on a placement estimate.

ECO on run e, third form (runs e6 to e9)
----------------------------------------

Run e4's two misses led to three changes (commits 157d8b5 and after):

- A port fed from a slice output through buffers of one load each loses
  that chain, and one BUFx12f beside the slice pin drives the port, over
  the slice in its way, as ``u_slice0``'s own scan outputs are driven.
  ``remove_buffers`` merged the nets under the open incremental global
  route, which stopped on it::

     [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  so the chain is taken out in the database: the new buffer takes the port's
  net, and the old buffers and their nets are destroyed.
- The setup step looked up each hop's pin with escaped brackets, which
  found no slice bus pin (``u_slice4/scan_out[2]``), so it had passed over
  every slice output. The pin is now looked up as written as well.
- Setup insertions on paths under 3 ps rather than 0, and 10 ps more hold
  margin on registers whose clock the clock step moved.

On run e the ECO now replaced ten such chains (``scan_out[42..47]`` from
``u_slice4``, two of ``u_slice6`` and one of ``u_slice5``): 490 cells
added, 20 removed, 4,274 nets to route again.

Runs e6 and e7 (the second change not yet made) were lost: both were started
from one shell, so stopping e7 by its process group stopped e6 as well. Run
e8, the incremental route, stopped on a pin without an access point in its
third pass, on the same pin as the ECO of commit 1f95818::

   [ERROR DRT-1231] Pin u_sample_path.g_gain\[3\].u_gain.scaled\[12\]$_DFF_P_/SI does not have access point

Its retry ran the same passes towards the same stop and was stopped. Run e9
is the full route of the same edits (``TOP_ECO_ROUTE`` full, 7 threads).

Run e9 routed every wire again in 93 minutes on 7 threads (15,777 violations
after the first pass, none after the seventh) and replaced the ten
scan-output chains: the worst of them, ``scan_out[59]``, read -2.7 ps at SS
on the flow's extraction, against -34 ps for ``scan_out[42]`` in run e4. It
was not signed off, because the 3 ps setup margin had done harm elsewhere:
the register block's reset fanout into the slices' offset gates
(``register_reset_n`` to ``u_registers.g_slice[*].u_offset_gate.u_icg/ENA``,
8 endpoints) read -80 ps at SS. These paths, under 3 ps but not failing
before the ECO, took six of the step's halfway buffers each over two rounds
(BUFx4f, 30 to 58 ps each, on wires of 15 to 20 ps), and the routed result
was worse than the estimate. Hold read -7.1 ps at FF (10 endpoints:
``history[29]`` and the ``tb_tow`` captures, whose clock the clock step had
moved). The setup margin went back to 0 for run e10.

Run e10: the ECO with failing paths only
----------------------------------------

Run e10 is the ECO of commit 05cfb17 on run e: setup changes on failing
paths only, as in run e4, the chain replacement and the pin lookup of run
e9, and the extra hold margin behind moved clocks, which until then had
reached no register: the database escapes the brackets of instance names
(``history\[29\]``) and the timer does not, so the names never matched. It
replaced nine scan-output chains (``scan_out[42..47]``, ``[53]``, ``[60]``,
``[62]``), inserted one more setup buffer and 471 delay cells: 484 cells
added, 18 removed, 4,115 nets routed again in 36 minutes on 7 threads, no
router violation and no stop.

.. list-table::
   :header-rows: 1

   * - reading
     - setup, SS
     - hold, FF
   * - the ECO's extraction, before
     - -57.8 ps (22 endpoints)
     - -17.1 ps (49)
   * - the ECO's extraction, after
     - +1.8 ps
     - -3.8 ps (1)
   * - sign-off (``--only slack,electrical,clocks``)
     - +1.8 ps, met
     - -3.8 ps (1), ``history[47]`` to ``history[29]``

Slew, capacitance, clock slew and port skew are met. The one miss is again
``history[29]``, behind its new clock buffer, even with 15 ps of margin:
the ECO times the new clock net on a placement estimate, and the routed net
delays the capture more. A second pass of the same script on run e10's
routed database (run e10p2) found no clock to mend and no setup failure, and
put 27 delay cells in front of the endpoints under 5 ps of hold slack.

Sign-off of run e10 (``runs/top_route/signoff_e10.txt``, recorded into
``runs/signoff.csv``): ``SIGNOFF OPEN top: 28 passed; open: slack``. Setup
+1.8 ps at SS (``g_gain[2].u_gain.low_carry``), output setup +18.2 ps at
``scan_out[61]``; hold +7.2 ps at SS, +5.3 ps at TT, -3.8 ps at FF on the
one endpoint above; slew 310 ps worst against 320; clock slew 50.2 ps at TT;
port skew 35.8 ps at SS (``u_dispatcher_reset/stage[0]``); static drop
1.90% on VDD and 1.87% on VSS; 178.3 mW on the workload at TT; DRC and LVS
pass. The top has 52,997 cells with taps and end caps, 6,213 um2, 26.7% of
the free core and 5.2% SLVT (``make check-targets-top``), and all 72 chains
shift clean (``make scan-shift-top``). Its routing picture is
``runs/top_route/top_routed_e10.png``.

Run e10p2, the second pass, failed. Its incremental route stopped in its
first pass on a scan enable in the gain stages::

   [ERROR DRT-1231] Pin u_sample_path.g_gain\[2\].u_gain.gain_b_late\[7\]$_DFF_P_/SE does not have access point

and its retry, with that net's wires destroyed, fell from 1,278 violations
to 249 by the fifth pass and stayed at 249 through the 64th, so it was
stopped. That is the fourth time that routing the named net again did not
get past the stop; the committed ECO (commit 2544349) now falls back to the
full route of every wire instead, which has not been run. The make rule for
a second pass was written and is not committed, since the pass has no
routed result.

Run e10p3 repeated the second pass with one site kept free at both sides
of each new cell during legalization (``TOP_ECO_PADDING=1``, 14 threads).
Its incremental route stopped on the same pin in its first pass::

   [ERROR DRT-1231] Pin u_sample_path.g_gain\[2\].u_gain.gain_b_late\[7\]$_DFF_P_/SE does not have access point

so the stop does not come from new cells abutting that flop. The fallback
destroyed all 41,137 wires and routed them again in 31 minutes on 14
threads: 13,982 violations after the first pass, 250 after the sixth, and
249 after the 64th, as in run e10p2's retry. Of the 249 (109 shorts, 96
end-of-line keep-outs, 24 metal spacings, 20 others), 106 lie within 10 um
of the west edge between y = 110 and 210 um, where the scenario and time-base
ports enter; the first pass on run e and run e9's full route cleared the
same area. The pass was stopped before its timing was read, and the cells
that it placed there were not traced. Neither second pass has a routed
result; run e10 stays the signed-off top.

Runs f, f2 and f3: the clock fixes in the global-route stage
------------------------------------------------------------

Run e10's ECO built clock buffers, moved port registers up their leaves and
replaced the slices' port chains on the routed database, where it could time
its own clock nets only on placement estimates; its one hold miss sat behind
such a buffer. These steps now belong to the global-route stage
(``flow/top/global_route.tcl``, ``clock_balance.tcl``, ``port_paths.tcl``),
and the ECO (``flow/top/eco.tcl``, 170 lines, with its procedures in
``eco_procs.tcl``) only inserts slew, setup and hold cells. All three runs
start from run e's clock tree (``4_cts.odb``).

The first attempts showed that the global route's clock-slew step had never
worked. Its buffers beside slow sinks were inserted with a list of escaped
names, which reached ``get_pins`` escaped twice::

   [WARNING STA-0363] pin 'u_registers.g_slice\\[0\\].offset_register\\[16\\]$_DFF_P_/CLK' not found.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified

Run e's log has 43 of these, one for each of its "43 buffers beside slow
sinks". With the pins looked up one at a time, and each leaf's slow sinks in
groups within 10 um (one buffer at the centre of a leaf's spread sinks left
them as slow), 30 buffers and 10 larger drivers took the nets with sinks over
45 ps at SS from 30 to 1. The real buffers then stopped the first round of
the branch balance::

   [ERROR GRT-0116] Global routing finished with congestion.

with 188 of overflow in one gcell of the ``s_axil_aclk`` delay chain in the
north-west corner, while a full route of the same database (saved at the
error) had none. The incremental routes of the clock work now let overflow
through, and a full route follows the clock work. A second full route after
the repairs (run f's first attempt) took the clock's mean from 575 to 619 ps
and setup at SS from -1.4 to -81.3 ps, since it routed the clock nets again
after they had been balanced; it was taken out.

The flat check showed that the balance offset of the slices had the wrong
sign since it was written: subtracted, it made the slices late (88 ps at SS
on run e10), not early. Run f keeps run e's balance (the offset is now
added, at -60 ps), and run f2 (old views) and run f3 (new views) balance the
slices 25 ps early. In run f2 the slice branches had no balance buffers left
to lose and the branches ended 44 ps apart, against 21 in run f, yet its
repairs ended better. With the slice views of run r (written again with the
new view script), the global route ended:

.. list-table::
   :header-rows: 1

   * - run
     - slice offset
     - setup, SS (TNS)
     - hold, FF
     - port registers about their mean
     - clock nets over 45 ps
   * - f
     - 60 ps late
     - -22.4 ps (-45.8)
     - -4.1 ps
     - -19.9 to +46.1 ps
     - 2
   * - f3
     - 25 ps early
     - -25.0 ps (-25.0)
     - +1.5 ps
     - -32.0 to +35.6 ps
     - 3

Run f's route was stopped, and run f3 went on to the detailed route on 12
threads.

The ECO's route stops (DRT-1231) are explained. The router's pin access
(``pin_access -verbose 1``, run on run e10's final database and on run
e10p2's database before its route) gives the scan enable of
``g_gain[2].u_gain.gain_b_late[7]`` the same 124 access points in both, and
no new or moved cell lies within 7 um of it. What stops the router is a
stored wire: net5018's M2 wire ends at x = 171.570 um, a gcell boundary and
a boundary of the detailed router's workers, on top of the pin's own M2
shape, while the pin's first access point is at 171.585::

   NEW M2 ( 171477 150615 ) ( 171570 * 0 )
   NEW M2 ( 171570 150615 ) ( 171585 * 0 )

A route that starts from this wiring takes the pin into the worker west of
the boundary, where it has no access point. A scan of the start databases
for wire ends on a gcell boundary on a pin of their own net finds every pin
that stopped the six routes (four on run e's database, one at the first
pass's offset on run e10's) and nothing else; all are M2 pins of scan
flops. The 249 violations of runs e10p2 and e10p3 were the stopped pass's
own markers, carried into the retry in the same session: the router's own
``check_drc`` over the three areas that hold them finds none on run e10p2's
written database within 50 nm of a marker, and about the same counts as on
the signed-off run e10. The ECO now destroys
the wires of such nets before each detailed route, so that they are routed
again from their guides (``clear_boundary_wires``), and has no fallback;
padding beside new cells is gone.

Run f3's detailed route took 47.5 minutes on 12 threads and ended with no
violation. Extraction before its ECO read setup -26.6 ps at SS on 7
endpoints (the eight offset gates' enables, fed from the register block's
reset) and hold -3.4 ps at FF on 1. The first ECO put a halfway buffer on
the shared reset fanout for each enable, so every enable's path took four,
and after the route they read -94.2 ps. The ECO now makes one change a path
and buffers a weak gate (x1 or smaller) that drives over 12 fF beside
itself: the OAI21x1 in front of each enable drove 19.4 fF at 172 ps of
slew. The second ECO put in 5 setup buffers and 14 delay cells; its route
cleared two stored wires that ended on a gcell boundary on their own pin
(``net5061`` on ``pair_sum[0][39]/SE``, ``net5025`` on
``g_slice[4].u_wire0.q[26]/SE``) and did not stop. After it:

.. list-table::
   :header-rows: 1

   * - run f3
     - setup, SS
     - hold, FF
   * - global route (estimate)
     - -25.0 ps
     - +1.5 ps
   * - extraction before the ECO
     - -26.6 ps (7 endpoints)
     - -3.4 ps (1)
   * - after the first ECO
     - -94.2 ps (17)
     - +5.0 ps
   * - after the second ECO (the ECO's session)
     - -28.4 ps (3)
     - +4.2 ps
   * - sign-off
     - -28.4 ps (3)
     - -9.1 ps (152)

The enables are met. The three setup misses run from
``u_reset.drain_reset_n`` through its reset fanout, five buffer levels of 42
to 62 loads each and about 100 ps a level, into ``u_halfband2.c_q[1]``,
``c_i[1]`` and ``c_q[4]``; a halfway buffer on the first level did not
close them. Sign-off's hold misses are on paths from input ports
(``tb_tow[12]`` to ``u_timebase.epoch_tow[12]`` the worst, -9.1 ps at FF,
and ``scan_in[6]`` at SS, -7.6 ps), which the ECO read as met. The ECO times
both corners in one session, where the constraints take the port budgets
from one reference register for both (``u_registers.time_hold[0]/CLK``),
while sign-off takes one a corner (``u_gain_bus.g_stage[2].copy[86]/CLK`` at
FF, 319.2 ps). The ECO's port hold is therefore off by the difference of the
two registers' arrivals at FF. The fix, a hold search in one session a
corner before the insertions, has not been written.

Sign-off of run f3 (``runs/top_route/signoff_f3.txt``, recorded into
``runs/signoff.csv``): ``SIGNOFF OPEN top: 28 passed; open: slack``. Setup
-28.4 ps at SS on the three reset paths above; hold +2.1 ps at TT, -9.1 ps
at FF on 152 endpoints and -7.6 ps at SS on one, all from input ports. Clock
slew 45.2 ps at TT (run e10: 50.2), port skew 36.7 ps, static drop 1.90%,
178.1 mW on the workload, and DRC, LVS, clocks, the die-area goal and the
rest pass. The top has 52,307 cells with taps, 6,156 um2, 26.5% of the free
core and 5.1% SLVT, and all 72 chains shift clean. Flat timing finds the
same misses with the same figures, and through the slice pins meets setup
(+23.9 ps at SS) and hold (+9.1 ps at FF). Its picture is
``runs/top_route/top_routed_f3.png``.

Runs f3g and f3h: the ECO's port slack and the reset fanout
----------------------------------------------------------

Runs f3g and f3h are new ECOs on run f3's detailed route (the same
``results/6_final.odb``), commits 67b003b and 3520205, 7 threads. Both read
the port paths as sign-off does. The constraints choose the ports'
reference register when they are read, before the extracted parasitics, and
the ECO's session had taken ``u_registers.time_hold[0]/CLK``::

   [INFO FLW-0963] ECO: clk at slow, reference u_registers.time_hold[0]$_SDFF_PN0_/CLK, 16.7 ps after u_sample_path.u_gain_bus.first_stage[125]$_DFF_P_/CLK, the register nearest the mean
   [INFO FLW-0963] ECO: clk at fast, reference u_registers.time_hold[0]$_SDFF_PN0_/CLK, 15.2 ps after u_sample_path.u_gain_bus.g_stage[1].copy[73]$_DFF_P_/CLK, the register nearest the mean

Sign-off, one corner a session on its own extraction, takes the register
nearest the mean at each corner (``g_stage[2].copy[86]`` at FF, 297.2 ps
early arrival, against 310.8 ps for ``time_hold[0]`` in the ECO's session).
The ECO now shifts every path from an input or to an output port by the
difference at its corner (``port_shifts``, ``port_slack``). Read that way,
run f3's route has 280 hold failures at FF (-18.5 ps worst), where the old
reading had one (-3.4 ps); both ECOs put in 445 delay cells.

Run f3g kept one change a path over all rounds and split a wide fanout for
each path. Its three splits of ``place4761`` (62 loads, 68 fF) each added a
buffer to the net above, and a fourth endpoint on the same net,
``u_halfband2.c_i[6]``, which had not been under the margin, missed by
2.6 ps after the route. Sign-off of run f3g: setup -2.6 ps at SS on that
one endpoint; hold +11.6 ps at SS, +9.6 at TT, +3.8 at FF; every other check
but the record passed, DRC included.

Run f3h takes the setup margin to 10 ps. A wide-fanout change moves every
load of the net that lies on a path under the margin behind one buffer
(``place4761``: three NOR gates, for ``c_q[1]``, ``c_i[1]``, ``c_q[4]`` and
``c_i[6]``), a cell that takes over 80 ps to drive over 12 fF gets a
BUFx12f beside it, and a change stays only where its endpoint gains over
1 ps on the estimates. The check undid one halfway buffer on the wire into
``u_gain_bus.g_stage[7]``'s clock-gate enable, which had taken it from
+9.7 to -1.1 ps::

   [INFO FLW-0960] ECO setup: eco_setup_r0_n10_ undone, 9.7 ps before and -1.1 ps after
   [INFO FLW-0965] ECO setup: round 0, 17 endpoints under the margin, 10 of 17 changed
   [INFO FLW-0986] ECO: 445 delay cells, 0 endpoints still under 5 ps of hold slack
   [INFO FLW-0989] ECO: 4246 nets to route again, 1045 of them left alone by the global router
   [INFO FLW-0983] ECO detailed route: 2262 s
   [INFO FLW-0980] after, slow, ports as sign-off reads them: setup WNS 3.4 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 15.2 ps, 0 failing; ...
   [INFO FLW-0980] after, fast, ports as sign-off reads them: setup WNS 159.7 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 4.8 ps, 0 failing; ...

.. list-table::
   :header-rows: 1

   * - run
     - setup, SS
     - hold, SS
     - hold, TT
     - hold, FF
   * - f3 (sign-off)
     - -28.4 ps (3)
     - -7.6 ps (1)
     - +2.1 ps
     - -9.1 ps (152)
   * - f3g (sign-off)
     - -2.6 ps (1)
     - +11.6 ps
     - +9.6 ps
     - +3.8 ps
   * - f3h (sign-off)
     - +3.4 ps
     - +11.6 ps
     - +9.3 ps
     - +4.8 ps

The reset fanout itself stays as the placement's repair built it: from
``u_reset.drain_reset_n``, whose clock pin sits about 120 ps after the
capture registers' behind the leaf's balance buffers, through seven buffers
of 1 to 62 loads, about 100 ps each. The ECO closes it path by path; a
reset tree built for timing in the clock-tree stage is not written.
