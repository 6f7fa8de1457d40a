Integration notes
=================

CSYN is delivered as one hard macro, ``csyn_top``, with its own eight
``csyn_slice`` partitions inside. The SoC carries two of them, one for each RF
output. This page lists what the SoC must provide and what it can rely on.

Clocks
------

``clk`` is the 1 GHz main clock. ``s_axil_aclk`` is ``clk`` divided by two
outside the block, with its rising edges on rising edges of ``clk``. The block
times every path between the two clocks as synchronous, with no synchronizer,
so the skew between the two clock pins as delivered by the SoC must stay within
20 ps at every corner. That figure is part of the uncertainty between the two
clocks in the block's constraints, so the block is signed off with it.

``clk`` enters on the south edge, in the middle vertical channel of the slice
array, and ``s_axil_aclk`` on the north edge with the AXI4-Lite pins.

Resets
------

``rst_n`` and ``s_axil_aresetn`` are synchronous to their clocks and active
low. ``rst_n`` must be held low for at least 8 ``clk`` cycles and
``s_axil_aresetn`` for at least 2 ``s_axil_aclk`` cycles. After ``rst_n``
rises, the scenario stream is ready within 96 cycles. ``s_axil_aresetn`` alone
resets only the AXI4-Lite handshake.

Revisions
---------

The block comes in two revisions with the same outline, the same pins on the
same tracks and the same power grid: the base, and the high-dynamics
revision, which adds a Doppler-rate term to every channel. Only the slices'
contents differ, and the CONFIG register's bit 4, which reads 1 in the
revision. In the base the DOPPLER record's field ``P[68:54]`` is ignored; in
the revision it loads the term (:doc:`interface`). The slice's figures, each
signed off on its own routed database:

.. list-table::
   :header-rows: 1

   * - slice
     - base
     - high-dynamics
   * - cells placed
     - 29,254
     - 31,690
   * - utilization (:doc:`floorplan`)
     - 51.1%
     - 55.3%
   * - setup at SS, hold at FF
     - +61.6 ps, +5.8 ps
     - +78.0 ps, +4.2 ps
   * - power on the sustained workload, TT
     - 19.9 mW
     - 21.0 mW

The revision's top keeps the base top's layout: a functional ECO of the base
top's final database adds the read path of CONFIG bit 4 (27 cells in, 12
out on run ``top-route`` r4), and the timing ECO routes it with the
revision's slice views. Its pins, pin order, outline and clock tree are held
to the base top's by sign-off's frozen check. The revision top of run
``top-hd`` h signs off with setup +13.6 ps at SS, hold +4.8 ps at FF and
186.4 mW on the sustained workload at TT, against +13.0 ps, +5.5 ps and
178.4 mW for the base top of run ``top-route`` r4. Flat timing across
the hierarchy passes on both: scan paths +28.5 ps at SS on the revision and
+33.5 ps on the base, hold +4.2 ps and +5.5 ps at FF.

Views
-----

``make handoff`` writes the views of each level and revision into the
level's ``views_final`` folder: ``build/slice``, ``build/top``,
``build/slice_hd`` and ``build/top_hd``. The revision's files carry the same
names as the base's, so the two sets must be kept in separate folders.

.. list-table::
   :header-rows: 1

   * - view
     - files (``csyn_top`` and ``csyn_slice`` alike)
   * - layout
     - ``csyn_top.gds``
   * - abstract
     - ``csyn_top.lef``
   * - timing models
     - ``csyn_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - netlist
     - ``csyn_top.v``
   * - parasitics
     - ``csyn_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
   * - constraints
     - ``csyn_top_slow.sdc``, ``_typical.sdc``, ``_fast.sdc``

The slow, typical and fast views are the kit's SS, TT and FF corners at 0.63
V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C. The kit has one set of RC
rules for all three, so the three SPEF files hold the same parasitics. The
slice's LEF is the same file in both revisions, with every obstruction drawn
over the whole outline.

The slice's timing models hold their setup and hold values for inputs
driven with no slew (``flow/slice/views.tcl``). At SS the slice's path
from ``scan_in[2]`` to its first register grows by 15.4 ps from 0 to 60 ps
of input slew and by 73.4 ps at 292 ps (run ``slice-route`` r3). The top
keeps every slice input under 60 ps at SS (its ECO, run ``top-route`` r4:
worst 44.5 ps), and flat timing measures what the models leave out: on run
r3s it read 9.4 ps less than sign-off on the worst path into a slice input.
So the top's ECO repairs paths into slice inputs to 10 ps more setup margin
than the rest (``TOP_ECO_PIN_SETUP_MARGIN``), and on run r4 flat timing
reads the scan paths into the slices at +33.5 ps at SS. An integrator who
drives a slice from other logic should hold the same margin. The top's own models are written with the constraints'
``BUFx4_ASAP7_75t_R`` driving every input.

Port timing
-----------

Budgets are taken from the mean clock arrival at the block's own registers
at each corner, with minimum delays of 0. At the top these are the top's
registers only, the slices' left out. The hand-off constraints
(``csyn_top_slow.sdc``, ``_typical`` and ``_fast``, and the same for the
slice) name that reference as the register nearest the mean, with
``-reference_pin``, so that they need no script of ours. A budget therefore
moves with the block's clock tree, not with the clock pin.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - input and output budget
   * - ``jtx_*``
     - east
     - 650 ps
   * - ``s_axis_scn_*``
     - west
     - 450 ps
   * - ``tb_*``
     - west
     - 400 ps
   * - ``s_axil_*``
     - north
     - 900 ps against ``s_axil_aclk``
   * - ``clk``, ``rst_n``
     - south
     - ``rst_n`` 500 ps
   * - ``scan_*``
     - north
     - 2 ns in scan shift

The transport layer sits by its SerDes across the die. The path from
``jtx_data`` to it has no retiming stage, so the SoC must route it within the
650 ps that the block leaves.

Transport latency
-----------------

The pipeline from the slice ports to ``jtx_data`` is 16 cycles, filter delay
aside, against the 21 that the simulator's calibration allows. The block
captures the time base at each ``jtx_frame_start`` (FRAME_TIME), from which the
simulator calibrates the RF-to-PPS alignment. The latency is the same in both
revisions.

Power
-----

On the sustained workload (512 channels, one output word per cycle) at TT a
slice takes 19.9 mW in the base and 21.0 mW in the revision, and the base
top 178.4 mW with its slices (run ``top-route`` r4). The SRAMs have typical
views only: their delays carry a 10% derate at the other corners in place of
5%, and their power is a fixed figure for each macro, given in the
sign-off limits. Every timing figure through
an SRAM and every power figure is therefore an estimate.

The block takes its supply from the SoC's bumps on M9. Each rail's bumps are
on a 50 um pitch, and each bump is modelled in the IR analysis as points on the
M9 straps under its 16 um pad. The block's static IR drop is signed off at 2.5%
of the supply in the top grid and 0.5% inside each slice, 3% in all.

Scan
----

There are 72 chains, each with its own ``scan_in`` and ``scan_out``. Chains 0
to 7 are the top's own and chain ``8 + 8s + c`` is chain ``c`` of slice ``s``.
ASAP7's scan flop has only an inverted output, so each chain may invert the
shifted data. Scan shift runs at 200 MHz with ``scan_en`` high.
