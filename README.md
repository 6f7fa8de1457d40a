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

The routed slice (run `slice-route` e, 92.664 x 139.05 um): the navigation
store against the west edge, the two context-macro stacks facing each other
across the carrier corridor, and the signal pins on the south edge.

## Targets and results

Figures are from the runs named: the slice from the flow of commit 7618402,
the top from the flow of commit d6e24a7 (run `top-route` e, placed as run
`top-place` e) with the ECO stage of commit 05cfb17 (run `top-route` e10).
The run table is in `runs/index.rst` and sign-off's figures in
`runs/signoff.csv`. The RTL is frozen at commit f644ea2.

| target | specification | measured | run or check |
|---|---|---|---|
| throughput | 512 channels, one output word per cycle | 512 channels, 1.000 word per cycle | bench `workload` |
| main clock, slice | 1.0 GHz at SS 0.63 V 100 C with OCV | +61.6 ps setup, extracted | `slice-route` e, sign-off `slack` |
| hold, slice | met at the fast corner | +5.8 ps at FF | `slice-route` e, sign-off `slack` |
| main clock, top | 1.0 GHz | +1.8 ps setup at SS, extracted; placed: -3.0 ps | `top-route` e10, sign-off `slack`; `top-place` e |
| hold, top | met at the fast corner | -3.8 ps at FF on 1 of 12,847 endpoints; met at SS and TT | `top-route` e10, sign-off `slack` |
| samples per visit | 2 to 4 | 2 | `slice-synth-s4`, `slice-synth-s2` |
| slice size | about 27,000 cells | 28,364 synthesized, 30,754 routed with taps | sign-off `size`, `slice-route` e |
| slice outline and utilization | 1:1.5; about 51% base, 55% revision | 92.664 x 139.05 um; 51.1% base, 55.2% estimated with 8% more logic | `slice-route` e, `doc/floorplan.rst` |
| top die | two rows of four slices, channels at most 12 um | 451.656 x 300.1 um, 12 um channels | `flow/top/config.mk` |
| top pipeline latency | at most 21 cycles | 16 cycles on I (17 on Q), word r at T = 110 + r | bench, `make check-latency` |
| SLVT share | at most 25% | slice 8.9%, top 5.2% (run `top-route` e10) | `make check-targets-slice`, `check-targets-top` |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.25% VDD, 0.22% VSS; top 1.90% VDD, 1.87% VSS | sign-off `ir`, `top-route` e10 |
| clock slew | 60 ps at TT | slice 40.9 ps, top 50.2 ps | sign-off `clocks`, `top-route` e10 |
| port skew, top | 50 ps from the mean at SS | 35.8 ps (`clk`), 6.4 ps (`s_axil_aclk`) | sign-off `clocks`, `top-route` e10 |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.3% and 99.0% | sign-off `coverage` |
| scan | 8 chains per slice, 8 at the top | 8 of 8 slice chains and 72 of 72 through the top shift clean (runs `slice-route` e and `top-route` e10) | `make scan-shift-slice`, `scan-shift-top` |

## What is closed and what is open

Closed: the specification, the review table and the RTL of both levels, which
is frozen; the bit-exact model; both benches with coverage and the mutant bars
in CI; the four-state run; the slice from RTL to GDS and hand-off views on its
frozen outline, signed off (`SIGNOFF PASS slice: 27 passed`, run
`slice-route` e, `runs/slice_route.rst`). Its earlier `gatesim` miss was a
fault of the reset test case, which read a navigation word that it never
wrote; the case is corrected and both case generators now refuse such a case.

Closed as well: the top placed on its floorplan within 5% of the period
(run `top-place` e, -3.0 ps at SS with ideal clocks, `runs/top_place.rst`),
with its chains folded so that each ends next to its ports and a setup repair
after detailed placement; and the scripted ECO stage on the routed top
(`make top-eco`, `flow/top/eco.tcl`), whose results are the top's final ones.

Open:
- The top's sign-off, on one hold endpoint. Run `top-route` e10 (run e with
  the ECO of commit 05cfb17) is routed to GDS with no router violation and
  ends `SIGNOFF OPEN top: 28 passed; open: slack`
  (`runs/top_route/signoff_e10.txt`). Setup is met at SS (+1.8 ps), hold at
  SS and TT, and slew, capacitance, clock slew (50.2 ps at TT), port skew
  (35.8 ps at SS), static drop, DRC and LVS pass. The one miss, in
  `signoff/pending`: hold -3.8 ps at FF from `u_halfband1.history[47]` to
  `history[29]`, whose clock the ECO's clock step put behind a buffer of its
  own and timed on a placement estimate. The ECO, before its insertions,
  gives clock sinks over 55 ps at SS a buffer of their own, moves port
  registers over 40 ps after their clock's mean up their leaf, and replaces
  each buffer chain from a slice output to a port with one buffer beside the
  slice pin (`runs/top_route.rst`, runs e4 to e10).
- The ECO's incremental route stopped on a pin without an access point
  (DRT-1231) in six of its runs (three ECOs of commits 33c200a to 1f95818
  on run e, run e8, and both second passes on run e10), each time on a scan
  pin of a flop in the gain stages; routing the named net again never got
  past it.
  The full route of every wire (`TOP_ECO_ROUTE=full`, run e9, 93 minutes)
  had no such stop. Run e10's incremental route had none; a second pass on
  run e10 stopped on the same pin with and without a free site beside each
  new cell. The committed ECO now falls back to the full route on this
  stop. On that second pass (run e10p3) the fallback's full route, like
  the retry before it, ended with 249 violations, most of them within 10 um
  of the west edge where the scenario and time-base ports enter, so the
  second pass has no usable result; the cause was not traced.
- Rebuild. `make -k signoff` from a clean checkout runs the committed flow:
  run e's, with the ECO of run e10 (`TOP_ECO_THREADS=7`, as run) and later
  changes to it that run e10 did not reach or that keep its results: the
  fallback above, free sites beside new cells (off by default), one tracing
  procedure for the port registers (the same 660 and 96 on run e), and
  shared procedures for the port registers' mean arrival and for destroying
  wires. The route of run e took 8 threads (`TOP_THREADS`). A rebuild is
  expected to repeat run e10, and has not been tried.
- Flat timing across the hierarchy (`make flat-timing`) annotates all
  275,910 nets of both netlists and fails on run e10: setup -54.6 ps at SS
  on 13 paths from ports and the reset register into the ingress and the
  register block, -7.8 ps through the slice pins, and hold -8.5 ps at FF on
  149 endpoints, -8.4 ps through the slice pins (`runs/own_checks.rst`).
  The port misses are the check's own: in the flat netlist the constraints'
  mean clock arrival takes in the slices' registers, so the port budgets
  count from 612 ps at SS instead of sign-off's 497 ps. The slice-pin
  figures include paths from the scan inputs and were not separated.
- The slice's placement stamp covers `flow/common/scan_stitch.tcl`, which
  gained the top's chain fold, so a make of the slice in an old build folder
  places it again. With `SCAN_FOLD` unset, as for the slice, the stitch takes
  the same steps as before; the slice was not placed again to compare.
- The high-dynamics revision.

## Tools

The project needs the machine's `signoff` command (the sign-off of every
level; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the
asap7 platform, OpenROAD, OpenSTA, Yosys with slang, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy and pytest.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model unit tests, `signoff run --only lock,design,bench`, coverage and mutants at both levels, the four-state run, the slice through placement with its floorplan check, and `signoff run --early` on every level |
| `make -k signoff` | rebuilds both levels from the checkout to GDS, runs `signoff run` on each, then the own checks and their failing cases |
| `make top-eco` | the ECO stage on the routed top (clock sinks and port registers, slew, setup and hold, then detailed routing of the changed nets); its results are the top's final ones |
| `make handoff` | hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC |
| `make own-checks`, `make own-checks-bad` | Vt mix, utilization, latency, flat timing and scan shift on the final databases, and each check on its planted fault |
| `make cases` | regenerates the testbench cases from the model |

The documents are in `doc/`: the specification, the interface, the floorplan
and clocking, integration notes and the design review. The runs and their
records are in `runs/`.
