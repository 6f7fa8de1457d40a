// Stand-in for csyn_top_transport whose jtx_valid register has lost its reset; the four-state run must fail on it
module csyn_top_transport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic [31:0] samples,
  output logic [31:0] jtx_data,
  output logic        jtx_valid
);

  logic running;

  assign running = jtx_valid | frame_start;

  always_ff @(posedge clk) begin
    jtx_valid <= running;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      jtx_data <= '0;
    else
      jtx_data <= running ? samples : 32'd0;
  end

endmodule
