// Window end testbench on the whole block
`timescale 1ns/1ps
module window_end_tb;

  // register map
  localparam logic [11:0] REG_CMD          = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_STATUS_CLR   = 12'h00C;
  localparam logic [11:0] REG_WINDOW_CFG   = 12'h010;
  localparam logic [11:0] REG_DRIFT_CFG    = 12'h014;
  localparam logic [11:0] REG_PS_REGION    = 12'h018;
  localparam logic [11:0] REG_WINDOW_COUNT = 12'h020;
  localparam logic [11:0] REG_PS_WINDOW    = 12'h800;

  localparam logic [31:0] CMD_COMMIT = 32'h1;
  localparam logic [31:0] CMD_START  = 32'h2;
  localparam logic [31:0] CMD_END    = 32'h4;

  localparam int ST_CORE_READY    = 0;
  localparam int ST_CLK_LO_ACTIVE = 1;
  localparam int ST_WINDOW_ACTIVE = 2;
  localparam int ST_WINDOW_DONE   = 8;
  localparam int ST_OVERRUN       = 10;
  localparam int ST_RE_ORDER      = 11;
  localparam int ST_CLK_ABORT     = 12;

  localparam logic [31:0] STICKY_MASK = 32'h0000_FF00;

  // clocks
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic aclk = 1'b0;
  logic clk_sleep = 1'b0;
  bit   hi_running = 1'b0;
  bit   lo_running = 1'b0;
  bit   aclk_running = 1'b0;
  bit   sleep_running = 1'b0;

  initial begin
    forever begin
      wait (hi_running);
      #0.407 clk_hi = 1'b1;
      #0.407 clk_hi = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      wait (lo_running);
      #0.814 clk_lo = 1'b1;
      #0.814 clk_lo = 1'b0;
    end
  end

  initial begin
    #0.55;
    forever begin
      wait (aclk_running);
      #0.814 aclk = 1'b1;
      #0.814 aclk = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (sleep_running);
      #15258.789 clk_sleep = 1'b1;
      #15258.789 clk_sleep = 1'b0;
    end
  end

  // block
  logic        clk_sel = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        aresetn = 1'b1;
  logic        rst_sleep_n = 1'b1;
  logic [31:0] re_data = '0;
  logic        re_valid = 1'b0;
  logic [11:0] re_index = '0;
  logic        re_sos = 1'b0;
  logic [63:0] rpt_data;
  logic        rpt_valid;
  logic [15:0] scan_out;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

  ibiza_prs dut (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .clk_sel       (clk_sel),
    .aclk          (aclk),
    .clk_sleep     (clk_sleep),
    .scan_clk      (1'b0),
    .rst_core_n    (rst_core_n),
    .aresetn       (aresetn),
    .rst_sleep_n   (rst_sleep_n),
    .re_data       (re_data),
    .re_valid      (re_valid),
    .re_index      (re_index),
    .re_sos        (re_sos),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (1'b1),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // The bench follows the rate that it has selected, between windows only. Reports are taken at the falling
  // edge before the rising edge that accepts them.
  bit          half = 1'b0;
  logic        core_clk;
  longint      core_cycle = 0;
  logic [63:0] reports [$];

  assign core_clk = half ? clk_lo : clk_hi;

  function automatic int symbol_cycles();
    return half ? 21920 : 43840;
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    if (rpt_valid === 1'b1) begin
      reports.push_back(rpt_data);
    end
  end

  int errors = 0;
  int cases_passed = 0;
  int cases_failed = 0;

  task automatic fail(string message);
    errors++;
    $display("%0d ns  window_end_tb: ERROR %s", longint'($realtime), message);
  endtask

  task automatic note(string message);
    $display("%0d ns  window_end_tb: %s", longint'($realtime), message);
  endtask

  // AXI4-Lite transfers, driven at the falling edge of aclk and sampled just after it
  task automatic bus_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int guard;
    address_done = 1'b0;
    data_done    = 1'b0;
    guard        = 0;
    @(negedge aclk);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    while (!(address_done && data_done)) begin
      #0.01;
      address_now = s_axi_awvalid && s_axi_awready;
      data_now    = s_axi_wvalid && s_axi_wready;
      @(negedge aclk);
      if (address_now) begin
        address_done  = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      guard++;
      if (guard > 400) begin
        $fatal(1, "window_end_tb: write to 0x%03h not accepted", address);
      end
    end
    guard = 0;
    forever begin
      #0.01;
      if (s_axi_bvalid) begin
        response = s_axi_bresp;
        break;
      end
      @(negedge aclk);
      guard++;
      if (guard > 400) begin
        $fatal(1, "window_end_tb: write to 0x%03h not answered", address);
      end
    end
    @(negedge aclk);
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int guard;
    guard = 0;
    @(negedge aclk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    forever begin
      #0.01;
      if (s_axi_arready) begin
        break;
      end
      @(negedge aclk);
      guard++;
      if (guard > 400) begin
        $fatal(1, "window_end_tb: read of 0x%03h not accepted", address);
      end
    end
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    guard = 0;
    forever begin
      #0.01;
      if (s_axi_rvalid) begin
        data     = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      @(negedge aclk);
      guard++;
      if (guard > 400) begin
        $fatal(1, "window_end_tb: read of 0x%03h not answered", address);
      end
    end
    @(negedge aclk);
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    bus_write(address, data, response);
    if (response != 2'b00) begin
      fail($sformatf("write of %08h to 0x%03h answered %b", data, address, response));
    end
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bus_read(address, data, response);
    if (response != 2'b00) begin
      fail($sformatf("read of 0x%03h answered %b", address, response));
    end
  endtask

  // poll a STATUS bit, which lags the core by up to 16 aclk cycles
  task automatic wait_status(int bit_index, bit value, longint core_cycles, string what);
    logic [31:0] status;
    longint limit;
    limit = core_cycle + core_cycles;
    forever begin
      read_reg(REG_STATUS, status);
      if (status[bit_index] == value) begin
        return;
      end
      if (core_cycle > limit) begin
        fail($sformatf("%s: STATUS bit %0d still %b after %0d cycles (STATUS %08h)", what, bit_index,
                       status[bit_index], core_cycles, status));
        return;
      end
      repeat (20) @(negedge aclk);
    end
  endtask

  // RE port, driven at the falling edge of clk_core
  function automatic logic [31:0] re_value(int index, int salt);
    logic [31:0] mixed;
    mixed = 32'(index) * 32'h9E37_79B1 ^ 32'(salt) * 32'h85EB_CA77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed & 32'h0FFF_0FFF;
  endfunction

  task automatic send_re(bit sos, int index, int salt);
    @(negedge core_clk);
    re_valid = 1'b1;
    re_sos   = sos;
    re_index = 12'(index);
    re_data  = re_value(index, salt);
  endtask

  task automatic idle_re(longint cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      re_valid = 1'b0;
      re_sos   = 1'b0;
      re_index = '0;
      re_data  = '0;
    end
  endtask

  // window setup: TRPs from a mask, comb 2 and comb 4 on one band, every other TRP off
  task automatic start_window(logic [7:0] trps, int symbol_count);
    for (int t = 0; t < 8; t++) begin
      logic [11:0] base;
      base = 12'(12'h100 + 16 * t);
      write_reg(base, trps[t] ? {18'd0, 2'(t % 2), 4'd0, 4'(t % 2), 1'b0, 2'(t % 2), 1'b1} : 32'd0);
      write_reg(base + 12'h4, 32'(100 + 100 * t));
      write_reg(base + 12'h8, {7'd0, 9'd100, 4'd0, 12'd100});
      write_reg(base + 12'hC, 32'd0);
    end
    write_reg(REG_WINDOW_CFG, 32'(symbol_count));
    write_reg(REG_DRIFT_CFG, 32'd0);
    write_reg(REG_STATUS_CLR, STICKY_MASK);
    write_reg(REG_CMD, CMD_COMMIT | CMD_START);
  endtask

  task automatic end_command();
    write_reg(REG_CMD, CMD_END);
  endtask

  // symbol of the window: re_sos on index first, then every step-th index up to last
  longint sos_cycle = 0;

  task automatic send_symbol(int first, int last, int step, int salt);
    send_re(1'b1, first, salt);
    sos_cycle = core_cycle;
    for (int k = first + step; k <= last; k += step) begin
      send_re(1'b0, k, salt);
    end
  endtask

  // stream after the end
  // Tail A is an ending re_sos at 1500 and then indices from 200 up that would fail the order check. Tail B is
  // an ending re_sos on index 0 alone, then after gap idle cycles another re_sos that starts a symbol of 300 REs.
  task automatic send_tail_a();
    send_re(1'b1, 1500, 2);
    send_low_indices();
  endtask

  task automatic send_low_indices();
    for (int k = 200; k < 300; k += 2) begin
      send_re(1'b0, k, 2);
    end
    idle_re(1);
  endtask

  task automatic send_tail_b(int gap);
    send_re(1'b1, 0, 3);
    idle_re(gap);
    send_re(1'b1, 100, 3);
    for (int k = 101; k < 400; k++) begin
      send_re(1'b0, k, 3);
    end
    idle_re(1);
  endtask

  // result of a window: reports, sticky status and the profile-store words of TRPs 0 and 1
  typedef struct {
    logic [63:0]  reports [$];
    logic [31:0]  status;
    logic [127:0] words [32];
  } result_t;

  int windows_done = 0;

  task automatic finish_window(string name, output result_t result);
    logic [31:0] value;
    wait_status(ST_WINDOW_DONE, 1'b1, 200000, name);
    repeat (64) @(negedge core_clk);
    read_reg(REG_STATUS, result.status);
    result.reports = reports;
    reports.delete();
    write_reg(REG_PS_REGION, 32'(windows_done % 2));
    for (int word = 0; word < 32; word++) begin
      for (int part = 0; part < 4; part++) begin
        read_reg(REG_PS_WINDOW + 12'(16 * word + 4 * part), value);
        result.words[word][32 * part +: 32] = value;
      end
      // the window number in bits 127:125 differs between windows
      result.words[word][127:125] = '0;
    end
    windows_done++;
    read_reg(REG_WINDOW_COUNT, value);
    if (value[15:0] != 16'(windows_done)) begin
      fail($sformatf("%s: WINDOW_COUNT %0d, expected %0d", name, value[15:0], windows_done));
    end
  endtask

  function automatic string report_text(logic [63:0] word);
    return $sformatf("%016h (TRP %0d, E %0d, first %0d, peak %0d, profiles %0d, P_max %08h)", word, word[63:61],
                     word[59:56], word[55:48], word[47:40], word[39:32], word[31:0]);
  endfunction

  // compare a window with its reference run and judge the case
  task automatic judge(string name, result_t result, result_t reference, bit order_expected = 1'b0);
    int errors_before;
    errors_before = errors;
    note($sformatf("%s: STATUS %08h, %0d reports", name, result.status, result.reports.size()));
    foreach (result.reports[i]) begin
      note($sformatf("%s: report %s", name, report_text(result.reports[i])));
    end
    if (result.status[ST_RE_ORDER] != order_expected) begin
      fail($sformatf("%s: STATUS.RE_ORDER %b, expected %b", name, result.status[ST_RE_ORDER], order_expected));
    end
    if (result.status[ST_OVERRUN] || result.status[ST_CLK_ABORT]) begin
      fail($sformatf("%s: STATUS %08h has OVERRUN or CLK_ABORT set", name, result.status));
    end
    if (result.reports.size() != reference.reports.size()) begin
      fail($sformatf("%s: %0d reports, expected %0d", name, result.reports.size(), reference.reports.size()));
    end else begin
      foreach (result.reports[i]) begin
        if (result.reports[i] !== reference.reports[i]) begin
          fail($sformatf("%s: report %0d is %s, expected %s", name, i, report_text(result.reports[i]),
                         report_text(reference.reports[i])));
        end
      end
    end
    for (int word = 0; word < 32; word++) begin
      if (result.words[word] !== reference.words[word]) begin
        fail($sformatf("%s: profile-store word %0d is %032h, expected %032h", name, word, result.words[word],
                       reference.words[word]));
        break;
      end
    end
    if (errors == errors_before) begin
      cases_passed++;
      note($sformatf("%s: pass", name));
    end else begin
      cases_failed++;
      note($sformatf("%s: failed", name));
    end
  endtask

  // a reference window must give one report with one profile for each TRP
  task automatic check_reference(string name, result_t result, int trps);
    int errors_before;
    errors_before = errors;
    note($sformatf("%s: STATUS %08h, %0d reports", name, result.status, result.reports.size()));
    if (result.reports.size() != trps) begin
      fail($sformatf("%s: %0d reports, expected %0d", name, result.reports.size(), trps));
    end
    foreach (result.reports[i]) begin
      note($sformatf("%s: report %s", name, report_text(result.reports[i])));
      if (result.reports[i][63:61] != 3'(i) || result.reports[i][39:32] != 8'd1 || result.reports[i][31:0] == 0) begin
        fail($sformatf("%s: report %0d is not one profile of TRP %0d with power", name, i, i));
      end
    end
    if ((result.status & 32'h0000_5E00) != 0) begin
      fail($sformatf("%s: error bits in STATUS %08h", name, result.status));
    end
    if (errors == errors_before) begin
      cases_passed++;
      note($sformatf("%s: pass", name));
    end else begin
      cases_failed++;
      note($sformatf("%s: failed", name));
    end
  endtask

  task automatic switch_rate(bit to_half);
    clk_sel = to_half;
    wait_status(ST_CLK_LO_ACTIVE, to_half, 2000, "rate switch");
    wait_status(ST_CORE_READY, 1'b1, 2000, "core ready after the rate switch");
    half = to_half;
  endtask

  // stop a run that hangs
  initial begin
    #5ms;
    $display("window_end_tb: 0 passed, 1 failed");
    $fatal(1, "window_end_tb timed out");
  end

  result_t reference_a;
  result_t reference_b;
  result_t result;

  initial begin
    // power-up: clk_sleep flushes the sleep reset, then the other clocks run in reset
    #1;
    rst_sleep_n   = 1'b0;
    sleep_running = 1'b1;
    repeat (2) @(posedge clk_sleep);
    rst_core_n   = 1'b0;
    aresetn      = 1'b0;
    hi_running   = 1'b1;
    lo_running   = 1'b1;
    aclk_running = 1'b1;
    repeat (12) @(posedge clk_lo);
    aresetn     = 1'b1;
    rst_sleep_n = 1'b1;
    #0.37;
    rst_core_n = 1'b1;
    wait_status(ST_CORE_READY, 1'b1, 2000, "core ready");

    // input A: one TRP, ending re_sos at 1500, then lower indices in the next cycles
    note("A, reference: S = 1, ending re_sos alone");
    start_window(8'b0000_0001, 1);
    send_symbol(100, 1298, 2, 1);
    send_re(1'b1, 1500, 2);
    idle_re(1);
    finish_window("A reference", reference_a);
    check_reference("A reference", reference_a, 1);

    note("A: S = 1, REs right after the ending re_sos");
    start_window(8'b0000_0001, 1);
    send_symbol(100, 1298, 2, 1);
    send_tail_a();
    finish_window("A", result);
    judge("A", result, reference_a);

    note("A after END: the same REs once END is answered");
    start_window(8'b0000_0001, 0);
    send_symbol(100, 1298, 2, 1);
    idle_re(1);
    end_command();
    send_tail_a();
    finish_window("A after END", result);
    judge("A after END", result, reference_a);

    note("A after the one-symbol time: the same REs once the window has ended");
    start_window(8'b0000_0001, 1);
    send_symbol(100, 1298, 2, 1);
    idle_re(sos_cycle + symbol_cycles() + 20 - core_cycle);
    send_tail_a();
    finish_window("A after the symbol time", result);
    judge("A after the symbol time", result, reference_a);

    // An RE one symbol time after the S-th re_sos is past the end, and one a cycle earlier is still taken.
    for (int offset = 0; offset >= -1; offset--) begin
      string name;
      name = $sformatf("A, lower indices from the symbol time %s", offset == 0 ? "on" : "-1 on");
      note($sformatf("%s: REs 200, 202, ... from %0d cycles after the S-th re_sos, no re_sos", name,
                     symbol_cycles() + offset));
      start_window(8'b0000_0001, 1);
      send_symbol(100, 1298, 2, 1);
      idle_re(sos_cycle + symbol_cycles() + offset - core_cycle - 1);
      send_low_indices();
      finish_window(name, result);
      judge(name, result, reference_a, offset < 0);
    end

    // input B: TRPs 0 and 1, ending re_sos on index 0, the next re_sos 0, 1 or 2 idle cycles later
    note("B, reference: S = 1, ending re_sos alone");
    start_window(8'b0000_0011, 1);
    send_symbol(100, 1299, 1, 1);
    send_re(1'b1, 0, 3);
    idle_re(1);
    finish_window("B reference", reference_b);
    check_reference("B reference", reference_b, 2);

    for (int gap = 0; gap <= 2; gap++) begin
      string name;
      name = $sformatf("B, gap %0d", gap);
      note($sformatf("%s: next re_sos %0d idle cycles after the ending one", name, gap));
      start_window(8'b0000_0011, 1);
      send_symbol(100, 1299, 1, 1);
      send_tail_b(gap);
      finish_window(name, result);
      judge(name, result, reference_b);
    end

    note("B after END: ending re_sos and the next one without a gap once END is answered");
    start_window(8'b0000_0011, 0);
    send_symbol(100, 1299, 1, 1);
    idle_re(1);
    end_command();
    send_tail_b(0);
    finish_window("B after END", result);
    judge("B after END", result, reference_b);

    // The one-symbol time ends the window close to the ending re_sos, which is moved across it.
    for (int offset = -2; offset <= 2; offset++) begin
      string name;
      name = $sformatf("B at the symbol time %s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
      note($sformatf("%s: ending re_sos %0d cycles after the S-th, the next one in the following cycle", name,
                     symbol_cycles() + offset));
      start_window(8'b0000_0011, 1);
      send_symbol(100, 1299, 1, 1);
      idle_re(sos_cycle + symbol_cycles() + offset - core_cycle - 1);
      send_tail_b(0);
      finish_window(name, result);
      judge(name, result, reference_b);
    end

    // clk_sel change during the window
    begin
      logic [31:0] status;
      logic [31:0] value;
      int errors_before;
      errors_before = errors;
      note("abort: clk_sel changes while the last symbol is processed");
      start_window(8'b0000_0011, 1);
      send_symbol(100, 1299, 1, 1);
      send_tail_b(0);
      repeat (3000) @(negedge core_clk);
      switch_rate(1'b1);
      wait_status(ST_CLK_ABORT, 1'b1, 2000, "abort");
      repeat (10000) @(negedge core_clk);
      read_reg(REG_STATUS, status);
      note($sformatf("abort: STATUS %08h, %0d reports", status, reports.size()));
      if (status[ST_WINDOW_ACTIVE] || status[ST_WINDOW_DONE] || !status[ST_CLK_LO_ACTIVE]) begin
        fail($sformatf("abort: STATUS %08h, expected CLK_LO_ACTIVE and neither WINDOW_ACTIVE nor WINDOW_DONE",
                       status));
      end
      if (reports.size() != 0) begin
        fail($sformatf("abort: %0d reports from an aborted window", reports.size()));
      end
      read_reg(REG_WINDOW_COUNT, value);
      if (value[15:0] != 16'(windows_done)) begin
        fail($sformatf("abort: WINDOW_COUNT %0d, expected %0d", value[15:0], windows_done));
      end
      reports.delete();
      switch_rate(1'b0);
      if (errors == errors_before) begin
        cases_passed++;
        note("abort: pass");
      end else begin
        cases_failed++;
        note("abort: failed");
      end
    end

    note("B, gap 0 after the abort");
    start_window(8'b0000_0011, 1);
    send_symbol(100, 1299, 1, 1);
    send_tail_b(0);
    finish_window("B, gap 0 after the abort", result);
    judge("B, gap 0 after the abort", result, reference_b);

    // the same ends at half rate
    switch_rate(1'b1);
    note("A at half rate, reference");
    start_window(8'b0000_0001, 1);
    send_symbol(100, 1298, 2, 1);
    send_re(1'b1, 1500, 2);
    idle_re(1);
    finish_window("A at half rate, reference", reference_a);
    check_reference("A at half rate, reference", reference_a, 1);

    note("A at half rate: REs right after the ending re_sos");
    start_window(8'b0000_0001, 1);
    send_symbol(100, 1298, 2, 1);
    send_tail_a();
    finish_window("A at half rate", result);
    judge("A at half rate", result, reference_a);

    note("A at half rate, lower indices from the symbol time on");
    start_window(8'b0000_0001, 1);
    send_symbol(100, 1298, 2, 1);
    idle_re(sos_cycle + symbol_cycles() - core_cycle - 1);
    send_low_indices();
    finish_window("A at half rate, lower indices from the symbol time on", result);
    judge("A at half rate, lower indices from the symbol time on", result, reference_a);

    note("B at half rate, reference");
    start_window(8'b0000_0011, 1);
    send_symbol(100, 1299, 1, 1);
    send_re(1'b1, 0, 3);
    idle_re(1);
    finish_window("B at half rate, reference", reference_b);
    check_reference("B at half rate, reference", reference_b, 2);

    for (int gap = 0; gap <= 1; gap++) begin
      string name;
      name = $sformatf("B at half rate, gap %0d", gap);
      note($sformatf("%s: next re_sos %0d idle cycles after the ending one", name, gap));
      start_window(8'b0000_0011, 1);
      send_symbol(100, 1299, 1, 1);
      send_tail_b(gap);
      finish_window(name, result);
      judge(name, result, reference_b);
    end

    note("B at half rate at the symbol time: ending re_sos one symbol time after the S-th, the next one at once");
    start_window(8'b0000_0011, 1);
    send_symbol(100, 1299, 1, 1);
    idle_re(sos_cycle + symbol_cycles() - core_cycle - 1);
    send_tail_b(0);
    finish_window("B at half rate at the symbol time", result);
    judge("B at half rate at the symbol time", result, reference_b);

    $display("window_end_tb: %0d cycles of clk_core, %0d windows, %0d errors", core_cycle, windows_done, errors);
    $display("window_end_tb: %0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_failed != 0 || errors != 0) begin
      $fatal(1, "window_end_tb failed");
    end
    $finish;
  end

endmodule
