// Four-state run of csyn_top from reset: no control output may be X or Z once rst_n has risen
`timescale 1ns / 1ps

module csyn_four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_scn_tdata = '0;
  logic s_axis_scn_tvalid = 1'b0;
  wire s_axis_scn_tready;
  logic [63:0] tb_tow = '0;
  logic tb_epoch = 1'b0;
  wire [31:0] jtx_data;
  wire jtx_valid;
  logic jtx_frame_start = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic s_axil_aresetn = 1'b0;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [71:0] scan_in = '0;
  wire [71:0] scan_out;

  csyn_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_scn_tdata(s_axis_scn_tdata),
    .s_axis_scn_tvalid(s_axis_scn_tvalid),
    .s_axis_scn_tready(s_axis_scn_tready),
    .tb_tow(tb_tow),
    .tb_epoch(tb_epoch),
    .jtx_data(jtx_data),
    .jtx_valid(jtx_valid),
    .jtx_frame_start(jtx_frame_start),
    .s_axil_aclk(s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // s_axil_aclk rises on every second clk rising edge
  always begin
    #0.5;
    clk = 1'b1;
    s_axil_aclk = ~s_axil_aclk;
    #0.5;
    clk = 1'b0;
  end

  int cycle = 0;
  int errors = 0;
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

  // outputs sampled at the falling edge; the reduction XOR of a vector is X when any bit is X or Z
  always @(negedge clk) begin
    if (checking) begin
      check("s_axis_scn_tready", ^s_axis_scn_tready);
      check("jtx_valid", ^jtx_valid);
      check("jtx_data", ^jtx_data);
      check("s_axil_awready", ^s_axil_awready);
      check("s_axil_wready", ^s_axil_wready);
      check("s_axil_arready", ^s_axil_arready);
      check("s_axil_bvalid", ^s_axil_bvalid);
      check("s_axil_rvalid", ^s_axil_rvalid);
      if (s_axil_bvalid === 1'b1)
        check("s_axil_bresp", ^s_axil_bresp);
      if (s_axil_rvalid === 1'b1) begin
        check("s_axil_rresp", ^s_axil_rresp);
        check("s_axil_rdata", ^s_axil_rdata);
      end
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #0.25;
  endtask

  task automatic wait_aclk_edge();
    @(posedge s_axil_aclk);
    #0.25;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do @(posedge s_axil_aclk); while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1));
    #0.25;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    do @(posedge s_axil_aclk); while (s_axil_bvalid !== 1'b1);
    #0.25;
    s_axil_bready = 1'b0;
    $display("write %04h: bresp %b at cycle %0d", address, s_axil_bresp, cycle);
  endtask

  task automatic register_read(input logic [15:0] address);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(posedge s_axil_aclk); while (s_axil_arready !== 1'b1);
    #0.25;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do @(posedge s_axil_aclk); while (s_axil_rvalid !== 1'b1);
    $display("read %04h: rdata %08h rresp %b at cycle %0d", address, s_axil_rdata, s_axil_rresp, cycle);
    #0.25;
    s_axil_rready = 1'b0;
  endtask

  // both resets at their minimum length, released together
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    checking = 1'b1;

    repeat (20) next_cycle();
    jtx_frame_start = 1'b1;
    next_cycle();
    jtx_frame_start = 1'b0;

    repeat (10) next_cycle();
    tb_tow = 64'h0002_3a5f_1c00_0000;
    tb_epoch = 1'b1;
    next_cycle();
    tb_epoch = 1'b0;

    repeat (100) next_cycle();
    wait_aclk_edge();
    register_write(16'h0020, 32'h0000_8000);
    register_read(16'h0008);
    register_read(16'h0090);
  end

  // verdict after a fixed run, so a hung handshake ends the run too
  initial begin
    repeat (RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    if (s_axil_rready || s_axil_bready || s_axil_arvalid || s_axil_awvalid) begin
      errors++;
      $display("FOUR-STATE FAIL cycle %0d: a register access did not complete", cycle);
    end
    if (errors == 0)
      $display("FOUR-STATE PASS %0d cycles after reset", RUN_CYCLES);
    else
      $display("FOUR-STATE FAIL %0d checks failed", errors);
    $finish;
  end

endmodule
