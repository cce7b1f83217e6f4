// Report port across core resets
`timescale 1ns/1ps
module core_reset_tb;

  localparam real HI_PERIOD    = 0.813802;
  localparam real LO_PERIOD    = 1.627604;
  localparam real BUS_PERIOD   = 1.627604;
  localparam real SLEEP_PERIOD = 30517.578;

  localparam logic [11:0] REG_CMD        = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_STATUS_CLR = 12'h00C;
  localparam logic [11:0] REG_WINDOW_CFG = 12'h010;
  localparam logic [11:0] REG_DRIFT_CFG  = 12'h014;

  localparam int ST_CORE_READY    = 0;
  localparam int ST_CLK_LO_ACTIVE = 1;
  localparam int ST_WINDOW_DONE   = 8;

  localparam int TRPS       = 3;
  localparam int RESETS     = 4;
  localparam int MESSAGES   = 6;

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
  int messages = 0;

  task automatic note(string text);
    $display("%0d ns  core_reset_tb: %s", longint'($realtime), text);
  endtask

  task automatic check(bit condition, string text);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%0d ns  core_reset_tb: ERROR %s", longint'($realtime), text);
    end
  endtask

  // report port monitor
  // Each rising edge of the selected clock is a clk_core edge while the core runs, and the edges of the stop are
  // counted too. From a core reset until a window has ended no report may be presented.
  bit          rate_half = 1'b0;
  bit          quiet = 1'b0;
  int          release_edge = -1;
  int          quiet_faults = 0;
  logic [63:0] taken [$];

  task automatic sample_port(string clock);
    if (quiet && rpt_valid !== 1'b0) begin
      quiet_faults++;
      if (messages < MESSAGES) begin
        messages++;
        $display("%0d ns  core_reset_tb: ERROR %s edge %0d after the release: rpt_valid %b with no report queued, rpt_data %016h%s",
                 longint'($realtime), clock, release_edge, rpt_valid, rpt_data,
                 (rpt_valid === 1'b1 && rpt_ready === 1'b1) ? ", taken" : "");
      end
    end
    if (!quiet && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      taken.push_back(rpt_data);
    end
    if (release_edge >= 0) begin
      release_edge++;
    end
  endtask

  always @(posedge clk_hi) begin
    if (!rate_half) begin
      sample_port("clk_hi");
    end
  end

  always @(posedge clk_lo) begin
    if (rate_half) begin
      sample_port("clk_lo");
    end
  end

  // The pop must stay low too, from the restart until the core's own reset has ended. The queue's pop is not
  // visible at the ports, so this one check looks inside.
  int restart_edge = 0;
  bit reset_seen = 1'b0;
  bit reset_over = 1'b1;

  always @(posedge dut.clk_core) begin
    if (!reset_over) begin
      restart_edge++;
      if (dut.core_rst === 1'b1) begin
        reset_seen = 1'b1;
      end else if (reset_seen && dut.core_rst === 1'b0) begin
        reset_over = 1'b1;
      end
    end
    if (!reset_over && dut.u_pwr.u_queue.pop !== 1'b0) begin
      quiet_faults++;
      if (messages < MESSAGES) begin
        messages++;
        $display("%0d ns  core_reset_tb: ERROR clk_core edge %0d after the restart, core reset %b: report queue pop %b",
                 longint'($realtime), restart_edge, dut.core_rst, dut.u_pwr.u_queue.pop);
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
        $fatal(1, "core_reset_tb: write of 0x%03h not accepted", address);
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
        $fatal(1, "core_reset_tb: write of 0x%03h not answered", address);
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
        $fatal(1, "core_reset_tb: read of 0x%03h not accepted", address);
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
        $fatal(1, "core_reset_tb: read of 0x%03h not answered", address);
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

  // window of three TRPs in one symbol, closed by END
  task automatic program_trps();
    write_reg(REG_WINDOW_CFG, 32'h0000_0100);
    write_reg(REG_DRIFT_CFG, 32'd0);
    for (int t = 0; t < 8; t++) begin
      write_reg(12'(12'h100 + 16 * t), (t < TRPS) ? {26'd0, 2'(t % 2), 4'b0001} : 32'd0);
      write_reg(12'(12'h104 + 16 * t), 32'(100 + 7 * t));
      write_reg(12'(12'h108 + 16 * t), {7'd0, 9'd10, 16'd0});
      write_reg(12'(12'h10C + 16 * t), 32'd0);
    end
  endtask

  // send the same symbol in every window, so that every window gives the same reports
  task automatic send_symbol();
    logic [31:0] value;
    value = 32'h1357_9BDF;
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

  task automatic run_window(string what);
    write_reg(REG_CMD, 32'h2);
    send_symbol();
    core_cycles(20);
    write_reg(REG_CMD, 32'h4);
    quiet = 1'b0;
    release_edge = -1;
    wait_status(ST_WINDOW_DONE, 1'b1, 2000, what);
    write_reg(REG_STATUS_CLR, 32'd1 << ST_WINDOW_DONE);
    core_cycles(200);
  endtask

  // core reset with both clocks running, rpt_ready high from the release on
  task automatic core_reset(int lo_low, string what);
    random_phase();
    rst_core_n = 1'b0;
    quiet = 1'b1;
    messages = 0;
    quiet_faults = 0;
    lo_cycles(lo_low);
    random_phase();
    rpt_ready    = 1'b1;
    rst_core_n   = 1'b1;
    release_edge = 0;
    restart_edge = 0;
    reset_seen   = 1'b0;
    reset_over   = 1'b0;
    wait_status(ST_CORE_READY, 1'b1, 200, {what, ": core ready"});
    core_cycles(100);
    check(quiet_faults == 0, $sformatf("%s: %0d faults at the report port after the release", what, quiet_faults));
    if (quiet_faults == 0) begin
      note($sformatf("%s: rpt_valid low from the assertion through CORE_READY, no pop in the core reset", what));
    end
  endtask

  task automatic expect_reports(logic [63:0] reference [$], int first, string what);
    core_cycles(100);
    check(taken.size() - first == reference.size(),
          $sformatf("%s: %0d reports taken, expected %0d", what, taken.size() - first, reference.size()));
    for (int i = 0; i < reference.size() && first + i < taken.size(); i++) begin
      check(taken[first + i] === reference[i],
            $sformatf("%s: report %0d is %016h, expected %016h", what, i, taken[first + i], reference[i]));
    end
  endtask

  // one rate: a reference window, then windows whose three reports a core reset drops
  task automatic run_rate(string rate);
    logic [63:0] reference [$];
    int first;

    first = taken.size();
    write_reg(REG_CMD, 32'h1);
    rpt_ready = 1'b1;
    run_window({rate, " reference window"});
    for (int i = first; i < taken.size(); i++) begin
      reference.push_back(taken[i]);
      note($sformatf("%s reference report %0d: %016h", rate, i - first, taken[i]));
    end
    check(reference.size() == TRPS, $sformatf("%s reference window: %0d reports, expected %0d", rate,
                                              reference.size(), TRPS));
    for (int i = 0; i < reference.size(); i++) begin
      check(reference[i][63:61] == 3'(i) && reference[i][39:32] == 8'd1,
            $sformatf("%s reference report %0d is %016h, expected TRP %0d with one profile", rate, i,
                      reference[i], i));
    end

    for (int r = 0; r < RESETS; r++) begin
      string what;
      what = $sformatf("%s reset %0d", rate, r);

      // three reports queued, none taken
      rpt_ready = 1'b0;
      first = taken.size();
      run_window({what, " window before"});
      check(rpt_valid === 1'b1 && taken.size() == first,
            $sformatf("%s: rpt_valid %b with three reports queued, %0d taken", what, rpt_valid, taken.size() - first));

      // the reset drops them
      core_cycles($urandom_range(40));
      core_reset(6 + $urandom_range(2), what);

      // the next window gives its own three
      write_reg(REG_CMD, 32'h1);
      first = taken.size();
      run_window({what, " window after"});
      expect_reports(reference, first, {what, " window after"});
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hi_phase  = HI_PERIOD * real'($urandom_range(999)) / 1000.0;
    lo_phase  = LO_PERIOD * real'($urandom_range(999)) / 1000.0;
    bus_phase = BUS_PERIOD * real'($urandom_range(999)) / 1000.0;
    note($sformatf("seed %0d", seed));

    // power-up: both clocks run for six clk_lo cycles of core reset, with rpt_ready high
    #1;
    rst_sleep_n = 1'b0;
    sleep_clock_on = 1'b1;
    repeat (2) @(posedge clk_sleep);
    rst_core_n = 1'b0;
    aresetn    = 1'b0;
    quiet      = 1'b1;
    core_clocks_on = 1'b1;
    lo_cycles(6);
    aresetn     = 1'b1;
    rst_sleep_n = 1'b1;
    random_phase();
    rst_core_n   = 1'b1;
    release_edge = 0;
    restart_edge = 0;
    reset_seen   = 1'b0;
    reset_over   = 1'b0;
    wait_status(ST_CORE_READY, 1'b1, 200, "power-up: core ready");
    core_cycles(100);
    check(quiet_faults == 0, $sformatf("power-up: %0d faults at the report port after the release", quiet_faults));
    if (quiet_faults == 0) begin
      note("power-up: rpt_valid low from the release through CORE_READY, no pop in the core reset");
    end
    program_trps();
    run_rate("full rate");

    // half rate
    clk_sel = 1'b1;
    lo_cycles(8);
    rate_half = 1'b1;
    wait_status(ST_CLK_LO_ACTIVE, 1'b1, 100, "switch to half rate");
    wait_status(ST_CORE_READY, 1'b1, 200, "half rate: core ready");
    run_rate("half rate");

    $display("core_reset_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "core_reset_tb: failed");
    end
    $finish;
  end

  initial begin
    #2.0e6;
    $fatal(1, "core_reset_tb: watchdog");
  end

endmodule
