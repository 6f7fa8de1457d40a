// Four-state run of csyn_slice from reset: no control output may be X or Z once rst_n has risen
`timescale 1ns / 1ps

module csyn_slice_four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  // CHANNEL record for channel 5: gain 0x80, slot 0, enabled
  localparam logic [75:0] PAYLOAD = 76'h1080;
  localparam logic [127:0] RECORD = {PAYLOAD, 1'b0, 6'd5, 3'd0, 4'd4, 38'd0};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic upd_valid = 1'b0;
  logic [31:0] upd_data = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire upd_credit;
  wire smp_valid;
  wire [17:0] smp_i;
  wire [17:0] smp_q;
  wire [3:0] stat_flags;
  wire [7:0] scan_out;

  csyn_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_credit(upd_credit),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .stat_flags(stat_flags),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always begin
    #0.5;
    clk = 1'b1;
    #0.5;
    clk = 1'b0;
  end

  int cycle = 0;
  int errors = 0;
  int credits = 0;
  logic checking = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(input string name, input logic value_parity);
    if (value_parity === 1'bx) begin
      errors++;
      if (errors <= REPORT_LIMIT)
        $display("FOUR-STATE FAIL cycle %0d: %s is unknown", cycle, name);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check("upd_credit", ^upd_credit);
      check("smp_valid", ^smp_valid);
      check("smp_i", ^smp_i);
      check("smp_q", ^smp_q);
      check("stat_flags", ^stat_flags);
      if (upd_credit === 1'b1)
        credits++;
    end
  end

  // one record once the clearing round has granted the credits, so a credit returns later
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    checking = 1'b1;
    wait (credits == 4);
    @(posedge clk);
    #0.25;
    for (int beat = 0; beat < 4; beat++) begin
      upd_valid = 1'b1;
      upd_data = RECORD[32*beat +: 32];
      @(posedge clk);
      #0.25;
    end
    upd_valid = 1'b0;
    upd_data = '0;
  end

  initial begin
    repeat (RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    if (credits != 5) begin
      errors++;
      $display("FOUR-STATE FAIL %0d credits seen, expected 4 after the clearing round and 1 for the record", credits);
    end
    if (errors == 0)
      $display("FOUR-STATE PASS %0d cycles after reset", RUN_CYCLES);
    else
      $display("FOUR-STATE FAIL %0d checks failed", errors);
    $finish;
  end

endmodule
