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

The routed slice (run `slice-route` e, 92.664 x 139.05 um; runs r to r3 repeat
it): the navigation store against the west edge, the two context-macro
stacks facing each other across the carrier corridor, and the signal pins on
the south edge.

![Routed top, run top-route r3v](runs/top_route/top_routed_r3v.png)

The routed top (run `top-route` r3v, 451.656 x 300.1 um): two rows of four
slices with 12 um channels, the sample path in the east band and the
transport pins on the east edge.

## Release 1.1

Release 1.1 is commit 7649e3b's flow, with both revisions signed off at all
four levels and every own check passing, from one `make -k -j2 signoff` in
a clean clone at that commit (3 h 15 min). It differs from release 1.0
(commit 7764dd7, tag v1.0) only in the top's timing ECO, whose setup step
now reads every endpoint under its limit; the commits after it change
records and documents only. Release notes: `doc/release_notes.rst`.

## Targets and results

The figures come from that clean clone (`build/` linked to an empty folder
when it was made) and its `make -k -j2 signoff` at commit 7649e3b, whose
content stamps rerun a stage whenever its inputs change. The slice (run
`slice-route` r3) was built at commit b6f37f6, the revision slice (run
`slice-hd` b) at c21eb7e, the top's synthesis to tree at c21eb7e and its
global and detailed route at 4eaf7c4 (run `top-route` r3), with no input of
those stages changed since; the top's ECO, hand-off views and sign-off (run
`top-route` r3v) and the revision top (run `top-hd` g, functional and
timing ECOs on run r3v's database) ran in that make, which signed off all
four levels and ran the own checks of both revisions, all passing. The run
table is in `runs/index.rst` and sign-off's figures in `runs/signoff.csv`.
The RTL is frozen at commit f644ea2; the revision's RTL is
`eco/hd/rtl.patch`.

| target | specification | base | high-dynamics | run or check |
|---|---|---|---|---|
| throughput | 512 channels, one output word per cycle | 512 channels, 1.000 word per cycle | the same, every channel with non-zero r | bench `workload` |
| main clock, slice | 1.0 GHz at SS 0.63 V 100 C with OCV | +61.6 ps setup, extracted | +78.0 ps | `slice-route` r3, `slice-hd` b, sign-off `slack` |
| hold, slice | met at the fast corner | +5.8 ps at FF | +4.2 ps | `slice-route` r3, `slice-hd` b |
| main clock, top | 1.0 GHz | +8.5 ps setup at SS, extracted | +10.8 ps | `top-route` r3v, `top-hd` g, sign-off `slack` |
| hold, top | met at every corner | +4.9 ps at FF, +6.2 at TT, +8.3 at SS | +4.9, +6.0, +8.8 ps | `top-route` r3v, `top-hd` g |
| flat timing, top with slices | met | met: functional setup +8.5 ps, hold +4.9 ps at FF; scan +22.0 ps | met: functional +10.8 ps, hold +4.2 ps at FF; scan +19.6 ps | `top-route` r3v, `top-hd` g, `make flat-timing` |
| samples per visit | 2 to 4 | 2 | 2 | `slice-synth-s4`, `slice-synth-s2` |
| slice size | about 27,000 cells | 28,364 synthesized, 30,754 routed with taps | 30,666 and 33,190 | sign-off `size`, `make check-targets-slice` |
| slice outline and utilization | 1:1.5; about 51% base, 55% revision | 92.664 x 139.05 um, 51.1% | the same outline, 55.3% | `slice-route` r3, `slice-hd` b |
| top die | two rows of four slices, channels at most 12 um | 451.656 x 300.1 um, 12 um channels; 241,077 cells in all levels | the same outline, pins, pin order and clock tree (sign-off `frozen`); 258,112 cells | `flow/top/config.mk`, sign-off `levels` |
| top pipeline latency | at most 21 cycles | 16 cycles on I (17 on Q), word r at T = 110 + r | the same | bench, `make check-latency` |
| SLVT share | at most 25% | slice 8.9%, top 5.3% | slice 10.3%, top 5.3% | `make check-targets-slice`, `check-targets-top` |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.25% VDD; top 1.90% | slice 0.32%, top 1.99% | sign-off `ir` |
| clock slew | 60 ps at TT | slice 40.9 ps, top 51.6 ps | slice 49.7 ps, top 51.6 ps | sign-off `clocks` |
| port skew, top | 50 ps from the mean at SS | 33.9 ps | 37.0 ps | sign-off `clocks` |
| power, sustained workload at TT | estimate | slice 19.9 mW, top with its slices 178.4 mW | slice 21.0 mW, top 186.4 mW | sign-off `power` |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.3% and 99.0% | the same | sign-off `coverage` |
| scan | 8 chains per slice, 8 at the top | 8 of 8 slice chains, 72 of 72 through the top | the same | `make scan-shift-slice`, `scan-shift-top` |

## What is closed and what is open

Closed: the specification, the review table and the RTL of both levels,
which is frozen; the bit-exact model; both benches with coverage and the
mutant bars in CI, on both revisions; the four-state run. From the clean
clone's make at 7649e3b: the slice (`SIGNOFF PASS slice: 28 passed`, run
`slice-route` r3), the revision slice on the frozen outline with its pins,
pin order and outline held to the base slice by sign-off's `frozen` check
(`SIGNOFF PASS slice_hd: 29 passed`, run `slice-hd` b), the top (`SIGNOFF
PASS top: 29 passed`, run `top-route` r3v, `runs/top_route/signoff_r3v.txt`)
and the revision top (`SIGNOFF PASS top_hd: 30 passed`, run `top-hd` g,
`runs/top_hd/signoff_g.txt`), its pins, pin order, outline and clock tree
held to run r3v's by `frozen`; each recorded into `runs/signoff.csv`, with
their hand-off views. Both revisions pass every own check, flat timing
across the hierarchy included (`runs/top_route/checks_r3v.txt`,
`runs/top_hd/checks_g.txt`), and `signoff/pending` is empty. The release
bars (`signoff run --release`, each comparing its figures with
`runs/signoff.csv`) pass at 7649e3b: `SIGNOFF PASS slice: 29 passed`,
`slice_hd: 30 passed`, `top: 30 passed` and `top_hd: 31 passed`
(`runs/slice_route/release_r3.txt`, `runs/slice_hd/release_b.txt`,
`runs/top_route/release_r3v.txt`, `runs/top_hd/release_g.txt`).

The slices' views hold their setup values for an input without slew and
driven from an ideal source, so the top's ECO keeps every slice input under
60 ps, with a buffer on the nearest free sites beside the pin (worst 42.1 ps
at SS on run r3v), and repairs paths into slice inputs to 10 ps more setup
margin than the rest (run r3s's flat miss of 2.0 ps was 9.4 ps under
sign-off's figure). It also moves port registers that sit over 30 ps after
their clock's mean on the extracted clock up their leaf. Its setup step
reads every endpoint under its limit: in release 1.0 it asked for at most
200 paths and left out the revision's path into `u_slice4/scan_in[0]`,
whose flat margin was 1.1 ps on run `top-hd` f and is 19.6 ps on run g
(`runs/top_route.rst`, "Run r3v").

Open, and weaknesses found:
- The ECO's slew step is meant to buffer every pin over 90% of the slew
  limit (288 ps), but it takes its pins from the timer's list of pins over
  the limit itself, so the 90% never applies. Run r3v signs off with four
  pins between 288 and 320 ps at SS, the worst 317.8 ps on
  `u_registers.g_slice[1].u_offset_gate.u_icg/ENA`, 2.2 ps under the limit
  (`runs/top_route.rst`, "Run r3v"). The fix reruns both revisions' ECOs.
- Only the slice-input buffer step looks for free sites; the setup and hold
  cells after it are left to the legalization (one delay cell of run r3v's
  first pass found no room).
- Message numbers FLW 920, 930, 931, 940, 950 to 955 and 961 are each used
  in two files (tap cells and anchors; the slice's macro placement and the
  top's tree; the slice's timing script and the clock branches; scan
  stitching and the clock-slew steps; the tree hook and the ECO's open-net
  count). Each file is in a stage's content stamp, so they were left;
  release 1.1 gave the ECO's FLW 974 and 960 numbers of their own.
- Run r3's clock tree is later than run `top-route` e's by 76 ps on the registers' mean
  at the tree stage: run e's `clk_tap2` stood 55 um from where the tree
  script puts it, closer to the sample path's phase gates, and run r3's
  reaches them through two more wire buffers (`runs/top_route.rst`). What
  moved run e's tap buffers was not traced.
- A comment in `flow/top/legalize.tcl` says that a fourth attempt lifts the
  5 um bound; a fifth unbounded attempt follows it. The file is in the
  global-route stage's content stamp and was left as it is. The comment on
  `slice_pin_buffers` in `flow/top/eco_procs.tcl` still breaks one line
  short (ECO stamp).
- The dispatcher's header comment says that "a slot written in the same
  cycle leaves with its new word". An OFFSET write performed in the cycle in
  which the dispatcher chooses the queued record, or later, leaves that
  record with the old word and queues one of its own (`doc/interface.rst`
  gives the boundary). The RTL is frozen, so the comment stays.
- An epoch capture in cycle `t` already shows in EPOCH_TOW_LO and
  EPOCH_TIME to a read in `t + 1`, while EPOCH_COUNT changes for `t + 2`.
  The interface promises only `t + 2`, so a read in `t + 1` can see the new
  words with the old count (found by reading the register block).
- CI takes both slices only through placement. It holds both placed slices
  to their floorplans and 8 chains (a cut chain fails the check) and runs `signoff run
  --early` on all four levels, the revision slice as placed and the
  revision top on its netlist. The routes, the ECOs, the full sign-off runs
  and the own checks on the final databases are `make signoff`'s, which last
  ran whole at 7649e3b. `.ci/run` passed at 86e6da9 in a fresh clone with an
  empty HOME (18.3 min on a loaded machine, `runs/ci/ci_86e6da9.txt`). The
  later commits change records and make `--chains` a required argument of
  `scripts/check_floorplan.py` (every caller already passed it); that change
  was rerun by hand on the placed slice, its cut-chain case and run r4's
  final top, not through `.ci/run`.
- The final top's floorplan check (`check-floorplan-final`, pin edges, the
  middle channel, slice orientation, layers and 72 chains) and its planted
  case (`own-bad-pins`) joined the own checks after that make, so no
  `make signoff` has run them yet. By hand they pass and fail as they
  should on the placed, routed and final base top of run `top-route` r4;
  the revision top's final database was not reached (`runs/own_checks.rst`).
- A clean make at 255c791 on a new machine (run `top-route` r4) does not
  repeat run r3's database: its global route departs from r3's at the
  timing repair, with the same scripts and 8 threads (cause not traced). Its
  base top signs off (`SIGNOFF PASS top: 29 passed`, setup +13.0 ps, hold
  +5.5 ps at FF); its own checks, revision top and release runs were not
  reached, so the figures above stay those of runs r3v and g.

## Tools

The project needs the machine's `signoff` command (the sign-off of every
level; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the
asap7 platform, OpenROAD, OpenSTA, Yosys with slang, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy and pytest, and patch.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model unit tests, `signoff run --only lock,design,bench`, coverage and mutants at both levels of both revisions, the four-state run, both slices through placement, their floorplan checks with 8 chains each and the cut-chain case, and `signoff run --early` on every level (both slices as placed, both tops on their synthesized netlists) |
| `make -k -j2 signoff` | rebuilds both levels of both revisions from the checkout to GDS (the revision's slice on the base's floorplan, its top as functional and timing ECOs of the base top's database), runs `signoff run` on each, then the own checks on both revisions and their failing cases |
| `make top-eco` | the ECO on the routed top in two passes (`build/top/eco_first`, then `build/top/eco`): port registers late on the extracted clock moved up their leaf, slew buffers, buffers on free sites before slice inputs over 60 ps, super-low-Vt swaps and buffers on paths that miss setup (slice inputs with 10 ps more margin), delay cells for hold, then detailed routing of the changed nets; the second pass's results are the top's final ones |
| `make handoff` | hand-off views of both levels of both revisions: GDS, LEF, Liberty, SPEF and stand-alone SDC per corner, netlist |
| `make own-checks`, `make own-checks-bad`, `make hd-own-checks` | Vt mix, utilization, the final top's floorplan check (pin edges, `clk` and `rst_n` in the middle channel, slice orientation, layers, 72 chains), latency, flat timing and scan shift on the final databases, each check on its planted fault, and the same checks on the revision |
| `make hd-tree`, `make slice-hd`, `make top-hd-functional`, `make top-hd` | the revision's patched copy in `build/hd/tree`, its slice flow in `build/slice_hd`, and its top from the base top's final database in `build/top_hd` |
| `make cases` | regenerates the testbench cases from the model |

The documents are in `doc/`: the specification, the interface, the floorplan
and clocking, integration notes and the design review. The runs and their
records are in `runs/`.
