Release notes
=============

Release 1.1
-----------

Release 1.1 changes one step of the top's timing ECO. Its setup step had
asked the timer for at most 200 paths, 4 to an endpoint; on release 1.0's
revision top those paths ended at 63 endpoints and left out the path from
``scan_in[40]`` into ``u_slice4/scan_in[0]``, which passed flat timing by
only 1.1 ps. The step now reads every endpoint under its limit, as the hold
step did. The RTL, the slices, the top's layout up to its detailed route,
the constraints and the pins are release 1.0's.

Every figure below comes from one ``make -k -j2 signoff`` in a clean clone
of commit 7649e3b (3 h 15 min; ``README.md``, "Targets and results", says
which commit built each stage), and from ``signoff run --release`` on each
level's configuration in the same clone.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - sign-off
     - release bars
   * - slice, base
     - ``slice-route`` r3
     - ``SIGNOFF PASS slice: 28 passed``
     - ``SIGNOFF PASS slice: 29 passed``
   * - slice, high-dynamics
     - ``slice-hd`` b
     - ``SIGNOFF PASS slice_hd: 29 passed``
     - ``SIGNOFF PASS slice_hd: 30 passed``
   * - top, base
     - ``top-route`` r3v
     - ``SIGNOFF PASS top: 29 passed``
     - ``SIGNOFF PASS top: 30 passed``
   * - top, high-dynamics
     - ``top-hd`` g
     - ``SIGNOFF PASS top_hd: 30 passed``
     - ``SIGNOFF PASS top_hd: 31 passed``

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - high-dynamics
   * - setup at SS, slice / top
     - +61.6 / +8.5 ps
     - +78.0 / +10.8 ps
   * - hold at FF, slice / top
     - +5.8 / +4.9 ps
     - +4.2 / +4.9 ps
   * - flat timing, top with slices
     - functional +8.5 ps, scan +22.0 ps at SS; hold +4.9 ps at FF
     - functional +10.8 ps, scan +19.6 ps at SS; hold +4.2 ps at FF
   * - worst data slew at SS, top (limit 320 ps)
     - 317.8 ps
     - 313.9 ps
   * - static IR drop, slice / top
     - 0.25% / 1.90%
     - 0.32% / 1.99%
   * - power, sustained workload at TT, slice / top
     - 19.9 / 178.4 mW
     - 21.0 / 186.4 mW
   * - latency, slice pins to ``jtx_data``
     - 16 cycles
     - 16 cycles

Against release 1.0 the revision top's least flat margin rose from 1.1 to
4.2 ps (hold at FF) and its setup from +7.4 to +10.8 ps; the base top's setup
fell from +10.0 to +8.5 ps and its worst data slew rose from 302.4 to
317.8 ps (``runs/top_route.rst``, "Run r3v").

Release 1.0
-----------

Release 1.0 delivers ``csyn_top`` in two revisions with the same outline
(451.656 x 300.1 um), the same pins on the same tracks and the same power
grid, since the revision's layouts start from the base's databases: the base, and the high-dynamics revision, whose channels add the
Doppler-rate term ``r`` (:doc:`spec`). Each revision has its own slice,
``csyn_slice``, on the same 92.664 x 139.05 um outline with the same pins.
The CONFIG register's bit 4 tells them apart (0 in the base, 1 in the
revision).

Every figure below comes from one ``make -k -j2 signoff`` in a clean clone
of commit 7764dd7, whose content stamps rerun a stage whenever its inputs
change (``README.md``, "Targets and results", says which commit built each
stage), and from ``signoff run --release`` on each level's configuration in
the same clone.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - sign-off
     - release bars
   * - slice, base
     - ``slice-route`` r3
     - ``SIGNOFF PASS slice: 28 passed``
     - ``SIGNOFF PASS slice: 29 passed``
   * - slice, high-dynamics
     - ``slice-hd`` b
     - ``SIGNOFF PASS slice_hd: 29 passed``
     - ``SIGNOFF PASS slice_hd: 30 passed``
   * - top, base
     - ``top-route`` r3u
     - ``SIGNOFF PASS top: 29 passed``
     - ``SIGNOFF PASS top: 30 passed``
   * - top, high-dynamics
     - ``top-hd`` f
     - ``SIGNOFF PASS top_hd: 30 passed``
     - ``SIGNOFF PASS top_hd: 31 passed``

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - high-dynamics
   * - setup at SS, slice / top
     - +61.6 / +10.0 ps
     - +78.0 / +7.4 ps
   * - hold at FF, slice / top
     - +5.8 / +5.4 ps
     - +4.2 / +4.7 ps
   * - flat timing, top with slices
     - functional +10.0 ps, scan +12.5 ps at SS; hold +5.4 ps at FF
     - functional +9.4 ps, scan +1.1 ps at SS; hold +4.2 ps at FF
   * - static IR drop, slice / top
     - 0.25% / 1.90%
     - 0.32% / 1.99%
   * - power, sustained workload at TT, slice / top
     - 19.9 / 178.4 mW
     - 21.0 / 186.4 mW
   * - latency, slice pins to ``jtx_data``
     - 16 cycles
     - 16 cycles

What the release contains
-------------------------

- RTL of both revisions. The revision is the base with ``eco/hd/rtl.patch``
  applied (``make hd-tree``).
- The hand-off views of both levels and revisions (:doc:`integration`):
  GDS, LEF, Liberty, SPEF and stand-alone SDC per corner, and the netlist.
- The specification, the interface and the integration notes, which cover
  both revisions.

Estimates and limits of the analysis
------------------------------------

- The SRAMs have typical timing views only. Paths through them carry a 10%
  derate at the slow and fast corners in place of 5%, and their power is a
  fixed figure per macro. Every timing figure through an SRAM and every power
  figure is an estimate.
- The kit has one set of RC rules, used at all three corners.
- Power comes from a zero-delay simulation of the sustained workload, so
  glitch power is left out.
- Static IR drop is analysed with ideal supplies at the bumps on a 50 um
  pitch. Dynamic drop was not analysed.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- Equivalence was proven with ``scan_en`` at 0. Scan is covered by the
  scan-shift simulation through all 72 chains.

Open items
----------

Nothing is open against the specification: ``signoff/pending`` is empty.
Weaknesses that the work found, none of which fails a check:

- The top ECO's slew step never applies its 90% margin, since it reads only
  pins over the limit; the base top signs off with 317.8 ps against 320 ps
  on an offset gate's enable (``runs/top_route.rst``, "Run r3v").
- The slice views assume an input without slew and an ideal source; the
  top covers this with a 60 ps bound at the slice inputs and 10 ps more
  setup margin into them (:doc:`integration`).
- What moved an earlier run's clock-tap buffers, which made that tree
  76 ps earlier, was not traced (``runs/top_route.rst``).
