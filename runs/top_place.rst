top-place: holding the top's paths in their bands
=================================================

These runs follow :doc:`top_trial`, whose last placement (s2 c) left the top's
own paths at -301 ps because the placer spread the sample path along the
channels. Every run places the top on the abstract of the placed slice, with
ideal clocks, and is timed at the slow corner in functional mode (``scan_en``
held at 0, as sign-off holds it). Paths into slice pins are left out, since
that abstract carries the slice's unbuilt clock tree (see :doc:`top_trial`).
Excerpts are in ``runs/top_place/timing.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - own WNS (ps)
     - own TNS (ps)
     - failing endpoints
     - what it showed
   * - a
     - wire-stage flops anchored in the center channel (``flow/top/anchors.tcl``)
     - -226.7
     - -13,339
     - 117
     - the sample path stayed in the east band (picture
       ``runs/top_place/top_placed_a.png``); left were the register block's
       write merge through the 64-way read mux (-227 ps) and ``rst_q``'s long
       net into the dispatcher (-65 ps)
   * - b
     - write merge over GAIN and OFFSET only, own reset registers for the
       dispatcher and the register block, ``scan_en`` left free in the flow
     - -74.8
     - -5,825
     - 139
     - the flow then timed 5,000 ``scan_en`` endpoints at 1 ns (-206 ps), and
       the placer chased them; the register block's write strobe still
       reached the dispatcher's arbitration in the same cycle
   * - c
     - setup from ``scan_en`` left to the shift mode in the flow; the top's
       eight chains stitched by location
     - -124.6
     - -6,698
     - 101
     - register block to dispatcher arbitration, 66 endpoints, across the
       length of the west band
   * - d
     - queued SLICE records taken from registers only (first beat at
       ``T_w + 2`` at the earliest, interface and model changed with it)
     - -114.6
     - -364
     - 7
     - every register-to-register path met; the seven left are scan ports
       timed against the 500 ps functional budget (a chain's last flop up to
       300 um from the north edge) and ``jtx_frame_start`` into the time base
       (-10.4 ps)

Anchors. The wire-stage flops are found by their connections to the slice
pins, through the reset gate in front of them, and placed FIRM before global
placement: a stage into a slice beside its pins with the stage before it
halfway from the west band, and the first sample stage halfway from the slice
to the east band (880 flops). After detailed placement they are PLACED again,
so that the tree and repair can move and size them.

Run d has 42,192 cells with 11,400 taps and end caps, 5,247 um2 of cells and
6.3% SLVT. Its picture is ``runs/top_place/top_placed_d.png``; red marks cells
without a module prefix (gates and repair buffers), which lie along the
anchored stages. The scan-port and ``jtx_frame_start`` paths have no timing
repair at this stage; the repair after the clock tree sees them.
