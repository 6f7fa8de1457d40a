// Channel synthesizer top: scenario ingress, scheduler and update bus, time base,
// registers and the eight slices with the sample path behind them. Every signal that
// crosses the slice array passes two wire stages, so the update bus, the slice resets,
// the credits and the flags all see the same depth at every slice.
module csyn_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_scn_tdata,
  input  logic         s_axis_scn_tvalid,
  output logic         s_axis_scn_tready,
  input  logic [63:0]  tb_tow,
  input  logic         tb_epoch,
  output logic [31:0]  jtx_data,
  output logic         jtx_valid,
  input  logic         jtx_frame_start,
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  input  logic         scan_en,
  // The top's own chains 0 to 7 are stitched after synthesis, so their inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]  scan_out
);

  // resets
  logic rst_q;
  logic slice_reset_n;
  logic drain_reset_n;
  logic register_reset_n;

  // time base
  logic [63:0] time_base;
  logic [37:0] schedule_time;
  logic        frame_start;
  logic        epoch_pulse;
  logic [63:0] epoch_tow;
  logic [63:0] epoch_time;
  logic [63:0] frame_time;

  // scenario path
  logic         head_valid;
  logic [127:0] head_record;
  logic [5:0]   head_slot;
  logic         accept_pulse;
  logic         due;
  logic [2:0]   due_slice;
  logic         take;
  logic         late_pulse;
  logic         granted;
  logic         granted_next;
  logic [7:0]   upd_valid;
  logic [31:0]  upd_data;

  // registers
  logic         phase_toggle;
  logic         access_valid;
  logic         access_write;
  logic [13:0]  access_address;
  logic [31:0]  access_wdata;
  logic [3:0]   access_wstrb;
  logic [31:0]  response_data;
  logic [1:0]   response_code;
  logic [127:0] gain;
  logic [255:0] offset_value;
  logic [7:0]   offset_pending;
  logic [7:0]   offset_take;
  logic         stream_valid;

  // slice side of the wire stages
  logic [7:0]        slice_rst_n;
  logic [7:0]        slice_upd_valid;
  logic [7:0][31:0]  slice_upd_data;
  logic [7:0]        slice_credit;
  logic [7:0]        credit_pulse;
  logic [7:0][3:0]   slice_stat;
  logic [31:0]       slice_flags;
  logic [7:0]        slice_valid;
  logic [8*18-1:0]   slice_i;
  logic [8*18-1:0]   slice_q;

  csyn_top_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_q         (rst_q),
    .slice_reset_n (slice_reset_n),
    .drain_reset_n (drain_reset_n)
  );

  // Reset copies beside the dispatcher and the register block. Each samples the
  // port as rst_q does, so it equals rst_q in every cycle, and rst_q's long net
  // stays out of the dispatch path.
  logic dispatcher_rst_q;
  logic register_rst_q;

  csyn_pipe #(.DEPTH(1), .WIDTH(1)) u_dispatcher_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (dispatcher_rst_q)
  );

  csyn_pipe #(.DEPTH(1), .WIDTH(1)) u_register_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (register_rst_q)
  );

  csyn_top_timebase u_timebase (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .tb_tow          (tb_tow),
    .tb_epoch        (tb_epoch),
    .jtx_frame_start (jtx_frame_start),
    .time_base       (time_base),
    .schedule_time   (schedule_time),
    .frame_start     (frame_start),
    .epoch_pulse     (epoch_pulse),
    .epoch_tow       (epoch_tow),
    .epoch_time      (epoch_time),
    .frame_time      (frame_time)
  );

  csyn_top_ingress u_ingress (
    .clk               (clk),
    .rst_n             (rst_q),
    .scan_en           (scan_en),
    .s_axis_scn_tdata  (s_axis_scn_tdata),
    .s_axis_scn_tvalid (s_axis_scn_tvalid),
    .s_axis_scn_tready (s_axis_scn_tready),
    .rst_next_n        (rst_n),
    .granted_next      (granted_next),
    .pop               (take),
    .head_valid        (head_valid),
    .head_record       (head_record),
    .head_slot         (head_slot),
    .accept_pulse      (accept_pulse)
  );

  csyn_top_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (rst_q),
    .head_valid      (head_valid),
    .head_apply_time (head_record[csyn_pkg::APPLY_TIME_BITS-1:0]),
    .head_slot       (head_slot),
    .head_slice      (head_record[csyn_pkg::SLICE_LSB +: 3]),
    .schedule_time   (schedule_time),
    .take            (take),
    .due             (due),
    .due_slice       (due_slice),
    .late_pulse      (late_pulse)
  );

  csyn_top_dispatcher u_dispatcher (
    .clk            (clk),
    .rst_n          (dispatcher_rst_q),
    .drain_reset_n  (drain_reset_n),
    .scan_en        (scan_en),
    .head_record    (head_record),
    .due            (due),
    .due_slice      (due_slice),
    .take           (take),
    .offset_pending (offset_pending),
    .offset_value   (offset_value),
    .offset_take    (offset_take),
    .credit_pulse   (credit_pulse),
    .granted        (granted),
    .granted_next   (granted_next),
    .upd_valid      (upd_valid),
    .upd_data       (upd_data)
  );

  // The register block's reset changes only on s_axil_aclk edges, so the
  // AXI4-Lite port, which registers its readies on those edges, never offers a
  // transfer while the register block is in reset.
  always_ff @(posedge s_axil_aclk)
    register_reset_n <= rst_q;

  // STATUS copy of jtx_valid. The transport register sits at the east edge, a die width
  // from the register block, so we keep a second register beside the block with the same
  // reset and input. It equals jtx_valid in every cycle.
  always_ff @(posedge clk)
    if (!drain_reset_n)
      stream_valid <= 1'b0;
    else
      stream_valid <= stream_valid | frame_start;

  csyn_top_axil u_axil (
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .scan_en        (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .rst_n          (rst_q),
    .response_data  (response_data),
    .response_code  (response_code),
    .phase_toggle   (phase_toggle),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb)
  );

  csyn_top_registers u_registers (
    .clk            (clk),
    .rst_n          (register_reset_n),
    .clk_reset_n    (register_rst_q),
    .scan_en        (scan_en),
    .phase_toggle   (phase_toggle),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .response_data  (response_data),
    .response_code  (response_code),
    .time_base      (time_base),
    .epoch_tow      (epoch_tow),
    .epoch_time     (epoch_time),
    .frame_time     (frame_time),
    .epoch_pulse    (epoch_pulse),
    .accept_pulse   (accept_pulse),
    .late_pulse     (late_pulse),
    .scenario_ready (granted),
    .jtx_valid      (stream_valid),
    .slice_flags    (slice_flags),
    .gain           (gain),
    .offset_value   (offset_value),
    .offset_pending (offset_pending),
    .offset_take    (offset_take)
  );

  // wire stages across the slice array
  for (genvar s = 0; s < 8; s++) begin : g_wire
    csyn_pipe #(.DEPTH(2), .WIDTH(1)) u_reset_pipe (
      .clk (clk),
      .d   (slice_reset_n),
      .q   (slice_rst_n[s])
    );

    csyn_pipe #(.DEPTH(2), .WIDTH(33)) u_update_pipe (
      .clk (clk),
      .d   ({upd_valid[s], upd_data}),
      .q   ({slice_upd_valid[s], slice_upd_data[s]})
    );

    csyn_pipe #(.DEPTH(2), .WIDTH(1)) u_credit_pipe (
      .clk (clk),
      .d   (slice_credit[s]),
      .q   (credit_pulse[s])
    );

    csyn_pipe #(.DEPTH(2), .WIDTH(4)) u_flags_pipe (
      .clk (clk),
      .d   (slice_stat[s]),
      .q   (slice_flags[4*s +: 4])
    );
  end

  // slices
  csyn_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .upd_valid  (slice_upd_valid[0]),
    .upd_data   (slice_upd_data[0]),
    .upd_credit (slice_credit[0]),
    .smp_valid  (slice_valid[0]),
    .smp_i      (slice_i[17:0]),
    .smp_q      (slice_q[17:0]),
    .stat_flags (slice_stat[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  csyn_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .upd_valid  (slice_upd_valid[1]),
    .upd_data   (slice_upd_data[1]),
    .upd_credit (slice_credit[1]),
    .smp_valid  (slice_valid[1]),
    .smp_i      (slice_i[35:18]),
    .smp_q      (slice_q[35:18]),
    .stat_flags (slice_stat[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  csyn_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .upd_valid  (slice_upd_valid[2]),
    .upd_data   (slice_upd_data[2]),
    .upd_credit (slice_credit[2]),
    .smp_valid  (slice_valid[2]),
    .smp_i      (slice_i[53:36]),
    .smp_q      (slice_q[53:36]),
    .stat_flags (slice_stat[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  csyn_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .upd_valid  (slice_upd_valid[3]),
    .upd_data   (slice_upd_data[3]),
    .upd_credit (slice_credit[3]),
    .smp_valid  (slice_valid[3]),
    .smp_i      (slice_i[71:54]),
    .smp_q      (slice_q[71:54]),
    .stat_flags (slice_stat[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  csyn_slice u_slice4 (
    .clk        (clk),
    .rst_n      (slice_rst_n[4]),
    .upd_valid  (slice_upd_valid[4]),
    .upd_data   (slice_upd_data[4]),
    .upd_credit (slice_credit[4]),
    .smp_valid  (slice_valid[4]),
    .smp_i      (slice_i[89:72]),
    .smp_q      (slice_q[89:72]),
    .stat_flags (slice_stat[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:40]),
    .scan_out   (scan_out[47:40])
  );

  csyn_slice u_slice5 (
    .clk        (clk),
    .rst_n      (slice_rst_n[5]),
    .upd_valid  (slice_upd_valid[5]),
    .upd_data   (slice_upd_data[5]),
    .upd_credit (slice_credit[5]),
    .smp_valid  (slice_valid[5]),
    .smp_i      (slice_i[107:90]),
    .smp_q      (slice_q[107:90]),
    .stat_flags (slice_stat[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[55:48]),
    .scan_out   (scan_out[55:48])
  );

  csyn_slice u_slice6 (
    .clk        (clk),
    .rst_n      (slice_rst_n[6]),
    .upd_valid  (slice_upd_valid[6]),
    .upd_data   (slice_upd_data[6]),
    .upd_credit (slice_credit[6]),
    .smp_valid  (slice_valid[6]),
    .smp_i      (slice_i[125:108]),
    .smp_q      (slice_q[125:108]),
    .stat_flags (slice_stat[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[63:56]),
    .scan_out   (scan_out[63:56])
  );

  csyn_slice u_slice7 (
    .clk        (clk),
    .rst_n      (slice_rst_n[7]),
    .upd_valid  (slice_upd_valid[7]),
    .upd_data   (slice_upd_data[7]),
    .upd_credit (slice_credit[7]),
    .smp_valid  (slice_valid[7]),
    .smp_i      (slice_i[143:126]),
    .smp_q      (slice_q[143:126]),
    .stat_flags (slice_stat[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[71:64]),
    .scan_out   (scan_out[71:64])
  );

  assign scan_out[7:0] = '0;

  csyn_top_sample_path u_sample_path (
    .clk         (clk),
    .rst_n       (drain_reset_n),
    .scan_en     (scan_en),
    .slice_valid (slice_valid),
    .slice_i     (slice_i),
    .slice_q     (slice_q),
    .gain        (gain),
    .frame_start (frame_start),
    .jtx_data    (jtx_data),
    .jtx_valid   (jtx_valid)
  );

endmodule
