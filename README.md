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

![Routed top, run top-route r4](runs/top_route/top_routed_r4.png)

The routed top (run `top-route` r4, 451.656 x 300.1 um): two rows of four
slices with 12 um channels, the sample path in the east band and the
transport pins on the east edge.

## Release 1.1

Release 1.1 is commit 7649e3b's flow, with both revisions signed off at all
four levels and every own check passing, from one `make -k -j2 signoff` in
a clean clone at that commit (3 h 15 min). It differs from release 1.0
(commit 7764dd7, tag v1.0) only in the top's timing ECO, whose setup step
now reads every endpoint under its limit; the commits after it change
records and documents only. Release notes: `doc/release_notes.rst`.

Release 1.1's flow, rebuilt from an empty build on a new machine, gives runs
`top-route` r4 and `top-hd` h, the delivered databases; the figures below
are theirs.

## Targets and results

The figures come from one clean clone (`build/` linked to an empty folder
when it was made) and its `make -k -j2 signoff`, begun at commit 255c791 and
ended at 106746c, whose content stamps rerun a stage whenever its inputs
change; no stamped input changed between the two commits. The make built
every level from the checkout: the slice (run `slice-route` r3, rebuilt with
every figure that sign-off records unchanged), the revision slice (run
`slice-hd` b, likewise), the top (run `top-route` r4) and the revision top
(run `top-hd` h, functional and timing ECOs on run r4's database). It signed
off all four levels and ran the own checks of both revisions, all passing.
It ran in two parts: 5 h 30 min until it was stopped during the revision
top's ECO, then 2 h 22 min resumed on the same build. The run table is in
`runs/index.rst` and sign-off's figures in `runs/signoff.csv`. The RTL is
frozen at commit f644ea2; the revision's RTL is `eco/hd/rtl.patch`.

| target | specification | base | high-dynamics | run or check |
|---|---|---|---|---|
| throughput | 512 channels, one output word per cycle | 512 channels, 1.000 word per cycle | the same, every channel with non-zero r | bench `workload` |
| main clock, slice | 1.0 GHz at SS 0.63 V 100 C with OCV | +61.6 ps setup, extracted | +78.0 ps | `slice-route` r3, `slice-hd` b, sign-off `slack` |
| hold, slice | met at the fast corner | +5.8 ps at FF | +4.2 ps | `slice-route` r3, `slice-hd` b |
| main clock, top | 1.0 GHz | +13.0 ps setup at SS, extracted | +13.6 ps | `top-route` r4, `top-hd` h, sign-off `slack` |
| hold, top | met at every corner | +5.5 ps at FF, +6.1 at TT, +7.6 at SS | +4.8, +6.0, +7.7 ps | `top-route` r4, `top-hd` h |
| flat timing, top with slices | met | met: functional setup +13.0 ps, hold +5.5 ps at FF; scan +33.5 ps | met: functional +13.6 ps, hold +4.2 ps at FF; scan +28.5 ps | `top-route` r4, `top-hd` h, `make flat-timing` |
| samples per visit | 2 to 4 | 2 | 2 | `slice-synth-s4`, `slice-synth-s2` |
| slice size | about 27,000 cells | 28,364 synthesized, 30,754 routed with taps | 30,666 and 33,190 | sign-off `size`, `make check-targets-slice` |
| slice outline and utilization | 1:1.5; about 51% base, 55% revision | 92.664 x 139.05 um, 51.1% | the same outline, 55.3% | `slice-route` r3, `slice-hd` b |
| top die | two rows of four slices, channels at most 12 um | 451.656 x 300.1 um, 12 um channels; 241,077 cells in all levels | the same outline, pins, pin order and clock tree (sign-off `frozen`); 258,112 cells | `flow/top/config.mk`, sign-off `levels` |
| top pipeline latency | at most 21 cycles | 16 cycles on I (17 on Q), word r at T = 110 + r | the same | bench, `make check-latency` |
| SLVT share | at most 25% | slice 8.9%, top 5.1% | slice 10.3%, top 5.2% | `make check-targets-slice`, `check-targets-top` |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.25% VDD; top 1.90% | slice 0.32%, top 1.99% | sign-off `ir` |
| clock slew | 60 ps at TT | slice 40.9 ps, top 56.1 ps | slice 49.7 ps, top 56.1 ps | sign-off `clocks` |
| port skew, top | 50 ps from the mean at SS | 34.2 ps | 35.5 ps | sign-off `clocks` |
| power, sustained workload at TT | estimate | slice 19.9 mW, top with its slices 178.4 mW | slice 21.0 mW, top 186.4 mW | sign-off `power` |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.3% and 99.0% | the same | sign-off `coverage` |
| scan | 8 chains per slice, 8 at the top | 8 of 8 slice chains, 72 of 72 through the top | the same | `make scan-shift-slice`, `scan-shift-top` |

## What is closed and what is open

Closed: the specification, the review table and the RTL of both levels,
which is frozen; the bit-exact model; both benches with coverage and the
mutant bars in CI, on both revisions; the four-state run. From the clean
clone's make ended at 106746c: the slice (`SIGNOFF PASS slice: 28 passed`,
run `slice-route` r3), the revision slice on the frozen outline with its
pins, pin order and outline held to the base slice by sign-off's `frozen`
check (`SIGNOFF PASS slice_hd: 29 passed`, run `slice-hd` b), the top
(`SIGNOFF PASS top: 29 passed`, run `top-route` r4,
`runs/top_route/signoff_r4.txt`) and the revision top (`SIGNOFF PASS
top_hd: 30 passed`, run `top-hd` h, `runs/top_hd/signoff_h.txt`), its pins,
pin order, outline and clock tree held to run r4's by `frozen`; each
recorded into `runs/signoff.csv`, with their hand-off views. Both revisions
pass every own check, flat timing across the hierarchy and the final top's
floorplan check with its 72 chains included (`runs/top_route/checks_r4.txt`,
`runs/top_hd/checks_h.txt`), and `signoff/pending` is empty. The release
bars (`signoff run --release`, each comparing its figures with
`runs/signoff.csv`) pass at 106746c: `SIGNOFF PASS slice: 29 passed`,
`slice_hd: 30 passed`, `top: 30 passed` and `top_hd: 31 passed`
(`runs/slice_route/release_r3.txt`, `runs/slice_hd/release_b.txt`,
`runs/top_route/release_r4.txt`, `runs/top_hd/release_h.txt`).

The slices' views hold their setup values for an input without slew and
driven from an ideal source, so the top's ECO keeps every slice input under
60 ps, with a buffer on the nearest free sites beside the pin (worst 44.5 ps
at SS on run r4), and repairs paths into slice inputs to 10 ps more setup
margin than the rest (run r3s's flat miss of 2.0 ps was 9.4 ps under
sign-off's figure). It also moves port registers that sit over 30 ps after
their clock's mean on the extracted clock up their leaf. Its setup step
reads every endpoint under its limit: in release 1.0 it asked for at most
200 paths and left out the revision's path into `u_slice4/scan_in[0]`,
whose flat margin was 1.1 ps on run `top-hd` f and 19.6 ps on run g; on
run h every scan path has at least 28.5 ps (`runs/top_route.rst`, "Run
r3v").

Open, and weaknesses found:
- The ECO's slew step is meant to buffer every pin over 90% of the slew
  limit (288 ps), but it takes its pins from the timer's list of pins over
  the limit itself, so the 90% never applies. Run r4 signs off with seven
  cell pins between 288 and 320 ps at SS, the worst 313.3 ps on
  `_38687_/B`, and run h with eight (`runs/top_route/slew_read_r4.txt`,
  a read on sign-off's extraction). The fix reruns both revisions' ECOs.
- The output port `scan_out[70]` leaves the top at 328.9 ps of slew at SS
  on runs r4 and h (331.8 ps on its worse edge), over the 320 ps that the
  cells are held to: its port driver stands beside `u_slice7`, 153 um from
  the port. Sign-off's `electrical` check holds no output port to a slew
  limit and the ECO does not look at ports, so neither fails on it. Four
  other `scan_out` ports are between 150 and 253 ps (`runs/top_route.rst`,
  "Run r4"). Found by the slew read; not mended.
- Only the slice-input buffer step looks for free sites; the setup and hold
  cells after it are left to the legalization. Two delay cells of run h's
  first pass found no room; the release of the 676 placed cells around them
  and the reroute left six setup misses into `u_registers.write_value`
  (-41.7 ps at SS) and one slew violation, which the second pass repaired
  (`runs/top_hd.rst`, "Run h").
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
- The top's global-route stage does not repeat on identical input. Rerun on
  run r4's tree on the same machine with 8 threads (run `top-route` r4g),
  its log matches run r4's line for line until the second
  `detailed_placement` attempt of `legalize_changed` after the slew repair,
  which fails on a different pair of cells; from there the timing repairs
  differ (-24.1 against -65.3 ps after the first). The script gives the
  placer the same cells in the same order, so the difference arises inside
  the placer (`runs/top_route.rst`, "Run r4g"). Run r4's departure from run
  r3 is likely of the same kind, but run r3's log is not kept. `make
  signoff` rebuilds every result from the committed files, but a rebuild of
  the top does not match a recorded run cell for cell, and its closure can
  differ (run h's first ECO pass left six setup misses that run g's did
  not).
- CI takes both slices only through placement. It holds both placed slices
  to their floorplans and 8 chains (a cut chain fails the check) and runs
  `signoff run --early` on all four levels, the revision slice as placed
  and the revision top on its netlist. The routes, the ECOs, the full
  sign-off runs and the own checks on the final databases, the final top's
  floorplan check on both revisions included, are `make signoff`'s, which
  last ran whole in the make ended at 106746c. `.ci/run` passed at 106746c
  in a fresh clone with an empty HOME (18.5 min, `runs/ci/ci_106746c.txt`);
  the later commits change records, documents and the slew read under
  `runs/top_route/`, which CI does not run.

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
