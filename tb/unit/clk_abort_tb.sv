// Window abort during the end-of-window steps
`timescale 1ns/1ps
module clk_abort_tb;

  localparam real HI_PERIOD    = 0.813802;
  localparam real LO_PERIOD    = 1.627604;
  localparam real BUS_PERIOD   = 1.627604;
  localparam real SLEEP_PERIOD = 30517.578;

  localparam logic [11:0] REG_CMD        = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_STATUS_CLR = 12'h00C;
  localparam logic [11:0] REG_WINDOW_CFG = 12'h010;
  localparam logic [11:0] REG_DRIFT_CFG  = 12'h014;
  localparam logic [11:0] REG_PS_REGION  = 12'h018;
  localparam logic [11:0] REG_WINDOW_COUNT = 12'h020;
  localparam logic [11:0] REG_PS_WINDOW  = 12'h800;

  localparam int ST_CORE_READY    = 0;
  localparam int ST_CLK_LO_ACTIVE = 1;
  localparam int ST_WINDOW_DONE   = 8;
  localparam int ST_CLK_ABORT     = 12;

  localparam int TRPS     = 4;
  localparam int MESSAGES = 6;

  // the compression pipeline after pwr holds at most four taps
  localparam int STORE_LAG = 5;

  // clocks
  logic clk_hi    = 1'b0;
  logic clk_lo    = 1'b0;
  logic aclk      = 1'b0;
  logic clk_sleep = 1'b0;
  bit   core_clocks_on  = 1'b0;
  bit   sleep_clock_on  = 1'b0;
  real  hi_phase;
  real  lo_phase;
  real  bus_phase;

  initial begin
    wait (core_clocks_on);
    #(hi_phase);
    forever #(HI_PERIOD / 2.0) clk_hi = ~clk_hi;
  end

  initial begin
    wait (core_clocks_on);
    #(lo_phase);
    forever #(LO_PERIOD / 2.0) clk_lo = ~clk_lo;
  end

  initial begin
    wait (core_clocks_on);
    #(bus_phase);
    forever #(BUS_PERIOD / 2.0) aclk = ~aclk;
  end

  initial begin
    wait (sleep_clock_on);
    forever #(SLEEP_PERIOD / 2.0) clk_sleep = ~clk_sleep;
  end

  // block
  logic        clk_sel     = 1'b0;
  logic        rst_core_n  = 1'b1;
  logic        aresetn     = 1'b1;
  logic        rst_sleep_n = 1'b1;
  logic [31:0] re_data     = '0;
  logic        re_valid    = 1'b0;
  logic [11:0] re_index    = '0;
  logic        re_sos      = 1'b0;
  logic [63:0] rpt_data;
  logic        rpt_valid;
  logic        rpt_ready   = 1'b1;
  logic [11:0] awaddr      = '0;
  logic        awvalid     = 1'b0;
  logic        awready;
  logic [31:0] wdata       = '0;
  logic [3:0]  wstrb       = '0;
  logic        wvalid      = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic [11:0] araddr      = '0;
  logic        arvalid     = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic [15:0] scan_out;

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
    .rpt_ready     (rpt_ready),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b1),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // messages
  int passed = 0;
  int failed = 0;

  task automatic note(string text);
    $display("%0d ns  clk_abort_tb: %s", longint'($realtime), text);
  endtask

  task automatic check(bit condition, string text);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%0d ns  clk_abort_tb: ERROR %s", longint'($realtime), text);
    end
  endtask

  // report port
  bit          rate_half = 1'b0;
  logic [63:0] taken [$];

  always @(posedge clk_hi) begin
    if (!rate_half && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      taken.push_back(rpt_data);
    end
  end

  always @(posedge clk_lo) begin
    if (rate_half && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      taken.push_back(rpt_data);
    end
  end

  // end-of-window outputs around the abort
  // The probes time the clk_sel change and find the clk_core edge at which the window is aborted. Every output
  // of the end-of-window steps is then checked from that edge on.
  bit          watching = 1'b0;
  longint      core_edge = 0;
  longint      abort_edge = -1;
  int          pushes_before = 0;
  int          late_outputs = 0;
  int          store_writes_after = 0;
  bit          store_written [256];
  int          messages = 0;

  task automatic late_output(string text);
    late_outputs++;
    if (messages < MESSAGES) begin
      messages++;
      $display("%0d ns  clk_abort_tb: ERROR clk_core edge %0d after the abort: %s", longint'($realtime),
               core_edge - abort_edge, text);
    end
  endtask

  always @(posedge dut.clk_core) begin
    core_edge++;
    if (watching) begin
      if (abort_edge < 0 && dut.u_ctx.abort_window === 1'b1) begin
        abort_edge = core_edge;
      end
      if (dut.u_pwr.push_report === 1'b1) begin
        if (abort_edge < 0) begin
          pushes_before++;
        end else begin
          late_output($sformatf("report of TRP %0d queued", dut.u_pwr.eow_trp));
        end
      end
      if (abort_edge >= 0 && core_edge > abort_edge && dut.cmp_valid === 1'b1) begin
        late_output($sformatf("tap %0d of TRP %0d sent to the compression", dut.cmp_tau, dut.cmp_trp));
      end
      if (abort_edge >= 0 && dut.eow_done === 1'b1) begin
        late_output("end-of-window steps done");
      end
      if (dut.u_cmp.mem_ce === 1'b1 && dut.u_cmp.mem_we === 1'b1) begin
        if (abort_edge >= 0) begin
          store_writes_after++;
        end
        if (abort_edge >= 0 && core_edge > abort_edge + STORE_LAG) begin
          late_output($sformatf("profile-store word %02h written", dut.u_cmp.mem_addr));
        end else begin
          store_written[dut.u_cmp.mem_addr] = 1'b1;
        end
      end
    end
  end

  // clocks of the bench
  task automatic lo_cycles(int count);
    repeat (count) @(posedge clk_lo);
  endtask

  task automatic core_cycles(int count);
    if (rate_half) begin
      repeat (count) @(negedge clk_lo);
    end else begin
      repeat (count) @(negedge clk_hi);
    end
  endtask

  task automatic random_phase();
    #(LO_PERIOD * real'($urandom_range(999)) / 1000.0);
  endtask

  // AXI4-Lite
  // Inputs change at the falling edge of aclk and the handshake is sampled just after it.
  task automatic bus_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    int cycles;
    bit address_fire;
    bit data_fire;
    cycles = 0;
    @(negedge aclk);
    awaddr  = address;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = 4'hF;
    wvalid  = 1'b1;
    while (awvalid || wvalid) begin
      #0.01;
      address_fire = awvalid && awready === 1'b1;
      data_fire    = wvalid && wready === 1'b1;
      @(negedge aclk);
      if (address_fire) begin
        awvalid = 1'b0;
      end
      if (data_fire) begin
        wvalid = 1'b0;
      end
      cycles++;
      if (cycles > 400) begin
        $fatal(1, "clk_abort_tb: write of 0x%03h not accepted", address);
      end
    end
    forever begin
      #0.01;
      if (bvalid === 1'b1) begin
        response = bresp;
        break;
      end
      @(negedge aclk);
      cycles++;
      if (cycles > 400) begin
        $fatal(1, "clk_abort_tb: write of 0x%03h not answered", address);
      end
    end
    @(negedge aclk);
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    bit address_fire;
    cycles = 0;
    @(negedge aclk);
    araddr  = address;
    arvalid = 1'b1;
    while (arvalid) begin
      #0.01;
      address_fire = arready === 1'b1;
      @(negedge aclk);
      if (address_fire) begin
        arvalid = 1'b0;
      end
      cycles++;
      if (cycles > 400) begin
        $fatal(1, "clk_abort_tb: read of 0x%03h not accepted", address);
      end
    end
    forever begin
      #0.01;
      if (rvalid === 1'b1) begin
        data     = rdata;
        response = rresp;
        break;
      end
      @(negedge aclk);
      cycles++;
      if (cycles > 400) begin
        $fatal(1, "clk_abort_tb: read of 0x%03h not answered", address);
      end
    end
    @(negedge aclk);
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    bus_write(address, data, response);
    check(response === 2'b00, $sformatf("write of %08h to 0x%03h answered %b", data, address, response));
  endtask

  task automatic wait_status(int bit_index, bit value, int polls, string what);
    logic [31:0] status;
    logic [1:0]  response;
    for (int poll = 0; poll < polls; poll++) begin
      bus_read(REG_STATUS, status, response);
      if (status[bit_index] === value) begin
        return;
      end
      repeat (8) @(negedge aclk);
    end
    check(1'b0, $sformatf("%s: STATUS bit %0d not %b after %0d polls", what, bit_index, value, polls));
  endtask

  // window of four TRPs in one symbol, closed by END
  task automatic program_trps();
    write_reg(REG_WINDOW_CFG, 32'h0000_0100);
    write_reg(REG_DRIFT_CFG, 32'd0);
    for (int t = 0; t < 8; t++) begin
      write_reg(12'(12'h100 + 16 * t), (t < TRPS) ? {26'd0, 2'(t % 2), 4'b0001} : 32'd0);
      write_reg(12'(12'h104 + 16 * t), 32'(200 + 11 * t));
      write_reg(12'(12'h108 + 16 * t), {7'd0, 9'd10, 16'd0});
      write_reg(12'(12'h10C + 16 * t), 32'd0);
    end
  endtask

  task automatic send_symbol();
    logic [31:0] value;
    value = 32'h2468_ACE1;
    for (int k = 0; k < 120; k++) begin
      core_cycles(1);
      re_valid = 1'b1;
      re_sos   = (k == 0);
      re_index = 12'(k);
      re_data  = value;
      value    = value * 32'd1664525 + 32'd1013904223;
    end
    core_cycles(1);
    re_valid = 1'b0;
    re_sos   = 1'b0;
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bus_read(address, data, response);
    check(response === 2'b00, $sformatf("read of 0x%03h answered %b", address, response));
  endtask

  // one region of the profile store
  task automatic read_region(bit region, output logic [127:0] words [128]);
    logic [31:0] data;
    write_reg(REG_PS_REGION, {31'd0, region});
    for (int a = 0; a < 128; a++) begin
      for (int j = 0; j < 4; j++) begin
        read_reg(REG_PS_WINDOW | {1'b0, 7'(a), 2'(j), 2'b00}, data);
        words[a][32 * j +: 32] = data;
      end
    end
  endtask

  // a whole window at the current rate
  task automatic normal_window(string what, output logic [63:0] reports [$]);
    int first;
    logic [31:0] count;
    logic [31:0] status;
    read_reg(REG_WINDOW_COUNT, count);
    rpt_ready = 1'b1;
    first = taken.size();
    write_reg(REG_CMD, 32'h2);
    send_symbol();
    core_cycles(20);
    write_reg(REG_CMD, 32'h4);
    wait_status(ST_WINDOW_DONE, 1'b1, 2000, what);
    write_reg(REG_STATUS_CLR, 32'd1 << ST_WINDOW_DONE);
    core_cycles(200);
    reports.delete();
    for (int i = first; i < taken.size(); i++) begin
      reports.push_back(taken[i]);
    end
    check(reports.size() == TRPS, $sformatf("%s: %0d reports, expected %0d", what, reports.size(), TRPS));
    for (int i = 0; i < reports.size(); i++) begin
      check(reports[i][63:61] == 3'(i) && reports[i][39:32] == 8'd1,
            $sformatf("%s: report %0d is %016h, expected TRP %0d with one profile", what, i, reports[i], i));
    end
    read_reg(REG_WINDOW_COUNT, status);
    check(status[15:0] == count[15:0] + 16'd1, $sformatf("%s: WINDOW_COUNT %0d after %0d", what, status[15:0],
                                                         count[15:0]));
    note($sformatf("%s: %0d reports, WINDOW_COUNT %0d", what, reports.size(), status[15:0]));
  endtask

  // A window whose end-of-window steps a clk_sel change aborts. With none_before set, the change comes early
  // enough that no report or profile-store word of the window may appear at all.
  task automatic aborted_window(int delay, bit none_before, string what);
    logic [31:0]  count;
    logic [31:0]  status;
    logic [31:0]  after_count;
    logic [127:0] old_words [128];
    logic [127:0] new_words [128];
    bit           region;
    int           first;
    int           changed;
    int           unexplained;

    read_reg(REG_WINDOW_COUNT, count);
    region = count[0];
    read_region(region, old_words);
    write_reg(REG_STATUS_CLR, 32'h0000_FF00);

    // window with rpt_ready low
    rpt_ready = 1'b0;
    first = taken.size();
    for (int a = 0; a < 256; a++) begin
      store_written[a] = 1'b0;
    end
    abort_edge = -1;
    pushes_before = 0;
    late_outputs = 0;
    store_writes_after = 0;
    messages = 0;
    write_reg(REG_CMD, 32'h2);
    send_symbol();
    core_cycles(20);
    watching = 1'b1;
    write_reg(REG_CMD, 32'h4);

    // clk_sel change during the end-of-window steps
    @(posedge dut.eow_start);
    core_cycles(delay);
    #(HI_PERIOD * real'($urandom_range(999)) / 1000.0);
    clk_sel = ~clk_sel;
    lo_cycles(8);
    rate_half = clk_sel;
    wait_status(ST_CLK_LO_ACTIVE, clk_sel, 100, {what, ": rate switch"});
    rpt_ready = 1'b1;
    core_cycles(8000);
    watching = 1'b0;
    note($sformatf("%s: clk_sel changed %0d cycles into the end-of-window steps, window aborted at clk_core edge %0d, %0d reports queued before it, %0d profile-store writes after it",
                   what, delay, abort_edge, pushes_before, store_writes_after));
    check(abort_edge >= 0, $sformatf("%s: no abort seen", what));
    check(late_outputs == 0, $sformatf("%s: %0d end-of-window outputs after the abort", what, late_outputs));

    // status
    read_reg(REG_STATUS, status);
    check(status[ST_CLK_ABORT] === 1'b1, $sformatf("%s: CLK_ABORT not set, STATUS %08h", what, status));
    check(status[ST_WINDOW_DONE] === 1'b0, $sformatf("%s: WINDOW_DONE set, STATUS %08h", what, status));
    read_reg(REG_WINDOW_COUNT, after_count);
    check(after_count[15:0] == count[15:0], $sformatf("%s: WINDOW_COUNT %0d, expected %0d", what, after_count[15:0],
                                                      count[15:0]));

    // reports at the port
    for (int i = first; i < taken.size(); i++) begin
      note($sformatf("%s: report %016h of the aborted window taken", what, taken[i]));
    end
    if (none_before) begin
      check(taken.size() == first, $sformatf("%s: %0d reports of the aborted window", what, taken.size() - first));
    end else begin
      check(taken.size() - first == pushes_before,
            $sformatf("%s: %0d reports of the aborted window, %0d queued before the abort", what, taken.size() - first,
                      pushes_before));
    end

    // profile store, region of the aborted window
    read_region(region, new_words);
    changed = 0;
    unexplained = 0;
    for (int a = 0; a < 128; a++) begin
      if (new_words[a] !== old_words[a]) begin
        changed++;
        if (none_before || !store_written[{region, 7'(a)}]) begin
          unexplained++;
          if (unexplained <= MESSAGES) begin
            $display("%0d ns  clk_abort_tb: ERROR %s: profile-store word %02h now %032h, window count %0d",
                     longint'($realtime), what, {region, 7'(a)}, new_words[a], new_words[a][127:125]);
          end
        end
      end
    end
    note($sformatf("%s: %0d words of region %0d changed", what, changed, region));
    check(unexplained == 0, $sformatf("%s: %0d profile-store words written by the aborted window", what, unexplained));
  endtask

  initial begin
    int seed;
    logic [63:0] reference [$];
    logic [63:0] reports [$];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hi_phase  = HI_PERIOD * real'($urandom_range(999)) / 1000.0;
    lo_phase  = LO_PERIOD * real'($urandom_range(999)) / 1000.0;
    bus_phase = BUS_PERIOD * real'($urandom_range(999)) / 1000.0;
    note($sformatf("seed %0d", seed));

    // power-up at full rate
    #1;
    rst_sleep_n = 1'b0;
    sleep_clock_on = 1'b1;
    repeat (2) @(posedge clk_sleep);
    rst_core_n = 1'b0;
    aresetn    = 1'b0;
    core_clocks_on = 1'b1;
    lo_cycles(6);
    aresetn     = 1'b1;
    rst_sleep_n = 1'b1;
    random_phase();
    rst_core_n = 1'b1;
    wait_status(ST_CORE_READY, 1'b1, 200, "power-up: core ready");
    program_trps();
    write_reg(REG_CMD, 32'h1);

    // both regions written once
    normal_window("window 0", reference);
    normal_window("window 1", reports);
    for (int i = 0; i < reference.size() && i < reports.size(); i++) begin
      check(reports[i] === reference[i], $sformatf("window 1: report %0d is %016h, expected %016h", i, reports[i],
                                                   reference[i]));
    end

    // aborts early, in the middle and late in the end-of-window steps, in both directions
    aborted_window($urandom_range(10, 150), 1'b1, "early abort to half rate");
    normal_window("half-rate window", reports);
    aborted_window($urandom_range(300, 1800), 1'b0, "middle abort to full rate");
    normal_window("full-rate window", reports);
    for (int i = 0; i < reference.size() && i < reports.size(); i++) begin
      check(reports[i] === reference[i], $sformatf("full-rate window: report %0d is %016h, expected %016h", i,
                                                   reports[i], reference[i]));
    end
    aborted_window($urandom_range(1800, 3000), 1'b0, "late abort to half rate");
    normal_window("half-rate window", reports);

    $display("clk_abort_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "clk_abort_tb: failed");
    end
    $finish;
  end

  initial begin
    #3.0e6;
    $fatal(1, "clk_abort_tb: watchdog");
  end

endmodule
