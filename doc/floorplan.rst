Floorplan and clocking
======================

Slice
-----

The slice is a portrait rectangle at 1:1.5. Every signal pin is on the south
edge: the update bus at the west end, the sample stream and status flags at
the east end, ``clk`` and ``rst_n`` in the middle and the scan pins beside
them. Signals and supply use M1 to M5, and the supply pins are the M5 straps.

The navigation store (16.72 x 84 um) stands against the west edge at the north
end, mirrored so that its pins face east into the code generator. The four
context macros (8.36 x 28 um each) stand east of it as two stacks that face
each other across the carrier corridor. The carrier pair ``ctx0`` and ``ctx1``
is at the same height at the south end of the stacks, and the code pair
``ctx2`` and ``ctx3`` above it. The west stack is mirrored so that its pins
face east. The corridor between the stacks holds the carrier path, and the
band south of the macros holds the accumulator, the interpolator and the
mixer, whose output registers sit by the sample pins.

Keep-outs are 4 um on a macro's pin edge, which leaves room for the hold
buffers that the SRAM inputs need, and 2 um on its other edges. A row stretch
between keep-outs or die edges that is shorter than 14 um gets no tap, so it
is blocked too. That closes the routing gap between the navigation store and
the west stack.

Utilization is standard-cell area (taps, buffers and the clock tree included,
fill and decap excluded) over the core less the macros, their keep-outs and
the blocked pockets. The first outline (90.72 x 136.08 um) came from the trial
placement: 51.4% placed (run ``slice-place-s2`` b), but 54.2% once routed (run ``slice-route`` c), since the clock tree and the
hold buffers at the SRAM inputs added about 220 um2. That would leave the
revision near 58%. The frozen outline is therefore derived from the routed
slice:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - routed standard-cell area, base (run ``slice-route`` d, first outline)
     - 4,361 um2
   * - the same with the revision's 8% more logic
     - 4,710 um2
   * - macros, keep-outs and pockets
     - 3,820 um2
   * - usable core for 55% in the revision
     - 8,564 um2
   * - core, ``(W - 2.16) (1.5 W - 2.16)``
     - 12,384 um2, so ``W`` = 92.66 um
   * - outline, on whole sites (0.054 um) and rows (0.27 um)
     - 92.664 x 139.05 um (12,885 um2)
   * - utilization on the frozen outline, base (run ``slice-route`` e, routed)
     - 51.1% (4,360 um2 over 8,528 um2)
   * - the same with 8% more logic
     - 55.2%

Top
---

The slices stand in two rows of four with 12 um channels between them. The top
row is placed R0 and the bottom row MX, so every slice's pins face the center
channel. The center channel carries the update bus west to east and the eight
sample streams east, with their wire-stage registers where the vertical
channels cross it. A 15 um west band holds the scenario ingress, the time base,
the scheduler and dispatcher and, at its north end under the AXI4-Lite pins,
the register block. A 30 um east band holds the gains, the adder tree, both
halfbands, the upconverter and, against the east edge, the transport
registers.

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - value
   * - width
     - 15 + 4 x 92.664 + 3 x 12 + 30
     - 451.656 um
   * - height
     - 5 + 2 x 139.05 + 12 + 5
     - 300.1 um
   * - area
     - 
     - 135,542 um2

The transport pins are on the east edge, the scenario stream and time base on
the west edge, and the AXI4-Lite and scan pins on the north edge. ``clk`` and
``rst_n`` enter on the south edge in the middle vertical channel of the slice
array, which is not the die's middle because the bands differ. Signals use up
to M7, and M8 and M9 carry the supply mesh.

Supply
------

The top's grid has the cells' rails on M1 and M2, straps on M5 (0.12 um at a
2.16 um pitch), M6 (0.288 um at 4.32 um) and M7 (0.544 um at 8.64 um) over
its own rows, and a mesh on M8 and M9. The M9 straps are 2.0 um wide at a
10 um pitch per rail. VDD straps lie on multiples of 10 um from the die origin
and VSS straps 5 um off them, so two straps of each rail run under every
16 um pad of the bumps' 50 um grid.

The M8 straps are 1.04 um wide at a pitch of about 4.08 um per rail. The
slices are joined from them to their own M5 straps by via stacks of four
rows of cuts, about 1,140 stacks a slice, so a stack's upright bar on M6
stays well under the 640 nm that the deck allows. With seven rows the stacks
took every M6 track of some gcell rows over the slices, and the global route
ended over capacity. M6 keeps a layer adjustment of 0.10 in the global route.

The static-drop analysis feeds each slice's current in at the middle of its M5
straps, and on the routed run ``top-route`` c most of the 3.09% drop on VDD
lay in the 4.4 um of 0.12 um M5 between that point and the nearest stack. So a
VSS strap runs on that line in both slice rows, with VDD straps 2.04 um to
either side, and the pitch divides the distance between the two rows' lines
exactly. Run ``top-route`` d2 reads 1.89% on VDD and 1.87% on VSS.

pdngen keeps the core straps a spacing clear of each slice's halo. The rail
on the halo's edge, the first rail of the center channel, then had no via and
dropped 9% (run ``top-route`` a). The grid is therefore built with the halos
0.2 um short at their bottom and top, and the full 2 um halos are restored
after it, before placement.

Clocks
------

``clk`` runs north from its pin in the middle vertical channel to the center
channel and splits there as an H to four taps, one over each column, drawn by
``flow/top/clock_tree.tcl`` with equal arms (102.7 um, then 51.4 um for the
first outline's pitch). Each tap is a pair of buffers. One drives the two slice
clock pins of its column directly, and the other roots the tree of the top's
own registers nearest to it, which the tree builder builds below the tap and
below each clock gate. A register more than 60 um north or south of the center
channel hangs on a third buffer at its tap, with a tree of its own: in run
``top-route`` d2 four registers by the north edge under tap 0 drew that tap's
whole tree over the height of the die, its buffers were legalized off the
slices into the west band, and its leaves ended 668 to 805 ps at SS.

After the tree, every clock net below the drawn trunk is cut to 60 um: sinks
farther from their driver get a buffer at their centre, with repeaters every
60 um leading there around the slices. At M5 a 60 um wire adds about 10 ps; the
tree builder's own wire repair had left nets of 190 um behind one buffer, whose
delay is the same at FF as at SS. Inside each branch every register leaf is
then delayed at its input to within 20 ps of the branch's latest leaf.

The tree builder does not balance those trees against each other, and a
slice's registers see its clock pin plus the slice's own insertion delay
(227 ps at the slow corner, the mean of the view's minimum and maximum rising
clock-tree paths). ``flow/top/cts.tcl`` therefore delays every branch at its
root, a gated branch in front of its gate, until its mean arrival meets the
latest branch. ``s_axil_aclk`` has its own small tree in the register block,
and buffers at its pin bring its mean arrival to that of ``clk`` at the
register block.

That balance rests on placement estimates, and the routed tree came out far
from it. In run ``top-route`` c the global router took the west arm of the H
356 um long, out of the center channel and over the slices, against 150 um in
the east, and the branches' mean arrivals at SS spread over 143 ps. So the
global-route stage sets the chains again on its own parasitics
(``flow/top/clock_balance.tcl``). First every clock net with a sink over 45 ps
of slew at SS gets a larger driver, or a buffer of its own beside its slow
sinks. Then each branch's chain is lengthened or shortened until its mean
arrival is within 10 ps of the latest branch with its chain taken out, and the
``s_axil_aclk`` chain follows. A slice's branch counts its view's insertion
delay plus 25 ps (``TOP_BALANCE_SLICE_OFFSET``), so the slices are balanced
25 ps early. The global-route estimate puts the top's register branches later
against extraction than the slice pins (82 against 61 ps in run c), and the
offset makes up for it. A chain of buffers speeds up more than a wire from SS
to FF: on run c's balanced global route a branch without a chain arrived at FF
at 0.71 of its SS arrival and one with 15 buffers at 0.62. So branches
balanced at SS still differ at FF, by up to 75 ps in run c, which the hold
repair after the balance covers; cutting the long clock wires leaves less of
a branch's delay in wire.
The leaf balance runs at the tree stage only: repeated on the global route in
run e, its buffers (about 600 at the tree stage) left the incremental route
congested (GRT-0116).
