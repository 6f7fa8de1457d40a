own-checks: targets that sign-off does not measure
==================================================

Sign-off judges each level on its own, with the slices as Liberty models at
the top. Five short scripts cover what it leaves out: the Vt mix, utilization
by the specification's definition, the latency from the slice pins to
``jtx_data``, timing across the hierarchy, and a scan shift through every
chain. Each fails on a missing file, an unread line or a crash, and each was
seen to fail on a bad input that the project keeps in ``tests/cases/``. The
make targets are in ``scripts/checks.mk``, with the databases as variables.

The figures below are from the clean clone's ``make -k -j2 signoff``, begun
from an empty build at commit 255c791 and ended at 106746c: the slice of run
``slice-route`` r3 (rebuilt), the top of run ``top-route`` r4, the revision
slice of run ``slice-hd`` b (rebuilt) and the revision top of run ``top-hd``
h, on sign-off's netlists and extraction of each (``build/signoff_*``). The
make ran ``own-checks`` and ``own-checks-bad`` after the top's sign-off and
``hd-own-checks`` after the revision top's
(``runs/top_route/checks_r4.txt``, ``runs/top_hd/checks_h.txt``). The
previous figures, of runs r3v and g at 7649e3b, are in
``runs/top_route/checks_r3v.txt`` and ``runs/top_hd/checks_g.txt``. The
sections after the table keep the earlier runs on which each check was
written, each under the run that it read.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - target
     - base (runs slice-route r3, top-route r4)
     - revision (runs slice-hd b, top-hd h)
     - result
   * - SLVT share of cells
     - ``check-targets-slice``, ``check-targets-top``
     - at most 25% at each level
     - slice 8.9% of 30,754 cells, top 5.1% of 53,570
     - slice 10.3% of 33,190, top 5.2% of 53,615
     - pass
   * - utilization
     - ``check-targets-slice``, ``check-targets-top``
     - slice 47 to 55% (revision 51 to 59%), top at most 70%
     - slice 51.1%, top 26.9%
     - slice 55.3%, top 27.0%
     - pass
   * - latency, slice pins to ``jtx_data``
     - ``check-latency``
     - the table's 16 cycles, at most 21
     - 16 cycles on I, 17 on Q, all eight slices
     - the same
     - pass
   * - flat timing, both modes, three corners
     - ``flat-timing``
     - no negative setup or hold slack, functional and scan paths apart
     - functional: setup +13.0 ps at SS, hold +7.6 ps at SS and +5.5 ps at FF; scan paths +33.5 ps at SS
     - functional: setup +13.6 ps, hold +7.7 ps at SS and +4.2 ps at FF; scan paths +28.5 ps at SS
     - pass, 6 of 6 sessions clean in each
   * - scan shift, slice
     - ``scan-shift-slice``
     - every chain shifts its pattern through
     - 8 of 8 chains, 538 and 539 flops
     - 8 of 8 chains, 579 flops
     - pass
   * - scan shift, top
     - ``scan-shift-top``
     - every one of the 72 chains
     - 72 of 72 chains, lengths 97 to 877, 1,882 cycles
     - 72 of 72 chains
     - pass
   * - floorplan of the final top
     - ``check-floorplan-final``
     - pin edges, ``clk`` and ``rst_n`` in the middle channel, slice orientation, M7 signals and M9 supply, 72 chains
     - 23 items, 72 of 72 chains
     - the same
     - pass
   * - the checks' bad cases
     - ``own-checks-bad``
     - each check fails on its planted fault
     - all seven fail as they should: ``jtx_*`` moved north, SLVT-heavy copy 72.1%, latency table 17 cycles, renamed SPEF net, slice register as port reference, chain-order file one flop short, cut scan input
     - not run on the revision
     - pass

Floorplan checks and the revision's early runs
----------------------------------------------

``scripts/check_floorplan.py`` holds a placed level to the floorplan and scan
targets. CI runs it on both placed slices with their 8 chains, and ``make
signoff`` runs it on the final top of both revisions (``check-floorplan-final``
in ``own-checks``) with its 72 chains. At the top a chain counts when its
scan input reaches a scan flop or a slice's scan input, since 64 of the 72
chains enter a slice. CI also runs ``signoff run --early`` on the placed
revision slice and on the revision top synthesized on the abstract of that
slice (``hd-early``). Each check was seen to fail on a planted fault.

.. list-table::
   :header-rows: 1

   * - check
     - where
     - database
     - result
     - planted fault
     - result on it
   * - ``check-floorplan-slice``
     - ``make ci``
     - placed slice, ``.ci/run`` at 86e6da9
     - pass, 19 items, 8 of 8 chains
     - ``scan_in[3]`` cut (``check-floorplan-bad``, in CI)
     - ``FAIL scan/chains: 7 of 8``
   * - ``hd-check-floorplan``
     - ``make ci``
     - placed revision slice, ``.ci/run`` at 86e6da9
     - pass, 19 items, utilization 52.3% (window 51 to 59%), 8 of 8 chains
     - the same script and case as the base slice's
     -
   * - ``hd-early``, revision slice
     - ``make ci``
     - placed revision slice, ``.ci/run`` at 86e6da9
     - ``SIGNOFF PARTIAL``: sdc 20/20, constrained 19/19, exceptions 3/3,
       placement 2/2; 19,572 timed endpoints
     - output port ``spare_out`` on a flop, no constraint (``hd-early-bad``,
       by hand in the clone of ``.ci/run`` at 71dac50)
     - ``FAIL constrained``: no output delay and unconstrained endpoint
       ``spare_out`` in func and shift
   * - ``hd-early``, revision top
     - ``make ci``
     - revision top's netlist on the placed revision slice's abstract,
       ``.ci/run`` at 86e6da9
     - ``SIGNOFF PARTIAL``: sdc 21/21, constrained 19/19, exceptions 3/3;
       13,510 timed endpoints
     - as above, at the slice
     -
   * - ``check-floorplan-top``
     - by hand
     - placed top of the clean make at 255c791 (its flow is 7649e3b's)
     - pass, 23 items, 72 of 72 chains, 492 ports on their edges
     - ``jtx_*`` moved to the north edge (``own-bad-pins``' case)
     - ``FAIL pins/jtx_.*: 34 ports, off the east edge``
   * - the same script
     - by hand
     - routed top before its ECO, the same make
     - pass, 23 items, utilization 26.9%, no signal wire above M7, 72 of 72
       chains (15 s)
     -
     -
   * - ``check-floorplan-final``
     - ``make signoff``, both revisions
     - final base top of run ``top-route`` r4, by hand with the commands of
       both targets, before they joined ``make signoff``
     - pass, 23 items, 72 of 72 chains (``runs/ci/floorplan_final_r4.txt``)
     - ``jtx_*`` moved to the north edge (``own-bad-pins``)
     - ``FAIL pins/jtx_.*: 34 ports, off the east edge``
   * - the same target
     - ``make signoff`` in the clean clone at 106746c
     - final base top of run ``top-route`` r4 (``own-checks``) and final
       revision top of run ``top-hd`` h (``hd-own-checks``)
     - pass on both, 23 items, 72 of 72 chains
       (``runs/top_route/checks_r4.txt``, ``runs/top_hd/checks_h.txt``)
     - ``own-bad-pins`` in the same make, on run r4
     - ``FAIL pins/jtx_.*: 34 ports, off the east edge``

Excerpts: ``runs/ci/ci_86e6da9.txt``, ``runs/top_route/checks_r4.txt``,
``runs/top_hd/checks_h.txt``.

Run r3s's flat miss
-------------------

On run ``top-route`` r3s (commit 9b44044) the base's flat check missed one
path in func at SS by 2.0 ps. It is a scan-input path that sign-off reads at
+7.4 ps with the slices' Liberty views, its worst setup path. Both take the
port budget from the same register, and the data reach the slice pin
within 0.5 ps of each other. The slice view's setup value at
``u_slice7/scan_in[6]`` is -36.4 ps against about -28.7 ps in the flat
netlist: the view is written with an undriven input, so it sees neither the
pin's 17.7 ps of slew (about 3.7 ps) nor the delay of the slice's input
wire behind the top's buffer. The clock reaches the slice pin 2.2 ps later
with the view's pin load. The full record is in ``runs/top_route.rst``
("Run r3s"). Run r3u (commit 7764dd7) repairs paths into slice inputs to
10 ps more setup margin than the rest and puts the slice-input buffers on
free sites beside the pins (worst pin slew 42.1 ps at SS), and the base's
flat check passes there (scan +12.5 ps, "Run r3u").

Run r3p's flat miss
-------------------

On run ``top-route`` r3p (commit e6dd0df), the flat check missed one path
in func at SS by 1.0 ps, ``scan_in[42]`` to
``u_slice4/u_stream.u_mixer.round_word[31]/SI``.

It is a path that the top's own timing with the slices as Liberty views
read at +88.6 ps at the slice pin, in one session at SS on the route's
SPEF that read the constraints before the SPEF, so that its port budgets
counted from a register 25.4 ps earlier than sign-off's (about +63 ps as
sign-off counts; sign-off's worst setup path was elsewhere, at +9.0 ps).
The top drives ``u_slice4/scan_in[2]`` through one of the flow's hold buffers (``hold13524``, a BUFx2) over
25.6 fF of wire, and the pin sees a 292 ps rising and 252 ps falling slew at
SS, under the 320 ps limit. Inside the slice the pin drives a hold cell
(``hold2510``, HB4xp67), which the flat netlist times at 209 ps with that
slew. The slice's view gives the pin scalar setup values (-107.6 ps rise,
-94.0 ps fall), written without an input driver, so they cannot follow the
slew that the top delivers. At the pin, the view's required time is about
137 ps later than the flat netlist's, and the top's own part of the path
reads about 70 ps slower with the view's pin than in the flat netlist. The
flat netlist is the nearer to the silicon, so the miss is the design's,
not the check's. Two fixes follow from the cause: a slew bound at the
slices' input pins in the top's ECO, which run r3s tried, and views whose
input constraints depend on the slew. Read in the same session, 37 of the slices' 344 input pins (clock
pins aside) see over 60 ps at SS and 13 over 150 ps, all of them
``scan_in`` and ``scan_en`` pins, the worst ``u_slice4/scan_in[2]``,
``[3]`` and ``[1]`` at 292, 256 and 217 ps.

Vt mix and utilization
----------------------

``scripts/check_targets.py`` runs inside OpenROAD on one level's database.
It counts every standard cell by its flavor suffix, taps included and fill
and decap left out, which is the set that utilization counts. The share
without taps is printed too. Utilization comes from
``check_floorplan.check_utilization``, which the script imports. Neither SDC
sets a clock-path maximum transition, so no clock slew target applies. The
script fails if one appears, since that target needs a measurement at every
pin of the tree that it does not make. Clock insertion and skew at each
level are sign-off's ``clocks`` check and are not repeated here. On runs
``slice-route`` r3 and ``top-route`` r3p (the clean clone's make)::

   openroad -python -exit scripts/check_targets.py --level slice --sdc constraints/slice.sdc --odb build/slice/eco/results/6_final.odb
     pass  vt/slvt      8.9% of 30754 cells (LVT 8581, RVT 19423, SLVT 2750; 1500 taps counted, fill and decap not; 9.4% without taps), limit 25%
     pass  utilization  51.1% (4360 um2 of cells over 8528 um2 of core less macros, halos and blockages; target 47 to 55%)
     n/a   clock/slew   constraints/slice.sdc sets no clock-path max transition
   openroad -python -exit scripts/check_targets.py --level top --odb build/top/eco/results/6_final.odb
     pass  vt/slvt      5.3% of 53545 cells (LVT 22824, RVT 27881, SLVT 2840; 11657 taps counted, fill and decap not; 6.8% without taps), limit 25%
     pass  utilization  26.9% (6259 um2 of cells over 23242 um2 of core less macros, halos and blockages; target 0 to 70%)

When the check was written, the slice's first clock tree on the first
outline read 55.2% and failed, and the routed slice of run
``slice-route`` d stood at 54.2% against 51.4% placed: the clock tree and
hold repair had taken nearly all of the margin that the outline keeps for
the high-dynamics revision, which is why the frozen outline is larger
(``doc/floorplan.rst``).

Bad case: ``tests/cases/own_slvt_heavy.tcl`` swaps every RVT cell of the
database for its SLVT twin::

   FAIL  vt/slvt      72.1% of 30754 cells (LVT 8581, RVT 0, SLVT 22173; 1500 taps counted, fill and decap not; 75.8% without taps), limit 25%

(on run r3's final database, the clean clone's ``make own-checks-bad``).

Latency
-------

``scripts/check_latency.py`` reads the latency table and its limit from the
specification and measures the top's netlist in two ways. Yosys writes the
netlist as JSON, and a walk over it counts the registers from the ``smp_i``
and ``smp_q`` pins of each slice instance to ``jtx_data``. Icarus then runs the
netlist with ASAP7 cell models written from the kit's Liberty at run time and
a stand-in slice that sends a zero sample every fourth cycle. One sample of
one slice is unknown, and the cycles until the first unknown bit on
``jtx_data`` are the latency. The unknown value reaches the output first
through each filter's newest tap, so the count leaves out the filters' delay
lines. That is what "filter delay aside" means here.

.. list-table::
   :header-rows: 1

   * - stage
     - table (cycles)
     - registers on the shortest path
   * - wire stages from the slice pins to the east band
     - 2
     - 1
   * - per-slice gain
     - 2
     - 3
   * - eight-way sum
     - 2
     - 1
   * - first halfband
     - 3
     - 3
   * - second halfband
     - 3
     - 3
   * - upconversion, rounding and saturation
     - 3
     - 1
   * - output register
     - 1
     - 1
   * - total
     - 16
     - 13

The register count is below the cycle count because the sample path shares its
arithmetic over the four cycles of a sample. Gated registers hold a value for
several cycles, the gain units take their operand beside the second wire
stage, and Q waits behind I. The cycle count is the figure held to the
table. All eight slices give 13 stages, 61 on the longest path (through the
filter histories), 16 cycles on I and 17 on Q. The extra cycle on Q is the
upconverter's pass-through phase, which takes ``c_Q[r - 1]``, so the script
expects Q to be exactly one cycle behind I. The run takes about 80 s. On
run r3's synthesized netlist (the clean clone's make)::

   python3 scripts/check_latency.py build/top/results/1_2_yosys.v --work build/checks/latency
   latency check: PASS (16 cycles on I and 17 on Q, table 16, limit 21)

Bad case: ``tests/cases/own_latency_long.rst`` is the table with a fourth
cycle in the first halfband (the same netlist)::

   FAIL latency/table: 16 cycles from the slice pins to jtx_data, the table gives 17

Flat timing
-----------

``scripts/flat_timing.py`` runs ``scripts/flat_timing.tcl`` in ``sta``, one
session for each mode and corner. Each session reads the kit's Liberty at
that corner and the SRAM views, links the top's netlist with the slice's as
the eight ``u_slice`` instances, reads the top's SPEF and the slice's SPEF
once for each instance (``read_spef -path``), and reads ``constraints/top.sdc``
with ``SIGNOFF_MODE`` set. It fails on any ``read_spef`` warning, on any
driver with loads but no parasitics, on a black box other than a physical
cell, and on negative setup or hold slack. It reports the worst slack, TNS
and failing endpoints, the worst slack through the slice pins, and with a
built tree the clock arrival at the top's registers, the slices' registers,
the SRAMs and the registers on the top's ports, for each clock.

With its ``when`` condition, OpenSTA passes no clock through an ICG whose
``SE`` is held at 1, so the script reads copies of the SEQ Liberty without
that condition, as sign-off does. The port budgets count from the top's own
register nearest the mean of its clock in each session (the script's own
``at_mean_arrival``), as sign-off's do, and paths from and to the scan ports
are reported apart, each with its verdict (see run e10 below).

On runs ``top-route`` r3p and ``slice-route`` r3, with sign-off's netlists
and extraction (the clean clone's ``make flat-timing``; every net with a
wire annotated, the 3,633 unloaded drivers being the slices' unused
outputs)::

   mode  corner  paths        setup WNS         TNS  fail  hold WNS         TNS  fail  slice pins setup    hold  no RC  unloaded   (ps)
   func  slow    functional         9.0         0.0     0       9.0         0.0     0             415.8    53.9      0      3633
   func  slow    scan              -1.0        -1.0     1      13.9         0.0     0              -1.0    54.6      0      3633
   func  typical functional       113.8         0.0     0       6.5         0.0     0             556.8    33.4      0      3633
   func  typical scan             105.1         0.0     0      17.1         0.0     0             105.1    33.6      0      3633
   func  fast    functional       162.8         0.0     0       5.3         0.0     0             629.4    20.1      0      3633
   func  fast    scan             169.7         0.0     0      12.1         0.0     0             169.7    19.0      0      3633
   shift slow    functional      2456.9         0.0     0       9.0         0.0     0            4415.8    53.9      0      3633
   shift slow    scan            2499.0         0.0     0      13.9         0.0     0            2499.0    54.6      0      3633
   shift typical functional      2611.1         0.0     0       6.5         0.0     0            4556.8    33.4      0      3633
   shift typical scan            2605.1         0.0     0      17.1         0.0     0            2605.1    33.6      0      3633
   shift fast    functional      2693.8         0.0     0       5.3         0.0     0            4629.4    20.1      0      3633
   shift fast    scan            2669.7         0.0     0      12.1         0.0     0            2669.7    19.0      0      3633
       FAIL scan setup slack -1.0 ps at 1 endpoints
   flat timing: FAIL (5 of 6 sessions clean)

The functional paths give sign-off's figures at the same endpoints (setup
+9.0 ps at SS, hold +5.3 ps at FF), and the port references equal sign-off's
mean (574.0 ps at SS over the top's 6,134 registers). The one miss is the
scan-input path into ``u_slice4`` explained at the top of this page.

When the check was first written, the top was only placed, so those runs
used ideal clocks and the top's parasitics estimated from placement, with
the routed slice of run ``slice-route`` d. That top placement, of
25 December before the scan chains were stitched, was not kept as a run.
It missed setup by 232.1 ps at SS in the top's own register writes and hold
by 1.3 ps at FF, and no path through a slice pin failed. The closest was
already ``scan_in[42]`` to the first flop of a chain in ``u_slice4``, at
+11.3 ps.

Bad case: ``tests/cases/own_spef_rename.awk`` renames the first net of the
slice's SPEF (run r3's, in the clean clone's ``make own-checks-bad``)::

   FAIL read_spef gave 8 warnings, the first: Warning 1650: /work/clean/build/checks/bad/slice_renamed.spef line 97452, net no_such_net_1 not found.
   FAIL nets without parasitics: 8 (8 drivers with none, 0 missing 0 loads) u_slice0/_29661_/Y u_slice1/_29661_/Y u_slice2/_29661_/Y ...

Scan shift
----------

``scripts/scan_shift.py`` writes the netlist of a database with OpenROAD,
models the cells from the kit's Liberty at run time (the ICG model is written
by the script, since Yosys leaves it out), and runs Verilator with
``scan_en`` at 1. Each chain gets its own pseudo-random pattern of twice the
longest chain plus 128 bits. The chain-order file gives each chain's length
``L``, and the output must equal the input ``L`` cycles earlier, inverted
when ``L`` is odd, because every hop from ``QN`` to the next ``SI`` inverts.
A scan flop that no chain lists also fails the check. At the top, chain
``8 + 8s + c`` takes the length of the slice's chain ``c`` and any top flops
that the top's file lists for it. The slice run takes about a minute, most of
it in Verilator's build. On run ``slice-route`` r3 (the clean clone's
make)::

   python3 scripts/scan_shift.py --level slice --odb build/slice/eco/results/6_final.odb \
       --slice-order build/slice/reports/scan_chains.txt --work build/checks/scan_slice
   chain  length  inverts           seen  result
       0     538       no            538  pass
       1     538       no            538  pass
       2     539      yes   539 inverted  pass
       3     538       no            538  pass
       4     538       no            538  pass
       5     539      yes   539 inverted  pass
       6     538       no            538  pass
       7     539      yes   539 inverted  pass
   scan shift slice: PASS (8 of 8 chains, 1206 cycles, lengths 538 to 539)

On run ``top-route`` r3p with run r3's slices, Verilator builds the 276,000
instances in about 11 minutes::

   python3 scripts/scan_shift.py --level top --odb build/top/eco/results/6_final.odb --slice-odb build/slice/eco/results/6_final.odb \
       --slice-order build/slice/reports/scan_chains.txt --top-order build/top/reports/scan_chains.txt --work build/checks/scan_top
   scan shift top: PASS (72 of 72 chains, 1882 cycles, lengths 97 to 877)

When the check was written, the top's development placement of 25 December
(not kept as a run) predated its stitching, so its scan outputs 0 to 7 were
still tied low and it had no chain-order file. Run with an empty one on that
placement and the slice after its clock tree, the 64 chains through the
slices passed and the top's own 8 failed, as they should::

   python3 scripts/scan_shift.py --level top --odb build/checks/current/top_3_place.odb \
       --slice-odb build/checks/current/slice_4_cts.odb --slice-order build/checks/current/slice_scan_chains.txt \
       --top-order build/checks/current/top_chains_none.txt
       0       0       no     stuck at 0  FAIL
       ...
       8     538       no            538  pass
       ...
      71     539      yes   539 inverted  pass
   FAIL 6229 scan flops are on no chain of the chain-order files, e.g. ['_51061_', ...]
   scan shift top: FAIL (64 of 72 chains, 1206 cycles, lengths 0 to 539)

Bad cases, both on the slice's netlist (run r3's, in the clean clone's
``make own-checks-bad``): ``tests/cases/own_scan_order_short.awk`` leaves
the last flop of chain 5 out of the chain-order file, and
``tests/cases/own_scan_cut.py`` ties the scan input of the flop at position
10 of chain 3 low::

   5     538       no   539 inverted  FAIL
   FAIL 1 scan flops are on no chain of the chain-order files, e.g. ['u_stream.u_accumulator.g_lane[1].sum_q[4]$_DFF_P_']
   scan shift slice: FAIL (7 of 8 chains, 1206 cycles, lengths 538 to 539)

   3     538       no     stuck at 0  FAIL
   scan shift slice: FAIL (7 of 8 chains, 1206 cycles, lengths 538 to 539)

On the routed databases
-----------------------

Run on the frozen slice (``slice-route`` e, after its ECO) and the first routed
top (``top-route`` a), with sign-off's netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Vt mix and utilization, slice
     - pass: 8.9% SLVT of 30,754 cells, 51.1% utilization
   * - Vt mix and utilization, top
     - pass: 5.0% SLVT of 51,220 cells, 26.1%
   * - scan shift, slice
     - pass: 8 of 8 chains, lengths 538 and 539
   * - scan shift, top
     - pass: 72 of 72 chains, lengths 97 to 877
   * - flat timing
     - fail: 0 of 4 sessions clean

Flat timing, worst slack in ps (endpoints failing) and the worst path through
a slice pin::

   func  slow  setup -158.2 (63)   hold -43.7 (88)    slice pins: setup +96.5, hold +12.8
   func  fast  setup +142.1        hold -70.9 (605)   slice pins: setup +227.5, hold -62.3
   shift slow  setup +2391.9       hold -43.7 (88)
   shift fast  setup +2642.1       hold -70.9 (605)

It also found 4,284 top nets without parasitics, all inside the wire-stage
pipelines (``g_wire[*].u_*_pipe``), which the top's netlist keeps as modules
of their own. So the flat figures for those nets rested on no wire load.

The cause was the script, not the names. It switched OpenSTA's hierarchy
divider to the SPEF's ``|`` for each read, and the flattened pipeline names
hold a real slash that OpenSTA finds only while its divider is ``/``. Every
SPEF is now read with the default divider. The annotation test now follows a
net across the slice boundary before it excuses an unloaded driver, and it
fails on a driver whose parasitics miss a load as well as on one with none.
Typical joins slow and fast. The bad case writes a net name that a mapped
SPEF can hold, and the check then fails on 8 nets without parasitics. On the
same run a files (510 s at 4 jobs), all
274,110 nets with a wire are annotated, with no ``read_spef`` warning::

   func  slow     setup -158.2 (63)   hold -43.3 (20)    slice pins: setup +97.4, hold +41.6
   func  typical  setup  +86.0        hold -29.7 (94)    slice pins: setup +192.9, hold -3.6
   func  fast     setup +142.7        hold -70.9 (515)   slice pins: setup +227.0, hold -32.2

The worst slice-pin hold runs from ``u_slice1/stat_flags[1]`` to the first
flags wire stage, whose clock arrives about 130 ps after the slice's. Flat
timing has not run on run ``top-route`` c.

Run ``top-route`` d
-------------------

On the top of run ``top-route`` d (``build/top/results/6_final.odb``, its
chain-order file and sign-off's netlist and extraction of it):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Vt mix and utilization, top
     - pass: 4.9% SLVT of 56,320 cells, 27.7%
   * - scan shift, top
     - pass: 72 of 72 chains, lengths 97 to 877, 1,882 cycles
   * - flat timing
     - fail: 0 of 6 sessions clean (3 jobs, all 279,230 nets annotated)

Flat timing of run d, worst slack in ps (endpoints failing) and the worst
path through a slice pin::

   func  slow     setup -152.5 (279)   hold -24.1 (61)    slice pins: setup +17.9, hold -0.4
   func  typical  setup  +81.7         hold  -8.4 (25)    slice pins: setup +126.9, hold -4.4
   func  fast     setup +142.6         hold -22.9 (177)   slice pins: setup +184.2, hold -10.6
   shift slow     setup +2353.0        hold -24.1 (61)
   shift typical  setup +2567.4        hold  -8.4 (25)
   shift fast     setup +2648.7        hold -22.9 (177)

The setup misses are the top's own, as in its sign-off. The paths through the
slice pins now miss hold by up to 10.6 ps at FF: the slices' registers see
the clock at 646 to 808 ps at SS in the flat design, later than most of the
top's (580 to 803 ps), because the global-route balance put the slices about
40 ps after the top's registers once routed.


Run ``top-route`` d2
--------------------

The same checks on run ``top-route`` d2, the final top. Its placement and
scan chains are run d's, so the scan shift reads run d's chain-order file:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Vt mix and utilization, top
     - pass: 5.0% SLVT of 56,422 cells, 27.8%
   * - scan shift, top
     - pass: 72 of 72 chains, lengths 97 to 877, 1,882 cycles
   * - flat timing
     - fail: 0 of 6 sessions clean (3 jobs, all nets annotated)

::

   func  slow     setup -70.5 (174)    hold -23.4 (59)    slice pins: setup +24.4, hold +1.3
   func  typical  setup +78.1          hold -14.3 (37)    slice pins: setup +130.9, hold -3.1
   func  fast     setup +104.2         hold -24.9 (188)   slice pins: setup +188.4, hold -11.4
   shift slow     setup +2401.0        hold -23.4 (59)
   shift typical  setup +2568.5        hold -14.3 (37)
   shift fast     setup +2604.2        hold -24.9 (188)

As on run d, the setup misses are the top's own and the paths through the
slice pins miss hold by up to 11.4 ps at FF.

Run ``top-route`` d2 with its ECO
---------------------------------

The same checks on run d2 after its ECO stage (``build/top/eco``), the final
top. The chain order is run d's; the ECO put delay cells in front of scan
inputs, which shift the same bits:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Vt mix and utilization, top
     - pass: 4.9% SLVT of 57,054 cells, 28.0%
   * - scan shift, top
     - pass: 72 of 72 chains, lengths 97 to 877, 1,882 cycles
   * - flat timing
     - fail: 3 of 6 sessions clean (all nets annotated)

::

   func  slow     setup -46.4 (190)    hold +3.5          slice pins: setup +16.1, hold +9.3
   func  typical  setup +43.0          hold +7.5          slice pins: setup +128.8, hold +7.5
   func  fast     setup +74.6          hold -3.6 (42)     slice pins: setup +169.0, hold -3.6
   shift slow     setup +2403.6        hold +3.5
   shift typical  setup +2543.0        hold +7.5
   shift fast     setup +2574.6        hold -3.6 (42)

Against run d2 without its ECO, the top's hold misses are gone and the paths
through the slice pins miss hold at FF by 3.6 ps (from 11.4); the setup
misses are the top's own, as sign-off finds them, and the flat view counts
more endpoints behind them (190).

Run ``top-route`` e10
---------------------

The same checks on run e10 (run e with its ECO), the final top, with the
chain order of run e:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Vt mix and utilization, top
     - pass: 5.2% SLVT of 52,997 cells, 26.7%
   * - scan shift, top
     - pass: 72 of 72 chains, lengths 97 to 877, 1,882 cycles
   * - flat timing
     - fail: 1 of 6 sessions clean (all nets annotated)

::

   func  slow     setup -54.6 (13)     hold +7.2          slice pins: setup -7.8, hold +21.4
   func  typical  setup +75.0          hold -0.9 (4)      slice pins: setup +100.0, hold +4.0
   func  fast     setup +113.9         hold -8.5 (149)    slice pins: setup +150.5, hold -8.4
   shift slow     setup +2395.4        hold +7.2
   shift typical  setup +2545.8        hold -0.9 (4)
   shift fast     setup +2613.9        hold -8.5 (149)

Sign-off, which times the slices by their Liberty views, meets setup on run
e10; the flat view misses it at 13 endpoints, all from ports or the reset
register into the ingress and the register block (``s_axis_scn_tdata[47]``
to ``u_ingress.head[133]``, ``scan_in[0]`` to ``u_axil.access_wdata[19]``,
``u_reset.rst_q`` to ``u_axil.u_request_gate``), and through the slice pins
by 7.8 ps. At FF the paths through the slice pins miss hold by 8.4 ps
(3.6 ps on run d2 with its ECO).

The port misses come from the port budgets' reference, not from the paths.
The constraints put each budget on the register nearest the mean clock
arrival (``at_mean_arrival``), and in the flat netlist that mean takes in
the slices' 34,456 registers (509 to 656 ps at SS) beside the top's 6,134
(436 to 624 ps). The reference moves to
``u_slice2/...center_first[1]`` at 612 ps, against a mean of 497 ps over
the top's port registers in sign-off, so every input arrives about 115 ps
later than sign-off times it: ``s_axis_scn_tdata[47]`` has its 450 ps at
1,062 ps, and the path to ``u_ingress.head[133]`` misses by 54.6 ps. The
flat check thus reads the block's budgets against a different mean than
sign-off, a weakness of the check that is not mended. Its slice-pin
figures include paths from the scan inputs into the slices
(``scan_in[63]`` to ``u_slice6/u_code.state_s3[58]`` heads the hold list at
FF), which the same reference moves; they were not separated from the
register-to-register paths.

The revision
------------

The clean clone's make ran ``make hd-own-checks`` after the revision top's
sign-off (run ``top-hd`` d, on run ``slice-hd`` b's slices). Vt mix and
utilization pass at both levels (revision slice 10.3% SLVT of 33,190 cells
and 55.3% against its 51 to 59%, top 5.3% of 53,592 and 26.9%), the latency
is 16 cycles on I and 17 on Q, and the slice's 8 chains of 579 flops shift
clean. The 72 chains through the revision top shift clean. Flat timing meets every
functional path (setup +8.8 ps at SS, hold +4.2 ps at FF) and fails, as on
the base, on one scan-input path from ``scan_in[42]`` into ``u_slice4``
(to ``u_update.g_entry[1].middle[13]``, through the same slice pin), at
-4.2 ps in func at SS.

Flat timing on run e10, reference and views
-------------------------------------------

The flat check now takes its port reference as sign-off does. Sign-off reads
the slices and SRAMs as macros, and ``at_mean_arrival`` leaves macros out, so
its mean runs over the top's own 6,134 ``clk`` registers (497.2 ps at SS). In
the flat netlist the same helper saw 40,630 registers and moved the mean to
571.7 ps, and every input arrived about 78 ps later than sign-off times it.
The check now reads the constraints without the line that sources sign-off's
helper and defines its own ``at_mean_arrival``, which returns the top's own
register nearest the mean of that clock in the session's corner. It reads
the reference pins back from the timer and fails if one lies in a slice or
stands more than 5 ps off the top's mean.
Paths from ``scan_in`` and ``scan_en`` and to ``scan_out`` are reported apart
from the functional ones, each with its own verdict.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - before: setup, hold (ps)
     - after, functional
     - after, scan
   * - func SS
     - -54.6 (13), +7.2
     - +1.8, +7.2
     - +9.7, +3.9
   * - func TT
     - +75.0, -0.9 (4)
     - +131.7, +4.0
     - +122.2, +6.4
   * - func FF
     - +113.9, -8.5 (149)
     - +176.9, -8.4 (117)
     - +160.5, +1.6
   * - shift FF
     - +2613.9, -8.5 (149)
     - +2673.6, -8.4 (117)
     - +2660.5, +1.6

The references now equal sign-off's at every corner (``history[174]`` at
497.2 ps at SS, ``g_wire[2]...stage[0][9]`` at 318.1 ps at FF). Of the 117
hold misses at FF, 116 run from the ``g_wire`` update stages into
``beat_data``, ``beat_valid`` and ``reset_n`` of the slices, and one is the
top's own -3.8 ps, which sign-off reports too.

The 116 are real. The slices' views are 12.4 to 15.6 ps optimistic on them,
for three reasons (``upd_data[22]`` fall at FF, hold value 93.7 ps):

.. list-table::
   :header-rows: 1

   * - cause
     - hold value at FF (ps)
   * - no derates: write_timing_model sets them aside
     - +9.9
   * - clk at 0 slew in the view, 17 to 20 ps from the top's tree
     - +4.3
   * - BUFx4 driver on the data inputs folded into the value
     - +2.3

With the views written without drivers, at the top's clock slew and with the
derates put back, the view-based hold on these 116 paths is 1.9 to 4.3 ps
more pessimistic than flat (it was 12.4 to 15.6 ps optimistic). The balance
offset of 60 ps is subtracted from the slices' insertion, so it put the
slices later, not earlier: their mean arrival is 87.8 ps after the top's
registers at SS and 51.5 ps at FF, which is what makes the update bus
hold-critical.

The views were written again that way (commit 04d668d) and run f3 was timed
on them at sign-off; the flat check on run f3 is in the table above.
