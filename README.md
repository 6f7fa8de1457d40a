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
the top from the flow of commit 7fe5a3c. The run table is in
`runs/index.rst` and sign-off's figures in `runs/signoff.csv`. The RTL is
frozen at commit f644ea2.

| target | specification | measured | run or check |
|---|---|---|---|
| throughput | 512 channels, one output word per cycle | 512 channels, 1.000 word per cycle | bench `workload` |
| main clock, slice | 1.0 GHz at SS 0.63 V 100 C with OCV | +61.6 ps setup, extracted | `slice-route` e, sign-off `slack` |
| hold, slice | met at the fast corner | +5.8 ps at FF | `slice-route` e, sign-off `slack` |
| main clock, top | 1.0 GHz | -128 ps setup at SS, 359 endpoints, before its ECO | `top-route` c, sign-off `slack` |
| hold, top | met at the fast corner | -86 ps at FF, 634 endpoints, before its ECO | `top-route` c, sign-off `slack` |
| samples per visit | 2 to 4 | 2 | `slice-synth-s4`, `slice-synth-s2` |
| slice size | about 27,000 cells | 28,364 synthesized, 30,754 routed with taps | sign-off `size`, `slice-route` e |
| slice outline and utilization | 1:1.5; about 51% base, 55% revision | 92.664 x 139.05 um; 51.1% base, 55.2% estimated with 8% more logic | `slice-route` e, `doc/floorplan.rst` |
| top die | two rows of four slices, channels at most 12 um | 451.656 x 300.1 um, 12 um channels | `flow/top/config.mk` |
| top pipeline latency | at most 21 cycles | 16 cycles on I (17 on Q), word r at T = 110 + r | bench, `make check-latency` |
| SLVT share | at most 25% | slice 8.9%, top 4.8% (run `top-route` c) | `make check-targets-slice`, `check-targets-top` |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.25% VDD, 0.22% VSS; top 3.09% VDD at a slice | sign-off `ir`, `top-route` c |
| clock slew | 60 ps at TT | slice 40.9 ps, top 162 ps (30 pins) | sign-off `clocks`, `top-route` c |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.3% and 99.0% | sign-off `coverage` |
| scan | 8 chains per slice, 8 at the top | 8 of 8 slice chains and 72 of 72 through the top shift clean (runs `slice-route` e and `top-route` a; not run on run c) | `make scan-shift-slice`, `scan-shift-top` |

## What is closed and what is open

Closed: the specification, the review table and the RTL of both levels, which
is frozen; the bit-exact model; both benches with coverage and the mutant bars
in CI; the four-state run; the slice from RTL to GDS and hand-off views on its
frozen outline, signed off (`SIGNOFF PASS slice: 27 passed`, run
`slice-route` e, `runs/slice_route.rst`). Its earlier `gatesim` miss was a
fault of the reset test case, which read a navigation word that it never
wrote; the case is corrected and both case generators now refuse such a case.

Open:
- The top. Run `top-route` c is built on the slice's hand-off views from the
  start and routed to GDS with no router violations (`runs/top_route.rst`).
  It carries the fixes for run a's supply drop in the center channel, the
  M6.W.2 bars of the slice via stacks and the far leaf clock buffers. Its
  global route ran without repair, since with the repair the center channel
  overflowed or the detailed route did not converge (runs b and c), so
  slew, setup and hold after the tree stage are left to the scripted ECO on
  the routed database (`make top-eco`, `flow/top/eco.tcl`). It is still in
  development on run a's database, where its incremental detailed route had
  not finished, and has not run on run c. Sign-off
  of run c ends FAIL on three pending rows of run a that no longer fail
  (macros, drc, levels; removed since) and open on slack (setup -128 ps at
  SS, hold -86 ps at FF), electrical (166 slew pins), clocks (clock slew
  162 ps, port skew 104 ps) and static drop (3.09% on VDD at a slice, with
  the shorter via stacks). Each miss is a row in `signoff/pending`, and
  `runs/top_route.rst` has the record.
- Flat timing across the hierarchy (`make flat-timing`) now annotates every
  net of both netlists and fails on any that it cannot. On run a it fails on
  the top's own setup and hold misses; it was not run on run c
  (`runs/own_checks.rst`).
- The build folders are reused between sessions, so the slice's stages
  depend on stamps of their sources' content; the top's stages still depend
  on dates, and a top stage is rerun by hand with `make -o` on its input.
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
| `make handoff` | hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC |
| `make own-checks`, `make own-checks-bad` | Vt mix, utilization, latency, flat timing and scan shift on the final databases, and each check on its planted fault |
| `make cases` | regenerates the testbench cases from the model |

The documents are in `doc/`: the specification, the interface, the floorplan
and clocking, integration notes and the design review. The runs and their
records are in `runs/`.
