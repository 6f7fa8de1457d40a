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

Figures are from the runs named. The slice is run `slice-route` r2, the
slice part of `make -k -j2 signoff` in a clean clone of commit 3f68133,
which repeated runs r and e to the last figure. The top is run `top-route`
f3h: run e's placement and clock tree (flow of commit d6e24a7), the global
and detailed route of run f3 (commit b1ac0fc) on run r's views, and the ECO
of commit 3520205. The high-dynamics slice is run `slice-hd` a (commit
c04b13c). The run table is in `runs/index.rst` and sign-off's figures in
`runs/signoff.csv`. The RTL is frozen at commit f644ea2; the revision's RTL
is `eco/hd/rtl.patch`.

| target | specification | measured | run or check |
|---|---|---|---|
| throughput | 512 channels, one output word per cycle | 512 channels, 1.000 word per cycle, in both revisions | bench `workload` |
| main clock, slice | 1.0 GHz at SS 0.63 V 100 C with OCV | +61.6 ps setup (revision +78.0 ps), extracted | `slice-route` r2, `slice-hd` a, sign-off `slack` |
| hold, slice | met at the fast corner | +5.8 ps at FF (revision +4.2 ps) | `slice-route` r2, `slice-hd` a |
| main clock, top | 1.0 GHz | +3.4 ps setup at SS, extracted | `top-route` f3h, sign-off `slack` |
| hold, top | met at every corner | +4.8 ps at FF, +9.3 ps at TT, +11.6 ps at SS | `top-route` f3h, sign-off `slack` |
| flat timing, top with slices | met | setup +3.4 ps at SS, hold +4.8 ps at FF; through the slice pins +458.8 and +9.2 ps | `top-route` f3h, `make flat-timing` |
| samples per visit | 2 to 4 | 2 | `slice-synth-s4`, `slice-synth-s2` |
| slice size | about 27,000 cells | 28,364 synthesized, 30,754 routed with taps (revision 30,666 and 33,190) | sign-off `size`, `make check-targets-slice` |
| slice outline and utilization | 1:1.5; about 51% base, 55% revision | 92.664 x 139.05 um; 51.1% base, 55.3% revision | `slice-route` r2, `slice-hd` a |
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
`slice-route` r2); the top signed off on run f3h
(`SIGNOFF PASS top: 29 passed`, `runs/top_route/signoff_f3h.txt`, recorded),
with flat timing of the top and its eight slices met (setup +3.4 ps at SS,
hold +4.8 ps at FF, the slice pins +458.8 and +9.2 ps;
`runs/top_route/checks_f3h.txt`);
the high-dynamics revision's patch, model and tests (`make hd-tree`,
`hd-bench`, `hd-coverage`, `hd-mutants`), and its slice routed on the frozen
outline with its pins, pin order and outline held to the base slice by
sign-off's `frozen` check (run `slice-hd` a).

The top's ECO (`flow/top/eco.tcl`) reads port paths as sign-off does, one
reference register a corner, where its session's constraints had chosen one
for both before the extraction (15 ps late at FF on run f3, so 152 input
paths that missed hold read as met). It splits a wide fanout by the loads
under its margin, buffers weak and slow stages, takes the flow's hold
buffers out of a path that misses setup while its hold margin holds, and
undoes any change that does not gain on the estimates
(`runs/top_route.rst`, runs f3g and f3h).

Open:
- The top from a clean clone. Run `top-route` r2 is the top part of the same
  `make -k -j2 signoff` as the slice's run r2: synthesis to detailed route
  from commit 3f68133, then the ECO onward from a later commit. Before its
  ECO it missed setup by 33.7 ps at SS on 19 endpoints and hold at FF on 19
  (the ECO's reading): input paths of `u_ingress` and `u_timebase`, whose
  registers are clocked about 100 ps before the ports' reference register
  and whose inputs carry up to eight of the flow's hold buffers, and
  `u_axil` to `u_registers` writes. Its first ECO was killed for memory;
  the rerun with the rules of commit 5d881a7 ends, on its own extraction after
  the route, at setup -22.4 ps at SS on 21 endpoints (TNS -156.5 ps) and
  hold +4.4 ps at FF, where its estimate before the route had read -7.8 ps
  on 4. It has not been signed off. Run f3h, which signs off, is not a
  clean rebuild: its placement and clock tree are run e's (flow of commit
  d6e24a7), and its route ran on 12 threads where the make default is 8.
- The high-dynamics top (run `top-hd` b, on run f3h) is routed but not
  signed off. Its `frozen` check passes (pins, pin order, outline and clock
  tree as run f3h's), and so do `equiv`, `rtl`, `lvs`, `drc`, `ir` and
  `power`. It
  misses setup by 11.6 ps on 7 offset-gate enables and slew by 5.8 ps on one
  net of its functional ECO; its bench ran on the base's cases (a missing
  make dependency, now fixed); and its slice LEF's obstructions end 36 nm
  lower than the base's, which its database keeps (`runs/top_hd.rst`; the
  setup, slew and LEF misses are rows of `signoff/pending`; the bench and
  `levels` failures came from that run's inputs, not the design). The
  fix for the last is an abstract whose obstructions cover the slice's core
  whatever its contents, the same in both revisions; it changes the base
  views too, so the base top is built again with it.
- `make signoff` and `make handoff` now cover both revisions (their
  sign-off, views and own checks), but have not run from a clean clone; no
  `signoff run --release` has run, and there is no release yet.
- CI passed in 967 s with the revision's checks on the previous landing.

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
| `make top-eco` | the ECO stage on the routed top (slew, setup and hold changes, then detailed routing of the changed nets); its results are the top's final ones |
| `make handoff` | hand-off views of both levels of both revisions: GDS, LEF, Liberty, SPEF and stand-alone SDC per corner, netlist |
| `make own-checks`, `make own-checks-bad`, `make hd-own-checks` | Vt mix, utilization, latency, flat timing and scan shift on the final databases, each check on its planted fault, and the same checks on the revision |
| `make hd-tree`, `make slice-hd`, `make top-hd-functional`, `make top-hd` | the revision's patched copy in `build/hd/tree`, its slice flow in `build/slice_hd`, and its top from the base top's final database in `build/top_hd` |
| `make cases` | regenerates the testbench cases from the model |

The documents are in `doc/`: the specification, the interface, the floorplan
and clocking, integration notes and the design review. The runs and their
records are in `runs/`.
