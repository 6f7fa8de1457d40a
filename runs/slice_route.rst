slice-route: the channel bank from placement to GDS
===================================================

The slice now runs from synthesis to GDS and its hand-off views in one make
chain. The scan flops are stitched into 8 chains by location after global
placement. After the clock tree each chain keeps its flops but visits them
from the latest clock arrival to the earliest. The SRAM clock pins, which the
tree builder does not see, hang on buffers of their own below the register
tree. Hold is repaired at both corners to 6 ps with delay cells after the tree
and again at global route. A last ECO stage puts a delay cell in front of
every endpoint that extraction leaves short of that margin and routes the
slice again. The flow writes each chain's order to
``build/slice/reports/scan_chains.txt`` (chain, position from ``scan_in``,
instance). SDFH has only QN, so every hop inverts the shifted bit.

Every run is on commit 5410026 with the flow of this record, at ``S = 2`` on
the 90.72 x 136.08 um outline. Setup figures are at the slow corner and hold
figures at the fast corner, with 5% derates and 30 ps setup and 10 ps hold
uncertainty. Utilization is by the floorplan document's definition, as
``scripts/check_floorplan.py`` computes it: cells with taps, buffers and the
tree, fill and decap left out, over 8,040 um2 of core less macros, keep-outs
and blocked pockets.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
     - hold cells
   * - place
     - placement, chains stitched
     - +88.5
     - 0
     - not repaired
     - not run
     - not run
     - 4,136
     - 51.4%
     - 0
   * - a
     - clock tree and repair
     - +24.9
     - 0
     - +8.1 (estimate)
     - not run
     - not run
     - 4,518
     - 56.2%
     - 3,255
   * - b
     - clock tree and repair
     - +21.7
     - 0
     - +1.4 (estimate)
     - not run
     - not run
     - 4,437
     - 55.2%
     - 1,507
   * - c
     - GDS and sign-off
     - +78.6
     - 0
     - -15.8 (2 endpoints)
     - 0
     - 0
     - 4,361
     - 54.2%
     - 789
   * - d, before the ECO
     - GDS
     - +76.9
     - 0
     - -17.3 (2 endpoints)
     - 0
     - 0
     - 4,359
     - 54.2%
     - 758
   * - d
     - ECO, GDS, views and sign-off
     - +75.4
     - 0
     - +5.7
     - 0
     - 0
     - 4,364
     - 54.3%
     - 801
   * - e, frozen outline
     - ECO, GDS, views and sign-off
     - +61.6
     - 0
     - +5.8
     - 0
     - 0
     - 4,360
     - 51.1%
     - 714

The figures of runs a and b are the flow's own estimates after repair, on
placement parasitics. Runs c and d are timed with the extracted parasitics
read for each corner (``slice_final_timing.txt``). DRC is the router's count,
and sign-off's deck found nothing beyond the rules that stock blocks break
too. The placed run is this record's own placement with the chains stitched
(run ``slice-place-s2`` b had +138.9 ps without them, its worst endpoint an
output port).

Run a: the first clock tree
---------------------------

The SRAM clock pins were taken off before the tree and put on the nearest
leaf net afterwards, and hold was repaired to 10 ps with the platform's
buffers::

   [INFO RSZ-0046] Found 1431 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3255 hold buffers.

All 3,255 were ``BUFx2_ASAP7_75t_R``. They served 972 scan inputs, 351 SRAM
inputs and the short functional paths. An SRAM clock pin loads 25 fF, about
as much as 40 register clock pins, so the navigation store's clock arrived at
364 ps at the slow corner against 240 to 342 ps at the registers. The delay
cells ``HB*`` could not help, because the platform's ``*xp*`` pattern bars
them.

For run b each macro clock pin got a buffer of the leaf buffers' kind, fed
from the net above the nearest leaf buffer. Hold was repaired in a pass of its
own, with the delay cells allowed and the buffers barred, and the tree was
built with ``-balance_levels``.

Run b: scan hops across the gated branches
------------------------------------------

Hold cells fell to 1,507 (all ``HB4xp67``) and the SRAM inputs took 134 of
them, but 966 scan inputs still needed them. The free registers arrive within
267 to 288 ps at the slow corner and the gated ones within 243 to 317 ps, and
a chain in serpentine order hops between the two at random. With 10 ps of
hold uncertainty and about 20 ps from clock to QN at the fast corner, a hop
to a flop clocked a few ps later misses. On run b's tree without its hold
cells we counted the scan inputs that fall short for three orders of the same
chains:

.. list-table::
   :header-rows: 1

   * - chain order
     - scan inputs under 0 ps
     - under 6 ps
     - under 10 ps
   * - serpentine, as stitched
     - 361
     - 617
     - 955
   * - by clock arrival, 10 ps steps
     - 76
     - 230
     - 564
   * - by clock arrival, 5 ps steps
     - 37
     - 170
     - 466

The chains are therefore stitched again after the tree in 5 ps steps, each
step in serpentine order, so that a chain crosses its band once a step. The
margin went to 6 ps, the loss that flat timing at the top has shown against a
block alone. The first try crashed in ``repair_design`` (signal 11) right
after the re-stitch, so the tree stage now goes straight to timing repair,
and global route repairs slew and capacitance as before.

Run c: the first routed slice
-----------------------------

Run c took 719 hold cells after the tree (167 at scan inputs, 81 at SRAM
inputs) for 54.2% utilization. Global route had no overflow (M2 30%, M3 39%,
M4 10%, M5 5%), repaired six accumulator endpoints from -16.1 ps and added 70
hold cells. Detailed route ended without violations after four iterations,
and no antenna violation was found. With the extracted parasitics::

   slow  setup WNS    78.6 ps  TNS       0.0 ps  hold WNS     2.7 ps  TNS       0.0 ps
   fast  setup WNS   232.7 ps  TNS       0.0 ps  hold WNS   -15.8 ps  TNS     -24.7 ps

Both misses are navigation store inputs (``wd_in[105]`` and ``wd_in[127]``).
Its clock pin is at the top of its pin column, which faces the blocked
pocket, so its buffer stands across the west context stack and its clock
arrives at 185 ps against 118 to 165 ps at the registers. Global route had
left every hold endpoint at +6 ps or more.

Sign-off of run c failed on those two endpoints and on static drop::

   fail drop/VDD: 0.55043 % (at most 0.5), 3.85 mV at clkbuf_macro_2 (42.714, 131.49)

Three of the SRAM clock buffers had been legalized into one corner of the
corridor, 1.6 um from the nearest M5 strap, and a BUFx12 switching at 1 GHz
draws more than the 18 nm rails carry over that distance. In a copy of the
database with those three cells under the strap, sign-off's ``ir`` read
0.30%, its worst point then at another SRAM clock buffer off its strap. Since
run d every SRAM clock buffer is placed under the strap nearest its pin.

Run d: the routed slice
-----------------------

The tree stage took 731 hold cells and global route 27 more, with no
overflow and +59.7 ps after it had repaired the same six accumulator
endpoints. Detailed route needed six iterations (7,659, 848, 529, 35, 7 and 7
violations, then none). Extraction left two endpoints short again::

   slow  setup WNS    76.9 ps  TNS       0.0 ps  hold WNS    14.1 ps  TNS       0.0 ps
   fast  setup WNS   232.7 ps  TNS       0.0 ps  hold WNS   -17.3 ps  TNS     -17.6 ps

They are ``wd_in[105]`` of the navigation store and the scan input of
``u_code.nav_read_s4``, at -0.3 ps. The ECO stage found 41 endpoints under the
6 ps margin and put 43 ``HB4xp67`` in front of them in two rounds. Its first
version took a cell only where setup kept 300 ps, and so left the scan input
at -0.3 ps with 223 ps of setup. The bound is now 100 ps, about twice what
the cell adds at the slow corner. The router then stopped twice on pins
beside the new cells::

   [ERROR DRT-1231] Pin u_update.slice_index\[0\]\[9\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_update.record_payload_s1\[58\]$_DFF_P_/SI does not have access point

The first time only the changed nets had lost their wires, the second time
also the nets of every cell within 1 um of a new one. With a free site on
each side of every new cell and every signal wire routed again on the kept
guides, the third attempt routed clean in 12 minutes (8,013, 796, 584 and 15
violations, then none). The final timing::

   slow  setup WNS    75.4 ps  TNS       0.0 ps  hold WNS    24.0 ps  TNS       0.0 ps
   fast  setup WNS   231.7 ps  TNS       0.0 ps  hold WNS     5.7 ps  TNS       0.0 ps

Sign-off's own extraction gives the same worst slacks in both modes: setup
+75.4 ps at SS and hold +24.0, +12.3 and +5.7 ps at SS, TT and FF. The
figures of the routed slice:

.. list-table::
   :header-rows: 1

   * - figure
     - at the tree (run d)
     - routed, after the ECO (run d)
   * - cells, taps included, fill excluded
     - 30,701
     - 30,775
   * - cell area (um2)
     - 4,357
     - 4,364
   * - utilization
     - 54.2%
     - 54.3%
   * - hold cells
     - 731
     - 801 (731 HB4xp67, 27 BUFx2 at global route, where the delay cells are barred again, and 43 HB4xp67 in the ECO)
   * - clock tree cells
     - 836
     - 836 (474 buffers, 9 SRAM clock buffers, 17 delay buffers, 336 dummy loads)
   * - SLVT share of cells
     - 9.0%
     - 8.9%
   * - clock latency, skew at the port registers (SS)
     -
     - 245 ps, 42 ps
   * - static drop (VDD)
     -
     - 0.26%

The placed slice had 51.4%, so the tree and hold repair add about 3 points.
The same addition on top of the revision's 8% more logic (55.6% placed) would
put the revision near 58% in this outline, which is an estimate, not a run.
The dummy loads that the tree builder adds to balance its branches are 336 of
the 836 clock cells.

Sign-off
--------

The full run on run d's database and GDS ends ``SIGNOFF OPEN``: 26 checks
pass, two stay open on the pending list and six have nothing to judge.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or reason
   * - lock, design, bench, coverage, mutants, size
     - pass
     - 26,565 logic cells of the 54,000 planned
   * - equiv, rtl, structure, crossings
     - pass
     - compared with ``scan_en`` at 0, scan outputs left out
   * - placement, macros, grid, routing
     - pass
     - no open, short or rule violation, nothing above M5
   * - power, ir
     - pass
     - 20.0 mW on the workload, drop 0.26% on VDD and 0.25% on VSS (limit 0.5%)
   * - drc, lvs
     - pass
     - no marker beyond the 11 rules that stock blocks break, on 36 of 140 windows
   * - corners, parasitics, slack
     - pass
     - setup +75.4 ps (SS), hold +5.7 ps (FF), in both modes
   * - clocks
     - pass
     - clock pin slew 41.8 ps at TT (limit 60), port registers within 42 ps of the 245 ps mean at SS (limit 50)
   * - electrical, sdc, constrained, exceptions
     - pass
     - worst slew 281 ps against 320
   * - gatesim
     - open
     - ``test=reset`` mismatches from every start on the synthesized netlist as on the final one (sample 414, Q 39 for 38)
   * - record
     - open
     - ``runs/signoff.csv`` has no slice row yet
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - frozen, rebuilt, levels, goals, faults
     - N/A
     - nothing listed

The ``test=reset`` miss is not the layout's: the synthesized netlist fails
it in the same way, while the RTL passes. Run c had also failed ``ir``
(0.55%) and ``slack`` (-15.8 ps), as described above.

Layout
------

``slice_route/slice_routed.png`` shows the routed slice with the fill
hidden: the navigation store against the west edge, the two context stacks
with the carrier corridor between them, and the blocked pocket between the
store and the west stack. The same folder holds the final timing
(``timing.txt``) and the sign-off summary (``signoff.txt``).

Not run
-------

The slice was not rebuilt from a clean checkout after the last flow change.
Runs b, c and d reuse one synthesis, floorplan and placement, made with the
present settings, and runs c and d start from their tree stage. The floorplan
check stops at its layer check on a routed database (``dbWire`` has no
``getGeometry`` there), so only its utilization line is used for the routed
runs. Flat timing with the top, the scan shift simulation and the top's use
of the new views were not run.

Run e: the frozen outline
-------------------------

Routed, run d held 54.3% by the floorplan document's definition, so the
revision's 8% more logic would have put it near 58%. The outline was derived
again from run d's cell area (:doc:`../doc/floorplan`) as 92.664 x 139.05 um
and the flow run on it unchanged, from synthesis to views (commit 7618402's
flow, built with ``SLICE_WIDTH`` and ``SLICE_HEIGHT`` on the command line
before they became the defaults). The tree stage took 649 hold cells, global
route 36 and the ECO 29; the router ended without violations::

   slow  setup WNS    61.6 ps  TNS       0.0 ps  hold WNS    21.8 ps  TNS       0.0 ps
   fast  setup WNS   250.7 ps  TNS       0.0 ps  hold WNS     5.8 ps  TNS       0.0 ps

It has 30,754 cells with taps (4,360 um2) over 8,528 um2 of usable core,
51.1%, and 8.9% SLVT. Its picture is ``runs/slice_route/slice_routed_frozen.png``.

Sign-off of run e first ended ``SIGNOFF OPEN`` on ``gatesim`` alone: the
``test=reset`` case mismatched from sample 414 on both netlists. The case was
at fault, not the slice. Its CODE record for channel 30 starts at symbol 127,
so every visit reads symbol 128 from navigation word 1, but the case wrote
word 0. The expected samples assume a store that starts at zero, which the
RTL bench gives and gate-level simulation (ones and random words) does not.
Forcing that one bit in the SRAM model to 0 made every view pass from every
start, and forcing it to 1 made every view fail with the same 305
mismatches. The case now writes word 1, both case generators refuse a
segment whose symbol boundary reads an unwritten word (seen to fail on the
old case), and the specification says that an unwritten word reads the
SRAM's power-up content.

With the new case and no pending row, the full run on the same database
ends ``SIGNOFF PASS slice: 27 passed`` (``runs/slice_route/signoff_frozen.txt``),
with setup +61.6 ps at SS, hold +5.8 ps at FF and 19.9 mW on the workload.

Run r is the slice part of ``make -k -j2 signoff`` in a fresh clone of commit
4fd798d, with ``build/`` linked to an empty folder. Synthesis to sign-off took
about an hour on 8 threads, most of it in the detailed route (21 minutes) and
the hold ECO. It ends ``SIGNOFF PASS slice: 28 passed``, the die-area goal
included (12,884.9 um2), and its figures equal run e's: setup +61.6 ps at SS,
hold +5.8 ps at FF, 19.9 mW, 29,254 placed cells. The top part of the same
make run was stopped during placement, because the top's flow changed after
that commit (:doc:`top_route`, runs f to f3). The own checks on run r pass:
8.9% SLVT, 51.1% utilization, and all 8 chains shift clean (538 and 539
flops). Its hand-off views were then written again with the view script of
commit 04d668d, which takes the setup and hold values with the derates in
force, drives the clock pin at the slew that the top delivers and leaves
the inputs undriven; the clock-tree path of the slow view went from 191.4 to
201.4 ps (min) and 262.1 to 272.4 ps (max), and the fast hold value on
``upd_data[22]`` from 90.4 to 106.6 ps. The LEF is unchanged.

An earlier start of the same target (commit 32680e0) stopped in the slice's
route: make's ``-j2`` reached the flow's own make, which then ran the fill
step beside the detailed route (``ORD-0007 5_2_route.odb does not exist``),
and the own checks started at once, ahead of both levels. The flow's make is
now called with ``-j1``, and the own checks wait for both sign-off runs.

Run r2 is the slice part of ``make -k -j2 signoff`` in a fresh clone of
commit 3f68133, with ``build/`` linked to an empty folder. The constraints
had changed since run r (commit 04d668d), so the slice ran again from
synthesis; it took from 00:15 to 01:13 on 8 threads and ends
``SIGNOFF PASS slice: 28 passed``, with run r's figures again: setup
+61.6 ps at SS, hold +5.8 ps at FF, 19.9 mW, 29,254 placed cells, clock slew
40.9 ps, static drop 0.25%, DRC clean. Its own checks ran in the same make
after the top (:doc:`top_route`, run r2).

Run r3: the slice with the outline-wide LEF obstructions
--------------------------------------------------------

Run r3 is the slice part of ``make -k signoff-slice`` in a fresh clone of
commit b6f37f6 (``build/`` linked to an empty folder), the commit that draws
the LEF abstract's obstructions over the whole outline (0, 0 to 92.664,
139.05 um on M1 to M5 and the Vt layers) in place of the tool's per-layer
boxes, so that both revisions' abstracts are the same file. It ran from
06:28 to 07:35 on 8 threads, and a later ``make -k -j2 signoff`` from
commit c21eb7e, whose slice inputs are the same, ran its sign-off again::

   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are run r2's to the last digit (setup +61.6 ps at SS, hold
+5.8 ps at FF, 19.9 mW, 29,254 placed cells, clock slew 40.9 ps, static drop
0.25%), so ``runs/signoff.csv`` took no new row. Run r3's abstract is the
same file as the one that the same procedure writes, each in a session of
its own, from run slice-hd a's final database (compared with ``diff``).

The same clone's ``make -k -j2 signoff``, moved to commit e6dd0df (whose
slice inputs are the same), signed run r3 off once more with the same
figures (``runs/slice_route/signoff_r3.txt``). Its release run,
``signoff run signoff/slice.toml --release -j 8`` at commit e2242b1, ended
``SIGNOFF PASS slice: 29 passed``, the ``record`` check comparing its
figures with ``runs/signoff.csv``. The release run during the clean clone's
make at commit 7764dd7 (release 1.0, ``-j 3``) ended the same way, and so
does the one after its make at commit 7649e3b (release 1.1, ``-j 4``,
``runs/slice_route/release_r3.txt``).
