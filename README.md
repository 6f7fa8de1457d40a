# CSYN: multi-constellation GNSS channel synthesizer

CSYN makes the composite GNSS signal for one RF output of a constellation
simulator. Eight hardened channel banks (`csyn_slice`) each synthesize 64
channels of GPS C/A, SBAS, GLONASS L1OF or BeiDou B1I, with their code
generators, navigation data, carrier NCOs, gain and a halfband interpolator to
a 250 MS/s complex stream. The top (`csyn_top`) scales and sums the eight
streams, interpolates them to 1 GS/s in two halfbands and upconverts them to a
2 GS/s real IF, which leaves on a 32-bit transport bus as two samples per
1 GHz cycle. It is built in ASAP7 with OpenROAD-flow-scripts and the project's
own Tcl hooks.

![Routed slice on the frozen outline, run slice-route e](runs/slice_route/slice_routed_frozen.png)

The routed slice (run `slice-route` e, 92.664 x 139.05 um; run r repeats
it): the navigation store against the west edge, the two context-macro
stacks facing each other across the carrier corridor, and the signal pins on
the south edge.

![Routed top, run top-route f3h](runs/top_route/top_routed_f3h.png)

The routed top (run `top-route` f3h, 451.656 x 300.1 um): two rows of four
slices with 12 um channels, the sample path in the east band and the
transport pins on the east edge.

## Targets and results

Figures are from the runs named. The slice is run `slice-route` r3, the
slice part of `make -k signoff-slice signoff-slice-hd` in a clean clone of
commit b6f37f6, which
repeats runs r2, r and e to the last figure with the LEF abstract drawn over
the whole outline. The top is run `top-route` f3h: run e's placement and
clock tree (flow of commit d6e24a7), the global and detailed route of run
f3 (commit b1ac0fc) on run r's views, and the ECO of commit 3520205. The
high-dynamics slice is run `slice-hd` b, the same clean clone moved to
commit c21eb7e, which repeats run a's figures. The run table is in
`runs/index.rst` and sign-off's figures in `runs/signoff.csv`. The RTL is
frozen at commit f644ea2; the revision's RTL is `eco/hd/rtl.patch`.

| target | specification | measured | run or check |
|---|---|---|---|
| throughput | 512 channels, one output word per cycle | 512 channels, 1.000 word per cycle, in both revisions | bench `workload` |
| main clock, slice | 1.0 GHz at SS 0.63 V 100 C with OCV | +61.6 ps setup (revision +78.0 ps), extracted | `slice-route` r3, `slice-hd` b, sign-off `slack` |
| hold, slice | met at the fast corner | +5.8 ps at FF (revision +4.2 ps) | `slice-route` r3, `slice-hd` b |
| main clock, top | 1.0 GHz | +3.4 ps setup at SS, extracted | `top-route` f3h, sign-off `slack` |
| hold, top | met at every corner | +4.8 ps at FF, +9.3 ps at TT, +11.6 ps at SS | `top-route` f3h, sign-off `slack` |
| flat timing, top with slices | met | setup +3.4 ps at SS, hold +4.8 ps at FF; through the slice pins +458.8 and +9.2 ps | `top-route` f3h, `make flat-timing` |
| samples per visit | 2 to 4 | 2 | `slice-synth-s4`, `slice-synth-s2` |
| slice size | about 27,000 cells | 28,364 synthesized, 30,754 routed with taps (revision 30,666 and 33,190) | sign-off `size`, `make check-targets-slice` |
| slice outline and utilization | 1:1.5; about 51% base, 55% revision | 92.664 x 139.05 um; 51.1% base, 55.3% revision | `slice-route` r3, `slice-hd` b |
| top die | two rows of four slices, channels at most 12 um | 451.656 x 300.1 um, 12 um channels; 241,077 cells in all levels | `flow/top/config.mk`, sign-off `levels` |
| top pipeline latency | at most 21 cycles | 16 cycles on I (17 on Q), word r at T = 110 + r | bench, `make check-latency` |
| SLVT share | at most 25% | slice 8.9% (revision 10.3%), top 5.1% (run f3h) | `make check-targets-slice`, `check-targets-top` |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.25% VDD (revision 0.32%); top 1.90% | sign-off `ir` |
| clock slew | 60 ps at TT | slice 40.9 ps (revision 49.7 ps), top 45.4 ps | sign-off `clocks` |
| port skew, top | 50 ps from the mean at SS | 36.7 ps | sign-off `clocks`, `top-route` f3h |
| power, sustained workload at TT | estimate | slice 19.9 mW (revision 21.0 mW), top with its slices 178.1 mW | sign-off `power` |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.3% and 99.0%; revision the same | sign-off `coverage` |
| scan | 8 chains per slice, 8 at the top | 8 of 8 slice chains (revision 8 of 8) and 72 of 72 through the top (run f3h) shift clean | `make scan-shift-slice`, `scan-shift-top` |

## What is closed and what is open

Closed: the specification, the review table and the RTL of both levels, which
is frozen; the bit-exact model; both benches with coverage and the mutant bars
in CI, on both revisions; the four-state run; the slice from a clean clone to
GDS and hand-off views, signed off (`SIGNOFF PASS slice: 28 passed`, run
`slice-route` r3); the top signed off on run f3h
(`SIGNOFF PASS top: 29 passed`, `runs/top_route/signoff_f3h.txt`, recorded),
with flat timing of the top and its eight slices met (setup +3.4 ps at SS,
hold +4.8 ps at FF, the slice pins +458.8 and +9.2 ps;
`runs/top_route/checks_f3h.txt`);
the high-dynamics revision's patch, model and tests (`make hd-tree`,
`hd-bench`, `hd-coverage`, `hd-mutants`), and its slice from the same clean
clone, signed off on the frozen outline with its pins, pin order and
outline held to the base slice by sign-off's `frozen` check
(`SIGNOFF PASS slice_hd: 29 passed`, run `slice-hd` b). Both slices'
LEF abstracts are one file: every obstruction covers the whole outline
(`write_slice_lef`), where the tool's boxes had followed each route.

The top's global-route stage reads the constraints again after its clock
balance, so that its repairs count the port budgets from the register
nearest the mean on the global route, as sign-off does on its extraction
(the tree stage's choice sat 36.3 ps before the mean on run r2's route). It
holds the ports' nets through the repairs, and its legalization moves a
changed cell at most 5 um. On run r2's tree the stage so ends at setup
0.0 ps at SS and hold +3.1 ps at FF on the sign-off reference, where an
unbounded legalization had moved cells up to 25.6 um and left the gain
bus's clock-gate enables at -113.2 ps (trials g1 to g4, `runs/top_route.rst`).
The top's ECO (`flow/top/eco.tcl`) reads port paths as sign-off does, one
reference register a corner. It splits a wide fanout by the loads under its
margin, buffers weak and slow stages, takes the flow's hold buffers out of a
path that misses setup while its hold margin holds, and undoes any change
that does not gain on the estimates (runs f3g and f3h). Before any buffer
it gives the worst path's gates their super-low-Vt twins, which keep
footprint and pins. It runs in two passes at both revisions; the second
reads on its extraction the nets that the first timed on estimates. On the
revision top of run `top-hd` b, passes 2 to 4 took setup from -11.6 ps on 7
endpoints to -1.8 ps, -0.7 ps, and with the Vt swap to +9.8 ps at SS, hold
+5.1 ps at FF, on the ECO's extraction (`runs/top_hd.rst`).

Open:
- The top from a clean clone (run `top-route` r3). The clean clone of the
  slice's run r3 ran the top at commit 4eaf7c4 (trial g4's global-route
  stage): its tree stage repeats run r2's line for line, and its global
  route ends at setup -40.8 ps at SS on 12 `u_registers.write_value`
  endpoints (the crossing from `u_axil`, with its 50 ps of uncertainty) and
  hold +10.0 ps at FF, on the sign-off reference. Its detailed route ended
  with no violation; read before any ECO as sign-off reads it, it misses
  setup by 28.0 ps at SS on 23 endpoints and hold by 16.6 ps at FF on 26
  (scan and reset inputs). Its ECO was stopped at its start for the Vt-swap
  rules, and its ECO, sign-off and own checks have not run. Run f3h, which
  signs off, is not a clean rebuild: its placement and clock tree are run
  e's (flow of commit d6e24a7), and its route ran on 12 threads where the
  make default is 8. The clean tree is about 100 ps longer than run e's at
  the global route's balance (latest branch 665.9 against 559.5 ps on run
  r2), which no trial changed and which has not been traced.
- The high-dynamics top. Run `top-hd` b on run f3h failed sign-off on setup
  (-11.6 ps), a slew of 325.8 ps and its slice LEF. ECO passes 2 to 4 on it,
  run by hand on commit e80946a's rules (run `top-hd` c), meet setup
  (+9.8 ps at SS) and hold (+5.0 ps at FF) at sign-off, with `frozen`,
  `drc`, `lvs`, `ir` and the benches passing; its `macros` check stays open
  on the old slice abstract that its database keeps from run f3h, `levels`
  read a stale slice report, and `record` has no row for it yet (three rows
  of `signoff/pending`, `runs/top_hd.rst`). The revision top is to be built again on the clean
  base top by `make signoff`, which has not reached it.
- `make signoff` and `make handoff` cover both revisions but have not run to
  the end from a clean clone; no `signoff run --release` has run, and there
  is no release yet.
- CI passed in 1,435 s on commit 309c54e (a loaded machine); later commits
  change the top's global-route, legalization and ECO scripts and records,
  which CI does not run.

## Tools

The project needs the machine's `signoff` command (the sign-off of every
level; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the
asap7 platform, OpenROAD, OpenSTA, Yosys with slang, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy and pytest, and patch.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model unit tests, `signoff run --only lock,design,bench`, coverage and mutants at both levels of both revisions, the four-state run, the slice through placement with its floorplan check, and `signoff run --early` on every level |
| `make -k -j2 signoff` | rebuilds both levels of both revisions from the checkout to GDS (the revision's slice on the base's floorplan, its top as functional and timing ECOs of the base top's database), runs `signoff run` on each, then the own checks on both revisions and their failing cases |
| `make top-eco` | the ECO on the routed top in two passes (`build/top/eco_first`, then `build/top/eco`): slew buffers, super-low-Vt swaps and buffers on paths that miss setup, delay cells for hold, then detailed routing of the changed nets; the second pass's results are the top's final ones |
| `make handoff` | hand-off views of both levels of both revisions: GDS, LEF, Liberty, SPEF and stand-alone SDC per corner, netlist |
| `make own-checks`, `make own-checks-bad`, `make hd-own-checks` | Vt mix, utilization, latency, flat timing and scan shift on the final databases, each check on its planted fault, and the same checks on the revision |
| `make hd-tree`, `make slice-hd`, `make top-hd-functional`, `make top-hd` | the revision's patched copy in `build/hd/tree`, its slice flow in `build/slice_hd`, and its top from the base top's final database in `build/top_hd` |
| `make cases` | regenerates the testbench cases from the model |

The documents are in `doc/`: the specification, the interface, the floorplan
and clocking, integration notes and the design review. The runs and their
records are in `runs/`.
