four-state: no control output unknown after reset
=================================================

``make four-state`` runs ``scripts/four_state.py`` on the slice and on the top
under Icarus 13. Each level starts at time 0 with its resets low for their
minimum length (8 ``clk`` cycles of ``rst_n``, 2 ``s_axil_aclk`` cycles of
``s_axil_aresetn``) and then runs 400 ``clk`` cycles. The slice takes one
CHANNEL record once the clearing round has granted its four credits, so a
credit returns later on. The top gets a frame start, an epoch, a GAIN write
and reads of STATUS and EPOCH_TOW_LO. From the first falling edge of ``clk``
after ``rst_n`` rises, none of these outputs may be X or Z:

.. list-table::
   :header-rows: 1

   * - level
     - outputs checked in every cycle
     - checked while valid
   * - slice
     - ``upd_credit``, ``smp_valid``, ``smp_i``, ``smp_q``, ``stat_flags``
     -
   * - top
     - ``s_axis_scn_tready``, ``jtx_valid``, ``jtx_data``, ``s_axil_awready``,
       ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``,
       ``s_axil_rvalid``
     - ``s_axil_bresp``, ``s_axil_rresp``, ``s_axil_rdata``

``scan_out`` is left out while the chains are tied low.

Icarus cannot read the RTL as it is written. It rejects the array parameters
of ``csyn_tables_pkg``, the struct pattern with member names in
``csyn_slice_code``, and the filter histories whose element 0 is driven by an
``assign`` while an ``always_ff`` drives the others (``csyn_slice_halfband``,
``csyn_top_halfband1``, ``csyn_top_halfband2``, ``csyn_top_upconvert``). The
script therefore gives Icarus the RTL as yosys ``read_slang`` elaborates it for
synthesis, with only ``proc`` and ``opt_clean`` run. Every register and its
reset stays as written, and each ``if`` and ``case`` becomes a multiplexer. A
multiplexer with an unknown select gives an unknown output wherever its inputs
differ, so the run is, if anything, stricter than an event simulation of the
source. The SRAM models start unknown, and the clock gates use the latch model
``tb/clock_gate_model.v``.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - cycles after reset
     - result
     - time
   * - slice
     - 400
     - pass
     - 2 s
   * - top
     - 400
     - pass
     - 35 to 100 s with the machine's load, most of it Icarus compiling the
       7 MB elaborated netlist

The register accesses complete with OKAY, STATUS reads 3 (scenario ready and
``jtx_valid``) and EPOCH_TOW_LO returns the low word of the epoch's time of
week.

A failing case
--------------

``tests/cases/four_state_transport_no_reset.sv`` stands in for
``csyn_top_transport`` with the reset of ``jtx_valid`` removed::

   python3 scripts/four_state.py --level top \
       --replace rtl/csyn_top_transport.sv=tests/cases/four_state_transport_no_reset.sv

   FOUR-STATE FAIL cycle 8: jtx_valid is unknown
   FOUR-STATE FAIL cycle 9: jtx_valid is unknown
   ...
   FOUR-STATE FAIL cycle 27: jtx_valid is unknown
   FOUR-STATE FAIL 22 checks failed

``jtx_valid`` stays unknown from the first cycle after reset until the frame
start at cycle 29 sets it. STATUS still reads 3 at cycle 156, because the
register block keeps its own copy of ``jtx_valid`` with its own reset.

Tables in a form Icarus reads
-----------------------------

A version of ``tools/gen_tables.py`` that writes each table as one vector
parameter with a lookup function (``sin_quarter``, ``hb1_tap`` to ``hb3_tap``,
``g1_taps`` and the other code tables) was tried on a copy of the design, with
the call sites in ``csyn_sincos``, ``csyn_slice_carrier``, ``csyn_slice_code``,
``csyn_slice_halfband``, ``csyn_top_halfband1``, ``csyn_top_halfband2`` and
``csyn_top_upconvert`` changed to match. ``doc/tables.rst`` came out byte for
byte the same. Verilator lint was clean, both benches passed, the four-state
run passed at both levels, and yosys proved the old and new ``csyn_slice``
(42,274 equivalence points) and ``csyn_top_sample_path`` (56,370) equal, with
stand-ins for the SRAMs and clock gates on both sides.

.. list-table::
   :header-rows: 1

   * - slice synthesis (yosys ``synth -flatten``, SRAMs as black boxes)
     - cells
   * - array parameters (as committed)
     - 26,695
   * - vector parameters and lookup functions
     - 26,848

The 153 cells (0.6%) come from ABC, not from the logic. Changing only the
halfband call sites, which are constant functions and leave the coarse netlist
cell for cell the same, moved the count by 214 on its own. With the SRAM models
synthesized as flip-flops the counts are 182,298 and 182,324.

The change is not applied, because the call sites are RTL and Icarus would
still stop at the struct pattern and the filter histories.
