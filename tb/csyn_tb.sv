// Replay testbench of csyn_top, with stimulus and expected results written by tests/gen_cases.py
`timescale 1ns / 1ps

module csyn_tb;

  // control events
  localparam logic [7:0] EV_RST_N = 8'h01;
  localparam logic [7:0] EV_ARESETN = 8'h02;
  localparam logic [7:0] EV_EPOCH = 8'h03;
  localparam logic [7:0] EV_FRAME = 8'h04;
  localparam logic [7:0] EV_WINDOW_START = 8'h06;
  localparam logic [7:0] EV_WINDOW_END = 8'h07;
  localparam logic [7:0] EV_TREADY = 8'h09;
  localparam logic [7:0] EV_END = 8'h0f;

  // AXI4-Lite item channels
  localparam int CH_AW = 1;
  localparam int CH_W = 2;
  localparam int CH_AR = 3;
  localparam int CH_B = 4;
  localparam int CH_R = 5;

  localparam int JTX_DEPTH = 1 << 20;
  localparam int CTL_DEPTH = 8192;
  localparam int REC_DEPTH = 8192;
  localparam int AXI_DEPTH = 4096;
  localparam logic [31:0] NEVER = 32'hffffffff;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_scn_tdata = '0;
  logic s_axis_scn_tvalid = 1'b0;
  logic s_axis_scn_tready;
  logic [63:0] tb_tow = '0;
  logic tb_epoch = 1'b0;
  logic [31:0] jtx_data;
  logic jtx_valid;
  logic jtx_frame_start = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic s_axil_aresetn = 1'b0;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [71:0] scan_in = '0;
  logic [71:0] scan_out;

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

  // case files
  logic [35:0] jtx_expected [JTX_DEPTH];
  logic [103:0] ctl_events [CTL_DEPTH];
  logic [223:0] records [REC_DEPTH];
  logic [191:0] axi_items [AXI_DEPTH];

  string test_name;
  real period_ns;
  int errors;
  int report_limit;
  int checked_words;

  // cycle count from the start, and the time base as the dut must count it
  int unsigned cycle;
  logic rst_q;
  logic rst_r;
  longint unsigned time_base;
  logic time_base_valid;
  logic aresetn_seen;
  int unsigned end_cycle;
  int unsigned jtx_count;

  task automatic fail(input string message);
    errors++;
    if (errors <= report_limit)
      $display("BENCH FAIL cycle %0d T %0d: %s", cycle, time_base_valid ? longint'(time_base) : -64'sd1, message);
  endtask

  // clocks: s_axil_aclk rises on every second clk rising edge, starting with the first
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    #(1.0);
    wait (end_cycle != 0);
    #((end_cycle + 500) * period_ns);
    $display("BENCH FAIL watchdog: cycle %0d did not reach the end of the case at cycle %0d", cycle, end_cycle);
    $finish;
  end

  // control events
  int ctl_next;
  logic window_open;
  int unsigned window_valid_words;
  int unsigned window_cycles;
  int unsigned window_errors_at_start;
  int unsigned window_active_channels;
  logic window_all_compared;
  logic tready_expect_pending;
  logic tready_expect_value;

  task automatic drive_control();
    logic [7:0] kind;
    logic [63:0] value;
    tb_epoch = 1'b0;
    jtx_frame_start = 1'b0;
    tb_tow = {~cycle, cycle ^ 32'h5a5a_0000};
    tready_expect_pending = 1'b0;
    while (ctl_events[ctl_next] !== '1 && ctl_events[ctl_next][103:72] == cycle) begin
      kind = ctl_events[ctl_next][71:64];
      value = ctl_events[ctl_next][63:0];
      case (kind)
        EV_RST_N: rst_n = value[0];
        EV_ARESETN: begin
          if (cycle % 2 != 0)
            fail("case file: s_axil_aresetn changes off an s_axil_aclk edge");
          s_axil_aresetn = value[0];
        end
        EV_EPOCH: begin
          tb_epoch = 1'b1;
          tb_tow = value;
        end
        EV_FRAME: jtx_frame_start = 1'b1;
        EV_WINDOW_START: begin
          window_open = 1'b1;
          window_valid_words = 0;
          window_cycles = 0;
          window_errors_at_start = errors;
          window_active_channels = value[31:0];
          window_all_compared = 1'b1;
          $display("FIGURE window_start_ns %0d", longint'($realtime));
        end
        EV_WINDOW_END: begin
          window_open = 1'b0;
          $display("FIGURE window_end_ns %0d", longint'($realtime));
          $display("FIGURE cycles %0d", window_cycles);
          $display("FIGURE output_words_per_cycle %0.3f",
                   window_cycles == 0 ? 0.0 : real'(window_valid_words) / real'(window_cycles));
          if (window_all_compared && errors == window_errors_at_start)
            $display("FIGURE active_channels %0d", window_active_channels);
          else
            $display("FIGURE active_channels 0");
        end
        EV_TREADY: begin
          tready_expect_pending = 1'b1;
          tready_expect_value = value[0];
        end
        EV_END: ;
        default: fail($sformatf("case file: unknown control event %0h", kind));
      endcase
      ctl_next++;
    end
    if (ctl_events[ctl_next] !== '1 && ctl_events[ctl_next][103:72] < cycle)
      fail("case file: control events out of order");
  endtask

  // scenario stream
  int rec_next;
  logic rec_active;

  // each record: offer cycle, first and last cycle in which it may be accepted, tdata
  task automatic drive_records();
    if (!rec_active && records[rec_next] !== '1 && records[rec_next][223:192] <= cycle)
      rec_active = 1'b1;
    s_axis_scn_tvalid = rec_active;
    s_axis_scn_tdata = rec_active ? records[rec_next][127:0] : '0;
  endtask

  task automatic sample_records();
    logic [223:0] entry;
    if (!rst_q && s_axis_scn_tready !== 1'b0)
      fail("s_axis_scn_tready is not low while rst_q is low");
    if (tready_expect_pending && s_axis_scn_tready !== tready_expect_value)
      fail($sformatf("s_axis_scn_tready is %b, expected %b", s_axis_scn_tready, tready_expect_value));
    if (!rec_active)
      return;
    entry = records[rec_next];
    if (s_axis_scn_tready === 1'b1) begin
      if (cycle < entry[191:160] || cycle > entry[159:128])
        fail($sformatf("record %0d accepted in cycle %0d, expected in cycles %0d to %0d",
                       rec_next, cycle, entry[191:160], entry[159:128]));
      rec_active = 1'b0;
      rec_next++;
    end else if (cycle >= entry[159:128]) begin
      fail($sformatf("record %0d not accepted by cycle %0d", rec_next, entry[159:128]));
      rec_active = 1'b0;
      rec_next++;
    end
  endtask

  // AXI4-Lite master: one queue per channel, each item with its expected timing
  int queue [6][AXI_DEPTH];
  int queue_size [6];
  int head [6];
  logic active [6];
  logic bvalid_before;
  logic rvalid_before;
  logic bvalid_half;
  logic rvalid_half;
  logic [1:0] bresp_half;
  logic [1:0] rresp_half;
  logic [31:0] rdata_half;

  function automatic logic [31:0] item_field(int index, int field);
    return axi_items[index][191 - 32 * field -: 32];
  endfunction

  function automatic int item_channel(int index);
    return int'(axi_items[index][191:188]);
  endfunction

  // fields: 0 {channel, strobe, response, address}, 1 issue, 2 withdraw, 3 expected, 4 data, 5 mask
  function automatic logic [3:0] item_strobe(int index);
    return axi_items[index][187:184];
  endfunction

  function automatic logic [1:0] item_response(int index);
    return axi_items[index][181:180];
  endfunction

  function automatic logic [15:0] item_address(int index);
    return axi_items[index][175:160];
  endfunction

  function automatic int current(int channel);
    if (head[channel] >= queue_size[channel])
      return -1;
    return queue[channel][head[channel]];
  endfunction

  function automatic longint response_cycle(int index);
    if (item_field(index, 3) == NEVER)
      return -1;
    return longint'(item_field(index, 3));
  endfunction

  task automatic retire(int channel);
    active[channel] = 1'b0;
    head[channel]++;
  endtask

  task automatic drive_axi();
    int index;
    if (cycle % 2 != 0)
      return;
    for (int channel = CH_AW; channel <= CH_R; channel++) begin
      index = current(channel);
      if (index < 0)
        continue;
      if (item_field(index, 2) != NEVER && cycle >= item_field(index, 2)) begin
        if (channel <= CH_AR && item_field(index, 3) != NEVER)
          fail($sformatf("AXI item %0d (channel %0d) withdrawn at cycle %0d without its transfer expected at cycle %0d",
                         index, channel, cycle, item_field(index, 3)));
        retire(channel);
        index = current(channel);
        if (index < 0)
          continue;
      end
      if (!active[channel] && item_field(index, 1) <= cycle)
        active[channel] = 1'b1;
    end
    index = current(CH_AW);
    s_axil_awvalid = index >= 0 && active[CH_AW];
    s_axil_awaddr = s_axil_awvalid ? item_address(index) : '0;
    index = current(CH_W);
    s_axil_wvalid = index >= 0 && active[CH_W];
    s_axil_wdata = s_axil_wvalid ? item_field(index, 4) : '0;
    s_axil_wstrb = s_axil_wvalid ? item_strobe(index) : '0;
    index = current(CH_AR);
    s_axil_arvalid = index >= 0 && active[CH_AR];
    s_axil_araddr = s_axil_arvalid ? item_address(index) : '0;
    index = current(CH_B);
    s_axil_bready = index >= 0 && active[CH_B];
    index = current(CH_R);
    s_axil_rready = index >= 0 && active[CH_R];
  endtask

  task automatic check_request_transfer(int channel, string name);
    int index;
    longint at;
    index = current(channel);
    at = cycle + 1;
    if (index < 0) begin
      fail($sformatf("%s transfer at cycle %0d with no request", name, at));
      return;
    end
    if (at != item_field(index, 3))
      fail($sformatf("%s item %0d (address %04h) transferred at cycle %0d, expected at cycle %0d",
                     name, index, item_address(index), at, item_field(index, 3)));
    retire(channel);
  endtask

  task automatic check_late_request(int channel, string name);
    int index;
    longint latest;
    index = current(channel);
    if (index < 0 || !active[channel] || item_field(index, 3) == NEVER)
      return;
    latest = item_field(index, 3);
    if (cycle + 1 > latest) begin
      fail($sformatf("%s item %0d (address %04h) not transferred by cycle %0d", name, index, item_address(index), latest));
      retire(channel);
    end
  endtask

  task automatic check_response_rise(int channel, string name);
    int index;
    longint expected;
    index = current(channel);
    if (index < 0) begin
      fail($sformatf("%s rises with no response expected", name));
      return;
    end
    expected = response_cycle(index);
    if (expected != cycle)
      fail($sformatf("%s item %0d rises at cycle %0d, expected at cycle %0d", name, index, cycle, expected));
  endtask

  task automatic missed_rise(int channel, string name, logic high);
    int index;
    index = current(channel);
    if (index >= 0 && !high && response_cycle(index) == cycle)
      fail($sformatf("%s item %0d does not rise at cycle %0d", name, index, cycle));
  endtask

  task automatic sample_axi();
    int index;
    logic reset_axi;
    logic edge_next;
    reset_axi = !aresetn_seen;
    edge_next = cycle % 2 != 0;

    if (s_axil_awready !== s_axil_wready)
      fail($sformatf("awready %b and wready %b differ", s_axil_awready, s_axil_wready));
    if (!rst_r && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
      fail("an AXI4-Lite ready is not low while rst_r is low");
    if (reset_axi && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
                      s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      fail("an AXI4-Lite ready or valid is not low during s_axil_aresetn");
    // a master in reset drops its valids before the slave sees s_axil_aresetn low
    if (s_axil_aresetn && s_axil_awready === 1'b1 && !(s_axil_awvalid && s_axil_wvalid))
      fail("awready and wready high without both awvalid and wvalid");
    if (s_axil_aresetn && s_axil_arready === 1'b1 && !s_axil_arvalid)
      fail("arready high without arvalid");
    if (s_axil_arready === 1'b1 && s_axil_awready === 1'b1)
      fail("arready and awready high together");

    // responses change only at s_axil_aclk edges
    if (!edge_next) begin
      if (s_axil_bvalid === 1'b1 && !bvalid_before)
        check_response_rise(CH_B, "bvalid");
      if (s_axil_rvalid === 1'b1 && !rvalid_before)
        check_response_rise(CH_R, "rvalid");
      missed_rise(CH_B, "bvalid", s_axil_bvalid === 1'b1);
      missed_rise(CH_R, "rvalid", s_axil_rvalid === 1'b1);
      bvalid_half = s_axil_bvalid;
      rvalid_half = s_axil_rvalid;
      bresp_half = s_axil_bresp;
      rresp_half = s_axil_rresp;
      rdata_half = s_axil_rdata;
    end else begin
      if (s_axil_bvalid !== bvalid_half || (s_axil_bvalid && s_axil_bresp !== bresp_half))
        fail("bvalid or bresp changes between s_axil_aclk edges");
      if (s_axil_rvalid !== rvalid_half ||
          (s_axil_rvalid && (s_axil_rresp !== rresp_half || s_axil_rdata !== rdata_half)))
        fail("rvalid, rresp or rdata changes between s_axil_aclk edges");
      bvalid_before = s_axil_bvalid === 1'b1;
      rvalid_before = s_axil_rvalid === 1'b1;
    end

    if (!edge_next)
      return;

    // transfers at the s_axil_aclk edge that ends this cycle
    if (s_axil_aresetn) begin
      if (s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
        check_request_transfer(CH_AW, "AW");
        check_request_transfer(CH_W, "W");
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        check_request_transfer(CH_AR, "AR");
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        index = current(CH_B);
        if (index >= 0) begin
          if (s_axil_bresp !== item_response(index))
            fail($sformatf("B item %0d: bresp %b, expected %b", index, s_axil_bresp, item_response(index)));
          retire(CH_B);
        end
        bvalid_before = 1'b0;
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        index = current(CH_R);
        if (index >= 0) begin
          if (s_axil_rresp !== item_response(index))
            fail($sformatf("R item %0d: rresp %b, expected %b", index, s_axil_rresp, item_response(index)));
          if (((s_axil_rdata ^ item_field(index, 4)) & item_field(index, 5)) != 0)
            fail($sformatf("R item %0d (read of %04h): rdata %08h, expected %08h under mask %08h", index,
                           item_address(item_address(index)), s_axil_rdata, item_field(index, 4), item_field(index, 5)));
          retire(CH_R);
        end
        rvalid_before = 1'b0;
      end
    end
    check_late_request(CH_AW, "AW");
    check_late_request(CH_W, "W");
    check_late_request(CH_AR, "AR");
    for (int channel = CH_B; channel <= CH_R; channel++) begin
      index = current(channel);
      if (index >= 0 && active[channel] && response_cycle(index) >= 0 && cycle + 1 > response_cycle(index) + 64 &&
          item_field(index, 2) == NEVER)
        begin
          fail($sformatf("AXI response item %0d (channel %0d) not completed 64 cycles after its expected rise at %0d",
                         index, channel, response_cycle(index)));
          retire(channel);
        end
    end
  endtask

  // transport bus
  task automatic sample_jtx();
    logic [35:0] expected;
    logic expected_valid;
    expected = jtx_expected[cycle];
    if (window_open)
      window_cycles++;
    if (expected[35:32] === 4'hf) begin
      if (window_open)
        window_all_compared = 1'b0;
      return;
    end
    if (window_open && jtx_valid === 1'b1)
      window_valid_words++;
    if (expected[33]) begin
      if (window_open)
        window_all_compared = 1'b0;
      return;
    end
    expected_valid = expected[32];
    checked_words++;
    if (jtx_valid !== expected_valid)
      fail($sformatf("jtx_valid %b, expected %b", jtx_valid, expected_valid));
    else if (jtx_data !== (expected_valid ? expected[31:0] : 32'h0))
      fail($sformatf("jtx_data %08h, expected %08h", jtx_data, expected_valid ? expected[31:0] : 32'h0));
    if (jtx_valid === 1'b1)
      jtx_count++;
  endtask

  task automatic load_case();
    string prefix;
    int index;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    prefix = {"tests/cases/", test_name};
    foreach (jtx_expected[i]) jtx_expected[i] = '1;
    foreach (ctl_events[i]) ctl_events[i] = '1;
    foreach (records[i]) records[i] = '1;
    foreach (axi_items[i]) axi_items[i] = '1;
    $readmemh({prefix, "_jtx.hex"}, jtx_expected);
    $readmemh({prefix, "_ctl.hex"}, ctl_events);
    $readmemh({prefix, "_rec.hex"}, records);
    $readmemh({prefix, "_axi.hex"}, axi_items);
    index = 0;
    while (ctl_events[index] !== '1) begin
      if (ctl_events[index][71:64] == EV_END)
        end_cycle = ctl_events[index][103:72];
      index++;
    end
    if (end_cycle == 0) begin
      $display("BENCH FAIL case %s has no end event", test_name);
      $finish;
    end
    for (int i = 0; i < AXI_DEPTH && axi_items[i] !== '1; i++) begin
      int channel;
      channel = item_channel(i);
      queue[channel][queue_size[channel]] = i;
      queue_size[channel]++;
    end
    $display("case %s: %0d cycles, %0d AW, %0d AR items", test_name, end_cycle, queue_size[CH_AW],
             queue_size[CH_AR]);
  endtask

  task automatic finish_case();
    // everything in the case files must have been used
    if (records[rec_next] !== '1 || rec_active)
      fail($sformatf("record %0d of the case was never offered or accepted", rec_next));
    for (int channel = CH_AW; channel <= CH_R; channel++)
      if (current(channel) >= 0)
        fail($sformatf("AXI item %0d (channel %0d) still open at the end", current(channel), channel));
    $display("case %s: %0d transport words compared, %0d valid", test_name, checked_words, jtx_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", errors);
    $finish;
  endtask

  // main loop: inputs change a quarter period after each clk rising edge, outputs are sampled at the falling edge
  initial begin
    errors = 0;
    report_limit = 40;
    void'($value$plusargs("report=%d", report_limit));
    checked_words = 0;
    jtx_count = 0;
    cycle = 0;
    end_cycle = 0;
    rst_q = 1'b0;
    rst_r = 1'b0;
    time_base = 0;
    time_base_valid = 1'b0;
    aresetn_seen = 1'b0;
    ctl_next = 0;
    rec_next = 0;
    rec_active = 1'b0;
    window_open = 1'b0;
    bvalid_before = 1'b0;
    rvalid_before = 1'b0;
    bvalid_half = 1'b0;
    rvalid_half = 1'b0;
    for (int channel = 0; channel < 6; channel++) begin
      head[channel] = 0;
      queue_size[channel] = 0;
      active[channel] = 1'b0;
    end
    load_case();

    forever begin
      @(posedge clk);
      #(period_ns / 4.0);

      // registered reset and the time base as the dut sees them in this cycle
      if (rst_n) begin
        time_base = rst_q ? time_base + 1 : 0;
        time_base_valid = 1'b1;
      end else begin
        time_base_valid = 1'b0;
      end
      if (cycle % 2 == 0) begin
        rst_r = rst_q;
        aresetn_seen = s_axil_aresetn;
      end
      rst_q = rst_n;

      if (cycle == end_cycle)
        finish_case();
      drive_control();
      drive_records();
      drive_axi();

      @(negedge clk);
      sample_jtx();
      sample_records();
      sample_axi();
      cycle++;
    end

  end

endmodule
