// Register file on clk. An access transferred by the AXI4-Lite side is performed in the
// clk cycle that begins at the transfer edge (phase from the toggle). The address is
// stable from the edge that saw the request, two cycles earlier, so we decode it and
// build the merged, clipped write word ahead of that cycle. The block also holds the
// status counters, the held high words and one queued SLICE record per slice.
module csyn_top_registers (
  input  logic         clk,
  input  logic         rst_n,
  // the clk domain's own reset: an access in its reset is refused
  input  logic         clk_reset_n,
  input  logic         scan_en,
  input  logic         phase_toggle,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [13:0]  access_address,
  input  logic [31:0]  access_wdata,
  input  logic [3:0]   access_wstrb,
  output logic [31:0]  response_data,
  output logic [1:0]   response_code,
  input  logic [63:0]  time_base,
  input  logic [63:0]  epoch_tow,
  input  logic [63:0]  epoch_time,
  input  logic [63:0]  frame_time,
  input  logic         epoch_pulse,
  input  logic         accept_pulse,
  input  logic         late_pulse,
  input  logic         scenario_ready,
  input  logic         jtx_valid,
  input  logic [31:0]  slice_flags,
  output logic [127:0] gain,
  output logic [255:0] offset_value,
  output logic [7:0]   offset_pending,
  input  logic [7:0]   offset_take
);

  import csyn_pkg::*;
  import csyn_tables_pkg::*;

  localparam logic HIGH_DYNAMICS = 1'b0;
  localparam logic signed [31:0] OFFSET_MAX = SAMPLES_PER_VISIT == 4 ? OFFSET_MAX_S4 : OFFSET_MAX_S2;
  localparam logic [15:0] GAIN_RESET = 16'h4000;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // word addresses
  localparam int ID = 0;
  localparam int CONFIG = 1;
  localparam int STATUS = 2;
  localparam int FLAGS = 3;
  localparam int GAIN0 = 8;
  localparam int OFFSET0 = 16;
  localparam int REC_ACCEPTED = 32;
  localparam int REC_LATE = 33;
  localparam int EPOCH_COUNT = 34;
  localparam int EPOCH_TOW_LO = 36;
  localparam int EPOCH_TOW_HI = 37;
  localparam int EPOCH_TIME_LO = 38;
  localparam int EPOCH_TIME_HI = 39;
  localparam int FRAME_TIME_LO = 40;
  localparam int FRAME_TIME_HI = 41;
  localparam int TIME_LO = 42;
  localparam int TIME_HI = 43;

  localparam logic [63:0] MAPPED = 64'h0000_0FF7_00FF_FF0F;

  logic        toggle_seen;
  logic        aclk_edge;
  logic        perform;
  logic        perform_ok;
  logic [63:0] select;
  logic        mapped;
  logic        select_offset;
  logic [31:0] content [64];
  logic [31:0] read_word;
  logic [31:0] writable_word;
  logic [31:0] merged;
  logic [31:0] write_value;
  logic [7:0]  offset_write;
  logic [31:0] clipped;
  logic [63:0] write_strobe;
  logic [63:0] read_strobe;
  logic        response_clk;
  logic [15:0] gain_word [8];
  logic [31:0] offset_word [8];
  logic [7:0]  gain_clk;
  logic [7:0]  offset_clk;
  logic [31:0] accepted_count;
  logic [31:0] late_count;
  logic [31:0] epoch_count;
  logic [31:0] flags;
  logic [95:0] epoch_hold;
  logic [31:0] frame_hold;
  logic [31:0] time_hold;
  logic        epoch_hold_clk;
  logic        frame_hold_clk;
  logic        time_hold_clk;

  // s_axil_aclk phase: high in each clk cycle that begins at an s_axil_aclk edge
  always_ff @(posedge clk) begin
    toggle_seen <= phase_toggle;
    aclk_edge <= phase_toggle == toggle_seen;
  end

  assign perform = access_valid && aclk_edge;
  assign perform_ok = perform && rst_n && clk_reset_n;

  // address decode, registered ahead of the access
  always_ff @(posedge clk) begin
    select <= access_address[13:6] == '0 ? 64'd1 << access_address[5:0] : '0;
    mapped <= access_address[13:6] == '0 && MAPPED[access_address[5:0]];
    select_offset <= access_address[13:3] == 11'(OFFSET0 / 8);
  end

  // read contents
  always_comb begin
    for (int i = 0; i < 64; i++)
      content[i] = '0;
    content[ID] = 32'h4353594E;
    content[CONFIG] = {20'd0, 4'(UPDATE_ENTRIES), 3'd0, HIGH_DYNAMICS, 4'(SAMPLES_PER_VISIT)};
    content[STATUS] = {30'd0, jtx_valid, scenario_ready};
    content[FLAGS] = flags;
    for (int s = 0; s < 8; s++) begin
      content[GAIN0 + s] = {16'd0, gain_word[s]};
      content[OFFSET0 + s] = offset_word[s];
    end
    content[REC_ACCEPTED] = accepted_count;
    content[REC_LATE] = late_count;
    content[EPOCH_COUNT] = epoch_count;
    content[EPOCH_TOW_LO] = epoch_tow[31:0];
    content[EPOCH_TOW_HI] = epoch_hold[31:0];
    content[EPOCH_TIME_LO] = epoch_hold[63:32];
    content[EPOCH_TIME_HI] = epoch_hold[95:64];
    content[FRAME_TIME_LO] = frame_time[31:0];
    content[FRAME_TIME_HI] = frame_hold;
    content[TIME_LO] = time_base[31:0];
    content[TIME_HI] = time_hold;
  end

  always_comb begin
    read_word = '0;
    for (int i = 0; i < 64; i++)
      read_word = read_word | ({32{select[i]}} & content[i]);
  end

  // Write word, built in the cycle before the access from the addressed register's
  // content. Nothing else writes GAIN or OFFSET, so that content is still current.
  // Only they take writes, so the merge reads them alone and not the whole read mux.
  always_comb begin
    writable_word = '0;
    for (int s = 0; s < 8; s++) begin
      writable_word = writable_word | ({32{select[GAIN0 + s]}} & {16'd0, gain_word[s]});
      writable_word = writable_word | ({32{select[OFFSET0 + s]}} & offset_word[s]);
    end
  end

  always_comb
    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = access_wstrb[b] ? access_wdata[8*b +: 8] : writable_word[8*b +: 8];

  always_comb
    if ($signed(merged) > OFFSET_MAX)
      clipped = OFFSET_MAX;
    else if ($signed(merged) < -OFFSET_MAX)
      clipped = -OFFSET_MAX;
    else
      clipped = merged;

  always_ff @(posedge clk)
    write_value <= select_offset ? clipped : merged;

  // strobes of the access cycle
  assign write_strobe = perform_ok && access_write ? select : '0;
  assign read_strobe = perform_ok && !access_write ? select : '0;

  // response
  csyn_clock_gate u_response_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (perform),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= perform_ok && !access_write && mapped ? read_word : '0;
    response_code <= !(rst_n && clk_reset_n) ? RESP_SLVERR : !mapped ? RESP_DECERR : RESP_OKAY;
  end

  // gains and offsets
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [15:0] gain_register;
    logic [31:0] offset_register;

    csyn_clock_gate u_gain_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write_strobe[GAIN0 + s]),
      .scan_en   (scan_en),
      .gated_clk (gain_clk[s])
    );

    always_ff @(posedge gain_clk[s])
      if (!rst_n)
        gain_register <= GAIN_RESET;
      else
        gain_register <= write_value[15:0];

    csyn_clock_gate u_offset_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write_strobe[OFFSET0 + s]),
      .scan_en   (scan_en),
      .gated_clk (offset_clk[s])
    );

    always_ff @(posedge offset_clk[s])
      if (!rst_n)
        offset_register <= '0;
      else
        offset_register <= write_value;

    assign gain_word[s] = gain_register;
    assign offset_word[s] = offset_register;
    assign gain[16*s +: 16] = gain_register;
    assign offset_value[32*s +: 32] = offset_register;
    assign offset_write[s] = write_strobe[OFFSET0 + s];
  end

  // SLICE record queue, one slot per slice. The dispatcher sees a write from
  // the next cycle, and a write in the cycle of a take queues the slice again.
  always_ff @(posedge clk)
    if (!rst_n)
      offset_pending <= '0;
    else
      offset_pending <= (offset_pending & ~offset_take) | offset_write;

  // counters
  always_ff @(posedge clk)
    if (!rst_n) begin
      accepted_count <= '0;
      late_count <= '0;
      epoch_count <= '0;
      flags <= '0;
    end else begin
      if (accept_pulse)
        accepted_count <= accepted_count + 32'd1;
      if (late_pulse)
        late_count <= late_count + 32'd1;
      if (epoch_pulse)
        epoch_count <= epoch_count + 32'd1;
      flags <= slice_flags;
    end

  // held words, taken by a read of the low word
  csyn_clock_gate u_epoch_hold_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_strobe[EPOCH_TOW_LO]),
    .scan_en   (scan_en),
    .gated_clk (epoch_hold_clk)
  );

  always_ff @(posedge epoch_hold_clk)
    if (!rst_n)
      epoch_hold <= '0;
    else
      epoch_hold <= {epoch_time, epoch_tow[63:32]};

  csyn_clock_gate u_frame_hold_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_strobe[FRAME_TIME_LO]),
    .scan_en   (scan_en),
    .gated_clk (frame_hold_clk)
  );

  always_ff @(posedge frame_hold_clk)
    if (!rst_n)
      frame_hold <= '0;
    else
      frame_hold <= frame_time[63:32];

  csyn_clock_gate u_time_hold_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_strobe[TIME_LO]),
    .scan_en   (scan_en),
    .gated_clk (time_hold_clk)
  );

  always_ff @(posedge time_hold_clk)
    if (!rst_n)
      time_hold <= '0;
    else
      time_hold <= time_base[63:32];

endmodule
