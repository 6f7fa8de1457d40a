// Update bus master. A record leaves as four beats on consecutive cycles, one record at a
// time, and only when its slice has a credit. The due scheduled record goes first. Queued
// SLICE records from OFFSET writes go when the bus is free and no scheduled record is
// due, lowest slice first. A slot written in the same cycle leaves with its new word.
module csyn_top_dispatcher (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          drain_reset_n,
  input  logic          scan_en,
  input  logic [127:0]  head_record,
  input  logic          due,
  input  logic [2:0]    due_slice,
  output logic          take,
  input  logic [7:0]    offset_pending,
  input  logic [255:0]  offset_value,
  output logic [7:0]    offset_take,
  input  logic [7:0]    credit_pulse,
  output logic          granted,
  output logic          granted_next,
  output logic [7:0]    upd_valid,
  output logic [31:0]   upd_data
);

  import csyn_pkg::*;

  logic [7:0]   credit_in;
  logic [2:0]   credit_count [8];
  logic [7:0]   credit_available;
  logic [7:0]   slice_granted;
  logic [7:0]   offset_ready;
  logic [7:0]   offset_select;
  logic         offset_go;
  logic [31:0]  offset_word;
  logic [2:0]   offset_slice;
  logic [127:0] slice_record;
  logic [127:0] record;
  logic [2:0]   record_slice;
  logic         bus_free_next;
  logic         go;
  logic         sending;
  logic         first_beat;
  logic [1:0]   beat;
  logic [95:0]  beat_buffer;
  logic         buffer_clk;
  logic         data_clk;
  logic         data_load;
  logic [31:0]  data_next;

  // credits
  always_ff @(posedge clk)
    if (!drain_reset_n) begin
      credit_in <= '0;
      slice_granted <= '0;
    end else begin
      credit_in <= credit_pulse;
      slice_granted <= slice_granted | credit_in;
    end

  // The count takes a dispatched record off in the cycle of its first beat,
  // one cycle after the decision, which keeps the arbitration out of the
  // counter's path. Records are four cycles apart, so no decision reads the
  // count in between.
  assign first_beat = sending && beat == 2'd0;

  for (genvar s = 0; s < 8; s++) begin : g_credit
    assign credit_available[s] = credit_count[s] != 3'd0 || credit_in[s];

    always_ff @(posedge clk)
      if (!drain_reset_n)
        credit_count[s] <= '0;
      else
        credit_count[s] <= credit_count[s] + {2'b0, credit_in[s]} - {2'b0, upd_valid[s] && first_beat};
  end

  assign granted = &slice_granted;
  assign granted_next = &(slice_granted | credit_in);

  // arbitration for the cycle after this one
  assign bus_free_next = !sending || beat == 2'd3;
  assign take = due && bus_free_next && credit_available[due_slice];

  // Queued SLICE records come from registers only: the register block sits
  // at the far end of the band, too far for its write strobe to reach the
  // arbitration in the same cycle.
  assign offset_ready = offset_pending & credit_available;
  assign offset_select = offset_ready & (~offset_ready + 8'd1);
  assign offset_go = bus_free_next && !due && offset_ready != '0;
  assign go = take || offset_go;

  always_comb begin
    offset_word = '0;
    offset_slice = '0;
    for (int s = 0; s < 8; s++) begin
      offset_word = offset_word | ({32{offset_select[s]}} & offset_value[32*s +: 32]);
      offset_slice = offset_slice | ({3{offset_select[s]}} & 3'(s));
    end
  end

  assign offset_take = offset_go ? offset_select : '0;

  // SLICE record for channel 0, apply time 0
  assign slice_record = {44'b0, offset_word, 1'b0, 6'd0, offset_slice, REC_SLICE, 38'd0};
  assign record = take ? head_record : slice_record;
  assign record_slice = take ? due_slice : offset_slice;

  // beat sequencing
  always_ff @(posedge clk)
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= '0;
    end else if (go) begin
      sending <= 1'b1;
      beat <= '0;
    end else if (sending) begin
      sending <= beat != 2'd3;
      beat <= beat + 2'd1;
    end

  always_ff @(posedge clk)
    if (!rst_n)
      upd_valid <= '0;
    else if (go)
      upd_valid <= 8'b1 << record_slice;
    else if (!sending || beat == 2'd3)
      upd_valid <= '0;

  csyn_clock_gate u_buffer_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (go),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk)
    beat_buffer <= record[127:32];

  // shared bus register, loaded at each beat
  assign data_load = go || (sending && beat != 2'd3);

  always_comb
    case (beat)
      2'd0:    data_next = beat_buffer[31:0];
      2'd1:    data_next = beat_buffer[63:32];
      default: data_next = beat_buffer[95:64];
    endcase

  csyn_clock_gate u_data_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk)
    upd_data <= go ? record[31:0] : data_next;

endmodule
