slice-hd: the high-dynamics slice on the frozen outline
=======================================================

Run a is ``make slice-hd`` on commit c04b13c: the slice flow on the
revision's RTL (``eco/hd/rtl.patch`` applied to a copy by ``make hd-tree``),
with the base's floorplan scripts, so that the outline, macros, pins and
power grid are placed as for the base. Sign-off's ``frozen`` check holds
``pins``, ``pin_order`` and ``outline`` to the base slice's final database
(run r), and passes.

After placement (ideal clocks, ``make slice-timing``) the worst paths are
the status and scan outputs (+86.9 ps at SS). The worst path between
registers is the code-rate multiply that the revision adds,
``u_visit.signal_s2[1]`` to ``u_code.product_high_s3[20]`` through a
101-load buffer, at +147.5 ps; the carrier paths between the context macros
are not among the five worst.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run r)
     - revision (run a)
   * - synthesized cells
     - 28,364
     - 30,666
   * - placed cells (sign-off)
     - 29,254
     - 31,690
   * - cells with taps, area (``check-targets-slice``)
     - 30,754, 4,360 um2
     - 33,190, 4,714 um2
   * - utilization, the specification's definition
     - 51.1%
     - 55.3%
   * - SLVT
     - 8.9%
     - 10.3%
   * - setup, SS
     - +61.6 ps
     - +78.0 ps
   * - hold, FF
     - +5.8 ps
     - +4.2 ps
   * - clock slew, TT
     - 40.9 ps
     - 49.7 ps
   * - static drop, VDD
     - 0.25%
     - 0.32%
   * - power on the workload, TT
     - 19.9 mW
     - 21.0 mW
   * - scan chains
     - 8 of 8 shift clean
     - 8 of 8 shift clean (579 flops each)

Sign-off (``signoff run signoff/slice_hd.toml``) passes every check but
``record``, which has no row for the new configuration until a run with
``--record``; that run is in ``runs/slice_hd/signoff.txt``. The own target
check fails on utilization: 55.3% against its range of 47 to 55%, where the
requirement gives 55% for the revision. The miss is 0.3 points and is listed
in the README.

Run b: the revision slice from a clean clone
--------------------------------------------

Run b is the revision slice's part of ``make -k -j2 signoff`` in the clean
clone of run slice-route r3, moved to commit c21eb7e (the revision's slice
inputs are those of run a; the abstract is drawn over the whole outline).
It ran the patched copy, the slice flow on it, its views and its sign-off,
07:46 to 09:33 on 8 threads beside the top::

   SIGNOFF PASS slice_hd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passes against run r3's final database, and the figures are run
a's: setup +78.0 ps at SS, hold +4.2 ps at FF, clock slew 49.7 ps, static
drop 0.32%, 21.0 mW, 31,690 placed cells. Its LEF abstract is the same file
as run r3's, so the revision top's ``macros`` check compares equal masters.

Signed off again by the same clone's ``make -k -j2 signoff`` at commit
e6dd0df, with the same figures (``runs/slice_hd/signoff_b.txt``). Its
release run, ``signoff run signoff/slice_hd.toml --release -j 8`` at commit
e2242b1, ended ``SIGNOFF PASS slice_hd: 30 passed`` with ``frozen`` and
``record`` passing. The release run during the clean clone's make at commit
7764dd7 (release 1.0, ``-j 3``) ended the same way, and so does the one
after its make at commit 7649e3b (release 1.1, ``-j 4``,
``runs/slice_hd/release_b.txt``).
