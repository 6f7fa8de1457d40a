top-hd: the functional ECO of the revision's top
================================================

Run a is ``flow/top/functional_eco.tcl`` (commit 2e4b0a6) on run e10's
routed top, against the revision's top synthesized on the revision slice's
views. The netlists differ in structure at 916 of 13,111 endpoints, because
synthesis reshapes whole regions. Yosys proves 6,733 of the differing cones
equal. The one left is ``u_registers.response_data[4]``, the read path of
CONFIG bit 4, the revision bit::

   [INFO FLW-0925] functional ECO: 1 endpoints changed in function: {u_registers.response_data[4]$_SDFF_PN0_/D}

Its revision cone went into the database as 27 cells, mostly in the centre
channel, and 11 dead cells came out. No base cell was moved or resized, and
``check_placement`` is clean. An independent yosys run reads both netlists
with the Liberty models, cuts them at every flop, clock gate and slice, and
holds ``scan_en`` at 0::

   unpatched: Found 13005 $equiv cells in base_check: Of those cells 13004 are proven and 1 are unproven.
   patched:   Found 13005 $equiv cells in final_check: Of those cells 13005 are proven and 0 are unproven.

The patched database has not been routed, timed or signed off. 251 nets wait
for the timing ECO's route, which passes a database through unchanged when
it finds nothing to repair, so that case would leave them open.

Run b: the revision top on run f3h, routed and signed off
---------------------------------------------------------

Run b takes run f3h's final database (the base top that signs off) through
``make top-hd-functional`` and ``make top-hd`` (commit c31267f, in a
development clone, ECO on 5 threads). The functional ECO found the same one
endpoint and put in the same 27 cells, took out 11, and destroyed 143
neighbour wires; 240 nets had no wire at the timing ECO's start, which now
routes them rather than passing the database through::

   [INFO FLW-0922] functional ECO: 27 cells added (13 revision buffers left out), 11 removed, 97 nets changed, 0 old wires and 143 neighbour wires destroyed
   [INFO FLW-0961] ECO: 240 nets without a wire at the start
   [INFO FLW-0986] ECO: 23 delay cells, 0 endpoints still under 5 ps of hold slack
   [INFO FLW-0989] ECO: 740 nets to route again, 98 of them left alone by the global router
   [INFO FLW-0983] ECO detailed route: 3080 s
   [INFO FLW-0980] after, slow, ports as sign-off reads them: setup WNS -11.6 ps, TNS -36.9 ps, 7 endpoints failing; hold WNS 14.8 ps, 0 failing; max slew 1, ...
   [INFO FLW-0980] after, fast, ports as sign-off reads them: setup WNS 158.7 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 3.5 ps, 0 failing; ...

Sign-off (``signoff run signoff/top_hd.toml -j 4``, not recorded) ends
``SIGNOFF FAIL top_hd: 22 passed``. It passes
``frozen`` (pins, pin order, outline and clock tree as run f3h's final
database), ``equiv`` against the revision's synthesis, ``rtl``, ``lvs``,
``ir``, ``power``, ``clocks`` and ``drc``, and fails on:

.. list-table::
   :header-rows: 1

   * - check
     - miss
     - cause
   * - slack
     - setup -11.6 ps at SS on 7 endpoints, ``register_reset_n`` into the
       offset gates' enables
     - the timing ECO read the paths through the functional ECO's nets and
       their rerouted neighbours on estimates; after the route an OAI21x1
       drives 13.8 fF to ``g_slice[1]``'s enable at 133 ps of slew
   * - electrical
     - slew 325.8 ps at ``eco_hd_26/A`` at SS, limit 320 ps
     - a net of the functional ECO, unrouted and so without parasitics when
       the timing ECO read slew
   * - bench, gatesim, coverage, mutants
     - test ``registers``: CONFIG reads 0x412 where the case expects 0x402
     - the copy's cases were the base's: the copy had been made again and
       ``make hd-cases`` had not run (``make signoff`` now runs it first)
   * - levels
     - ``build/signoff_slice_hd/report.json`` says FAIL
     - that folder held run slice-hd a's sign-off without ``--record``,
       which fails only on its record; the recorded pass was written to
       another folder
   * - macros
     - the slice's LEF differs from the one in the database: the
       obstructions on M1 to M5 and the Vt layers end at y = 137.993 um in
       the revision's abstract and 138.029 um in the base's
     - the abstract draws each obstruction over the slice's own geometry,
       which differs by 36 nm at the top row between the revisions; the
       revision top keeps the base's master

A second pass of the same ECO on run b's result (``eco2``) had stopped on
a buffer name that the base's ECO had used, which the ECO's per-pass names
now avoid (commit 5d881a7).

Second and third passes on run b
--------------------------------

The second pass of the timing ECO (commit 7d15d23, 4 threads) on run b's
routed result, read on its own extraction::

   [INFO FLW-0980] before, slow, ports as sign-off reads them: setup WNS -11.6 ps, TNS -36.9 ps, 7 endpoints failing; hold WNS 10.0 ps, 0 failing; max slew 1, ...
   [INFO FLW-0965] ECO setup: round 0, 12 endpoints under the margin, 8 of 12 changed
   [INFO FLW-0986] ECO: 8 delay cells, 0 endpoints still under 5 ps of hold slack
   [INFO FLW-0989] ECO: 483 nets to route again, 93 of them left alone by the global router
   [INFO FLW-0991] ECO: router DRC count 0, 0 antenna violations after 0 repair rounds
   [INFO FLW-0980] after, slow, ports as sign-off reads them: setup WNS -1.8 ps, TNS -1.8 ps, 1 endpoints failing; hold WNS 10.6 ps, 0 failing; max slew 0, ...
   [INFO FLW-0980] after, fast, ports as sign-off reads them: setup WNS 130.4 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 5.0 ps, 0 failing; max slew 0, ...

Its reading before the edits equals sign-off's (-11.6 ps on 7 endpoints,
one slew), so the second pass sees what the first timed on estimates; the
route of its 483 nets took 71 minutes and left setup 1.8 ps short on one
endpoint. The make now runs two passes at each revision (commit 132b39e).
A trial first estimated the nets that the functional ECO leaves open from
placement under the extraction: its reading before the edits was the same
(+5.6 ps at SS), and the ECO then stopped in its setup step (EST-0104,
inconsistent parasitics state), so that change was not kept.

The third pass (4 threads) on the second's result read the one endpoint,
``u_sample_path.u_gain_bus.g_stage[7].u_clock_gate.u_icg/ENA`` at -1.8 ps,
behind the gain bus's ten-level enable logic (``runs/top_route.rst``, trial
g3). Its two tries, a buffer on a long wire of that path and of the
``g_stage[6]`` enable's, read -11.5 and -2.0 ps after and were undone; it
added three delay cells for hold at FF (4.9 ps, under its 5 ps margin) and
routed 82 nets again in 77 minutes::

   [INFO FLW-0960] ECO setup: eco3_setup_r0_n0_ undone, -1.8 ps before and -11.5 ps after
   [INFO FLW-0980] after, slow, ports as sign-off reads them: setup WNS -0.7 ps, TNS -0.7 ps, 1 endpoints failing; hold WNS 10.3 ps, 0 failing; max slew 0, ...
   [INFO FLW-0980] after, fast, ports as sign-off reads them: setup WNS 130.4 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 4.9 ps, 0 failing; max slew 0, ...

The ECO inserts cells and resizes none, so a path whose stages are all
short has nothing left for it; these passes ran on run f3h, whose abstract
the revision no longer matches, and the revision top is to be built again
on the clean base.

A fourth pass (commit e80946a, 5 threads) adds the ECO's super-low-Vt
swap: the gates of the worst path that have a super-low-Vt twin of the same
footprint take it, kept where the endpoint gains over 1 ps::

   [INFO FLW-0957] ECO setup: 8 gates to super-low Vt on the path to u_sample_path.u_gain_bus.g_stage[7].u_clock_gate.u_icg/ENA, -0.7 ps before and 75.3 ps after
   [INFO FLW-0957] ECO setup: 3 gates to super-low Vt on the path to u_sample_path.u_gain_bus.g_stage[6].u_clock_gate.u_icg/ENA, 80.6 ps before and 83.0 ps after
   [INFO FLW-0989] ECO: 179 nets to route again, 8 of them left alone by the global router
   [INFO FLW-0991] ECO: router DRC count 0, 0 antenna violations after 0 repair rounds
   [INFO FLW-0980] after, slow, ports as sign-off reads them: setup WNS 9.8 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 10.5 ps, 0 failing; max slew 0, ...
   [INFO FLW-0980] after, fast, ports as sign-off reads them: setup WNS 130.1 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 5.1 ps, 0 failing; max slew 0, ...

The swapped cells keep their pins, so the incremental global route took
them without GRT-0703. +75.3 ps is the enable's own slack on the estimates
right after the swap; +9.8 ps is the worst endpoint of the whole top on the
extraction after the route.

Run c: sign-off of the fourth pass
----------------------------------

Run c is run b's database after ECO passes 2 to 4, signed off with
``signoff run signoff/top_hd.toml -j 4`` from commit e80946a (excerpt in
``runs/top_hd/signoff_c.txt``)::

   SIGNOFF FAIL top_hd (not signed off): 26 passed; failed: slack, electrical, levels, record; open: macros; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - cause
   * - slack, electrical
     - fail on ``pending``: nothing fails under the rows
       ``top_hd:slack`` and ``top_hd:electrical``; setup +9.8 ps at SS,
       hold +5.0 ps at FF
     - the rows of run b were still listed; they are removed
   * - macros
     - open: 11 differences between the slice LEF and the one in the
       database, the obstructions
     - the database keeps run f3h's slice abstract; the pending row stays
       until the revision top is built on the rebuilt base
   * - levels
     - ``build/signoff_slice_hd/report.json says FAIL``
     - that folder holds run slice-hd a's sign-off without ``--record``;
       run slice-hd b's recorded pass is in the clean clone
   * - record
     - error: ``runs/signoff.csv has no row for top_hd``
     - the run was not recorded (no ``--record``); the revision top's first
       recorded run is to be the make's

``frozen`` (pins, pin order, outline, clock tree against run f3h), bench,
coverage, mutants, gatesim, equiv, rtl, lvs, drc, ir, power and clocks
pass.

Run d: the revision top on run r3p
----------------------------------

Run d is the revision top's part of the clean clone's ``make -k -j2
signoff`` at commit e6dd0df, on run r3p's final database. The functional
ECO found the same endpoint and made the same change as on run f3h::

   [INFO FLW-0925] functional ECO: 1 endpoints changed in function: {u_registers.response_data[4]$_SDFF_PN0_/D}
   [INFO FLW-0922] functional ECO: 27 cells added (13 revision buffers left out), 12 removed, 97 nets changed, 0 old wires and 147 neighbour wires destroyed

The first timing-ECO pass routed the 244 open nets with its own, put in 31
delay cells and no setup change (it read setup on estimates at +10.3 ps),
and its route ended with no violation (2,169 s on 7 threads)::

   [INFO FLW-0980] before, fast, ports as sign-off reads them: setup WNS 171.5 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS -62.5 ps, 20 failing; ...
   [INFO FLW-0986] ECO: 31 delay cells, 0 endpoints still under 5 ps of hold slack
   [INFO FLW-0980] after, slow, ports as sign-off reads them: setup WNS -9.0 ps, TNS -12.0 ps, 2 endpoints failing; hold WNS 9.5 ps, 0 failing; ...
   [INFO FLW-0980] after, fast, ports as sign-off reads them: setup WNS 171.5 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 3.7 ps, 0 failing; ...

Read on that route's SPEF at SS, one session with the ports' reference
chosen in it, the two misses are register writes, as in the base before
its ECO::

   u_registers.select[20] to u_registers.write_value[19]   -9.0 ps
   u_registers.select[20] to u_registers.write_value[3]    -2.9 ps

The second pass read them on its extraction, gave the two paths four
changes and put in 2 delay cells, and its route ended with no violation
(1,619 s)::

   [INFO FLW-0980] before, slow, ports as sign-off reads them: setup WNS -9.0 ps, TNS -12.0 ps, 2 endpoints failing; hold WNS 9.5 ps, 0 failing; ...
   [INFO FLW-0996] ECO: 4 changes on paths that miss setup
   [INFO FLW-0980] after, slow, ports as sign-off reads them: setup WNS 11.1 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 9.5 ps, 0 failing; ...
   [INFO FLW-0980] after, fast, ports as sign-off reads them: setup WNS 171.5 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 5.2 ps, 0 failing; ...

The make then wrote the revision top's hand-off views and signed it off,
recorded (``runs/top_hd/signoff_d.txt``)::

   SIGNOFF PASS top_hd: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` passes with no change to pins, pin order, outline or clock tree
against run r3p's final database. Setup +8.8 ps at SS, hold +5.2 ps at FF
(+6.6 at TT, +9.5 at SS), port skew 37.2 ps, clock slew 51.6 ps, static
drop 1.99%, 186.4 mW on the workload, 258,112 cells in all levels, DRC and
LVS clean. The make then ran the revision's own checks
(``runs/own_checks.rst``); no release run was made on run d.

Run e: the revision on run r3s
------------------------------

Run e is the revision part of the clean clone's ``make -k -j2 signoff`` at
commit 9b44044, on run ``top-route`` r3s's database, whose ECO had put
buffers before the slices' slow inputs. The functional ECO made the same
change as on run r3p::

   [INFO FLW-0925] functional ECO: 1 endpoints changed in function: {u_registers.response_data[4]$_SDFF_PN0_/D}
   [INFO FLW-0922] functional ECO: 27 cells added (13 revision buffers left out), 12 removed, 97 nets changed, 0 old wires and 147 neighbour wires destroyed

The first timing-ECO pass found no slice input over 60 ps, made 3 setup
changes (Vt swaps on the paths to ``u_slice6/scan_in[7]``,
``u_slice4/scan_in[7]`` and ``u_slice6/scan_in[0]``) and put in 25 delay
cells; the second made 3 more setup changes and no delay cell. Both routes
ended with no violation (2,345 and 1,624 s on 7 threads)::

   first pass:
   [INFO FLW-0980] before, fast, ports as sign-off reads them: setup WNS 171.3 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS -63.9 ps, 20 failing; ...
   [INFO FLW-0980] after, slow, ports as sign-off reads them: setup WNS -6.9 ps, TNS -6.9 ps, 1 endpoints failing; hold WNS 7.3 ps, 0 failing; ...
   second pass:
   [INFO FLW-0957] ECO setup: 6 gates to super-low Vt on the path to u_registers.write_value[19]$_DFF_P_/D, -6.9 ps before and 26.0 ps after
   [INFO FLW-0980] after, slow, ports as sign-off reads them: setup WNS 13.1 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 7.3 ps, 0 failing; ...
   [INFO FLW-0980] after, fast, ports as sign-off reads them: setup WNS 171.3 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 5.3 ps, 0 failing; ...

Sign-off, recorded (``runs/top_hd/signoff_e.txt``)::

   SIGNOFF PASS top_hd: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` passes with no change to pins, pin order, outline or clock tree
against run r3s's final database. Setup +10.8 ps at SS (``scan_in[40]`` to
``u_slice4/scan_in[0]``), hold +5.3 ps at FF (+5.2 at TT, +7.3 at SS), port
skew 34.8 ps, clock slew 51.6 ps, static drop 1.99% (VDD) and 1.96% (VSS),
186.5 mW on the workload, 258,112 cells in all levels, DRC and LVS clean.
The worst data slew is 309.6 ps at SS (limit 320), on ``eco_hd_26/A``, a
cell of the functional ECO.

The revision's own checks all pass (``runs/top_hd/checks_e.txt``), flat
timing among them: functional setup +13.3 ps and hold +7.3 ps at SS, hold
+4.2 ps at FF; scan paths +1.3 ps at SS.

Its release run (``signoff run signoff/top_hd.toml --release -j 4``, the
same clone after the make) ends ``SIGNOFF PASS top_hd: 31 passed``,
``frozen`` and ``record`` included (``runs/top_hd/release_e.txt``).

Run f: the revision on run r3u
------------------------------

Run f is the revision part of the clean clone's ``make -k -j2 signoff`` at
commit 7764dd7, on run ``top-route`` r3u's database, whose ECO had put the
slice-input buffers on free sites and repaired paths into slice inputs to
10 ps more setup margin. The functional ECO made the same change as on runs
r3p and r3s (27 cells added, 12 removed, 97 nets changed). The first
timing-ECO pass found no slice input over 60 ps and no endpoint under
either setup margin, and put in 31 delay cells for the 20 hold misses that it
read at FF on the functional ECO's database; its route fell from 4,409
violations to none in eight iterations (1,888 s on 7 threads). It left 5
setup misses on its extraction, the worst -22.2 ps at
``u_registers.write_value[19]``, which the second pass mended with 7 setup
changes (Vt swaps, one hold buffer of the flow taken out) and no delay
cell; its route ended clean in 1,655 s::

   first pass:
   [INFO FLW-0980] before, fast, ports as sign-off reads them: setup WNS 171.4 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS -62.9 ps, 20 failing; ...
   [INFO FLW-0980] after, slow, ports as sign-off reads them: setup WNS -22.2 ps, TNS -47.1 ps, 5 endpoints failing; hold WNS 8.5 ps, 0 failing; ...
   second pass:
   [INFO FLW-0957] ECO setup: 6 gates to super-low Vt on the path to u_registers.write_value[19]$_DFF_P_/D, -22.2 ps before and 9.0 ps after
   [INFO FLW-0980] after, slow, ports as sign-off reads them: setup WNS 8.2 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 8.5 ps, 0 failing; ...
   [INFO FLW-0980] after, fast, ports as sign-off reads them: setup WNS 171.4 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 4.7 ps, 0 failing; ...

Sign-off, recorded (``runs/top_hd/signoff_f.txt``)::

   SIGNOFF PASS top_hd: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` passes with no change to pins, pin order, outline or clock tree
against run r3u's final database. Setup +7.4 ps at SS (``scan_in[40]`` to
``u_slice4/scan_in[0]``), hold +4.7 ps at FF (+5.9 at TT, +8.5 at SS), port
skew 37.4 ps, clock slew 51.6 ps, static drop 1.99% (VDD) and 1.96% (VSS),
186.4 mW on the workload, 258,112 cells in all levels, DRC and LVS clean.
The worst data slew is 315.1 ps at SS (limit 320), on
``u_sample_path.u_gain_bus.g_stage[3].copy[24]/SE``.

The revision's own checks all pass (``runs/top_hd/checks_f.txt``), flat
timing among them: functional setup +9.4 ps and hold +8.5 ps at SS, hold
+4.2 ps at FF; scan paths +1.1 ps at SS, on the same path as sign-off's
worst. Scan shift passes through all 72 chains and the revision slice's 8,
and the latency check gives 16 cycles.

The scan path into ``u_slice4/scan_in[0]`` stands at +7.4 ps in sign-off,
under the 20 ps that the ECO's setup step asks of slice inputs, and the
second pass did not change it. The
second pass's selection, rerun on the first pass's database up to its
timing before (4 threads, ``eco.tcl`` cut there), shows why. The path
reads +8.5 ps as sign-off counts (+25.2 ps raw, the SDC's own reference
register standing 16.6 ps earlier than sign-off's), but ``port_endpoints``
asks the timer for at most 200 paths, 4 to an endpoint, under the margin
plus that 16.6 ps (36.6 ps raw). The 200 paths end at 63 endpoints, the
largest raw slack among them 22.5 ps, and 45 of those stand under 20 ps as
sign-off counts; the slice-input path, at 25.2 ps raw, is not among them,
so the step never saw it. With one path to an endpoint the same search
returns 140 paths and 50 endpoints, that one included::

   PORT_SPAN 16.632417731823026 ...
   PATH raw 25.2 corrected 8.5
   SEARCH limit 36.6 paths 200 endpoints 63 kept 45 largest_raw 22.5
   WIDE paths 140 kept 50
   WIDE_SLICEIN u_slice4/scan_in[0] 8.5

The flat check still passes there (+1.1 ps), so the revision is closed,
with the least margin of any of its paths. The search's four paths to an endpoint
are a weakness of the ECO's setup step; one path to an endpoint would mend
it, at the cost of a rerun of both revisions' ECOs. Commit 7649e3b mends it
by lifting the bound on the paths instead (run g).

Its release run (``signoff run signoff/top_hd.toml --release -j 4``, the
same clone after the make) ends ``SIGNOFF PASS top_hd: 31 passed``,
``frozen`` and ``record`` included (``runs/top_hd/release_f.txt``).

Run g: the revision on run r3v
------------------------------

Run g is the revision part of the clean clone's ``make -k -j2 signoff`` at
commit 7649e3b, on run ``top-route`` r3v's database; that commit's ECO
takes every endpoint under the setup search's limit (``runs/top_route.rst``,
"Run r3v"). Rerun on run f's first-pass database, the second pass's step
now selects ``u_slice4/scan_in[0]`` (+8.5 ps as sign-off counts) among 9
endpoints, where the bounded search had left it out.

The functional ECO made the same change as on runs e and f (27 cells added,
12 removed, 97 nets changed). The first timing-ECO pass read 20 hold misses
at FF (-63.5 ps) on the functional ECO's database and put in 35 delay
cells; its setup step took one of the flow's hold buffers off the path to
``u_ingress.head[133]`` (+9.9 ps before). Its route fell from 4,775
violations to none in nine iterations (2,229 s on 7 threads). The second
pass swapped 6 gates to super-low Vt on the path to
``u_registers.write_value[19]`` (+5.5 ps on the first pass's extraction),
put in no delay cell, and routed clean in 1,545 s::

   first pass:
   [INFO FLW-0980] before, fast, ports as sign-off reads them: setup WNS 171.4 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS -63.5 ps, 20 failing; ...
   [INFO FLW-0986] ECO: 35 delay cells, 0 endpoints still under 5 ps of hold slack
   [INFO FLW-0980] after, slow, ports as sign-off reads them: setup WNS 5.5 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 8.8 ps, 0 failing; ...
   second pass:
   [INFO FLW-0965] ECO setup: round 0, 1 endpoints under the margin, 1 of 1 changed
   [INFO FLW-0988] ECO: 6 cells new or moved, 6 legalized, 16 nets changed

Sign-off, recorded (``runs/top_hd/signoff_g.txt``)::

   SIGNOFF PASS top_hd: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` passes with no change to pins, pin order, outline or clock tree
against run r3v's final database. Against run f:

.. list-table::
   :header-rows: 1

   * - figure
     - run f (ECO of 7764dd7)
     - run g (ECO of 7649e3b)
   * - setup, SS
     - +7.4 ps (``scan_in[40]`` to ``u_slice4/scan_in[0]``)
     - +10.8 ps (``u_reset.drain_reset_n`` to ``u_halfband2.c_i[3]``)
   * - hold, FF / TT / SS
     - +4.7 / +5.9 / +8.5 ps
     - +4.9 / +6.0 / +8.8 ps (FF: ``g_stage[1].copy[107]`` to ``g_slice[3].gain_register[1]/SI``)
   * - port skew of ``clk``, SS
     - 37.4 ps
     - 37.0 ps (``u_timebase.epoch_tow[58]``)
   * - clock slew, TT
     - 51.6 ps
     - 51.6 ps
   * - worst data slew, SS
     - 315.1 ps (limit 320)
     - 313.9 ps, ``eco_hd_25/B`` (a functional-ECO cell)
   * - static drop, VDD / VSS
     - 1.99% / 1.96%
     - 1.99% / 1.96%
   * - power, sustained workload at TT
     - 186.4 mW
     - 186.4 mW
   * - cell area, wire
     - 5,928 um2, 349.1 mm
     - 5,928 um2, 349.1 mm
   * - cells in all levels
     - 258,112
     - 258,112
   * - flat timing, func at SS
     - functional +9.4 ps; scan +1.1 ps
     - functional +10.8 ps; scan +19.6 ps; all six sessions clean

The revision's own checks all pass (``runs/top_hd/checks_g.txt``): flat
timing with functional setup +10.8 ps and hold +8.8 ps at SS, hold +4.2 ps
at FF, scan paths +19.6 ps at SS; scan shift through all 72 chains and the
revision slice's 8; latency 16 cycles. The least flat margin, +1.1 ps on
run f, is now +4.2 ps (hold at FF).

Its release run (``signoff run signoff/top_hd.toml --release -j 4``, the
same clone after the make) ends ``SIGNOFF PASS top_hd: 31 passed``,
``frozen`` and ``record`` included (``runs/top_hd/release_g.txt``).

Run h: the revision on run r4
-----------------------------

Run h is the revision part of the clean clone's ``make -k -j2 signoff``,
begun at 255c791 and ended at 106746c (``runs/top_route.rst``, "Run r4"),
on run ``top-route`` r4's final database. The flow is run g's; only the
base database differs.

The functional ECO made the same change as on runs e to g (27 cells added,
12 removed, 97 nets changed). The first timing-ECO pass read 19 hold misses
at FF (-64.1 ps) and put in 25 delay cells. Two of them found no room in
the first legalization, which released the 676 placed cells within 4 um;
the detailed route of the 884 nets then touched ran clean in 2,152 s on 7
threads, but left 6 endpoints under setup at SS, all into
``u_registers.write_value``, and one pin over the slew limit. The second
pass buffered that pin, swapped 46 gates to super-low Vt on the six paths,
put in 4 delay cells and routed clean in 1,796 s::

   first pass:
   [INFO FLW-0980] before, fast, ports as sign-off reads them: setup WNS 185.1 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS -64.1 ps, 19 failing; ...
   [WARNING FLW-0992] legalization: 2 cells found no room, 676 placed cells within 4 um released
   [INFO FLW-0980] after, slow, ports as sign-off reads them: setup WNS -41.7 ps, TNS -188.3 ps, 6 endpoints failing; hold WNS 7.7 ps, 0 failing; max slew 1, ...
   second pass:
   [INFO FLW-0957] ECO setup: 7 gates to super-low Vt on the path to u_registers.write_value[8]$_DFF_P_/D, -41.7 ps before and 16.0 ps after
   [INFO FLW-0980] after, slow, ports as sign-off reads them: setup WNS 13.6 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 7.7 ps, 0 failing; max slew 0, ...
   [INFO FLW-0980] after, fast, ports as sign-off reads them: setup WNS 185.1 ps, TNS 0.0 ps, 0 endpoints failing; hold WNS 4.8 ps, 0 failing; ...

Which net of the first pass's reroute made the slew and the 41.7 ps was
not read; the second pass's figures are on its own extraction.

Sign-off, recorded (``runs/top_hd/signoff_h.txt``)::

   SIGNOFF PASS top_hd: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` passes with no change to pins, pin order, outline or clock tree
against run r4's final database. Against run g:

.. list-table::
   :header-rows: 1

   * - figure
     - run g (on run r3v)
     - run h (on run r4)
   * - setup, SS
     - +10.8 ps
     - +13.6 ps
   * - hold, FF / TT / SS
     - +4.9 / +6.0 / +8.8 ps
     - +4.8 / +6.0 / +7.7 ps
   * - port skew of ``clk``, SS
     - 37.0 ps
     - 35.5 ps (``u_timebase.epoch_tow[58]``)
   * - clock slew, TT
     - 51.6 ps
     - 56.1 ps, limit 60
   * - worst data slew, SS
     - 313.9 ps
     - 313.2 ps (``_38687_/B``), limit 320
   * - static drop, VDD / VSS
     - 1.99% / 1.96%
     - 1.99% / 1.96%
   * - power, sustained workload at TT
     - 186.4 mW
     - 186.4 mW
   * - cell area, wire
     - 5,928 um2, 349.1 mm
     - 5,926 um2, 349.9 mm
   * - cells in all levels
     - 258,112
     - 258,112
   * - flat timing, func at SS
     - functional +10.8 ps; scan +19.6 ps
     - functional +13.6 ps; scan +28.5 ps; all six sessions clean

The revision's own checks all pass (``runs/top_hd/checks_h.txt``): Vt mix
(5.2% SLVT at the top, 10.3% in the slice), utilization, the final top's
floorplan check (``check-floorplan-final``, 23 items, 72 of 72 chains),
latency 16 cycles, flat timing with hold +4.2 ps at FF as its least
margin, and scan shift through the slice's 8 chains and the top's 72.

Its release run (``signoff run signoff/top_hd.toml --release -j 4``, the
same clone after the make) ends ``SIGNOFF PASS top_hd: 31 passed``,
``frozen`` and ``record`` included (``runs/top_hd/release_h.txt``).
