// Window abort by a clk_sel change in the end-of-window steps
`timescale 1ns/1ps
module clk_abort_tb;

  localparam real HI_PERIOD  = 0.813802;
  localparam real LO_PERIOD  = 1.627604;
  localparam real BUS_PERIOD = 1.627604;

  // register map
  localparam logic [11:0] REG_CMD          = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_STATUS_CLR   = 12'h00C;
  localparam logic [11:0] REG_WINDOW_CFG   = 12'h010;
  localparam logic [11:0] REG_DRIFT_CFG    = 12'h014;
  localparam logic [11:0] REG_PS_REGION    = 12'h018;
  localparam logic [11:0] REG_REPORT_DROPS = 12'h01C;
  localparam logic [11:0] REG_WINDOW_COUNT = 12'h020;
  localparam logic [11:0] REG_PERIOD       = 12'h024;
  localparam logic [11:0] REG_PS_WINDOW    = 12'h800;

  localparam int ST_CORE_READY    = 0;
  localparam int ST_CLK_LO_ACTIVE = 1;
  localparam int ST_WINDOW_ACTIVE = 2;
  localparam int ST_WINDOW_DONE   = 8;
  localparam int ST_CLK_ABORT     = 12;

  // The last TRP with a profile is TRP 7, so its report steps end right before the release.
  localparam int TRPS              = 4;
  localparam int TRP_LIST [TRPS]   = '{0, 2, 5, 7};
  localparam int LAST_TRP          = 7;

  // Each window gets its own sleep period, so that every period measurement that is taken moves PERIOD.
  localparam int SLEEP_BASE = 37440;
  localparam int SLEEP_STEP = 37;

  localparam int MESSAGES = 6;

  // clocks
  logic clk_hi    = 1'b0;
  logic clk_lo    = 1'b0;
  logic aclk      = 1'b0;
  logic clk_sleep = 1'b0;
  bit   core_clocks_on = 1'b0;
  bit   sleep_clock_on = 1'b0;
  int   sleep_cycles   = 37500;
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

  // sleep clock, its period taken at each rising edge
  // Delays round to whole picoseconds, so clk_hi runs at 0.814 ns. The sleep period is a whole number of those
  // cycles, so that PERIOD can be checked to within the measurement's own quantisation.
  initial begin
    real half;
    wait (sleep_clock_on);
    forever begin
      half = real'(sleep_cycles) * 0.407;
      clk_sleep = 1'b1;
      #(half);
      clk_sleep = 1'b0;
      #(half);
    end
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
  logic        rpt_ready   = 1'b0;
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

  // report port, sampled with the selected clock
  bit          rate_half   = 1'b0;
  bit          valid_watch = 1'b0;
  bit          valid_seen  = 1'b0;
  logic [63:0] taken [$];

  always @(posedge clk_hi) begin
    if (!rate_half && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      taken.push_back(rpt_data);
    end
    if (valid_watch && rpt_valid !== 1'b0) begin
      valid_seen = 1'b1;
    end
  end

  always @(posedge clk_lo) begin
    if (rate_half && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      taken.push_back(rpt_data);
    end
    if (valid_watch && rpt_valid !== 1'b0) begin
      valid_seen = 1'b1;
    end
  end

  // probes that time the clk_sel change
  // They number the clk_core edges and give the edge at which the end-of-window steps start, the release edge (at
  // which ctx raises win_end), the edge at which the window is aborted and the edge at which ctx sees the change.
  // Every check of the outcome is made at the ports.
  bit     watching = 1'b0;
  longint core_edge = 0;
  longint start_edge;
  longint release_edge;
  longint abort_edge;
  longint seen_edge;
  int     abort_trp;

  always @(posedge dut.clk_core) begin
    core_edge++;
  end

  always @(negedge dut.clk_core) begin
    if (watching) begin
      if (start_edge < 0 && dut.eow_start === 1'b1) begin
        start_edge = core_edge + 1;
      end
      if (release_edge < 0 && dut.win_end === 1'b1) begin
        release_edge = core_edge;
      end
      if (seen_edge < 0 && dut.clk_sel_changed === 1'b1) begin
        seen_edge = core_edge + 1;
      end
      if (abort_edge < 0 && dut.u_ctx.abort_window === 1'b1) begin
        abort_edge = core_edge + 1;
        abort_trp  = int'(dut.u_pwr.eow_trp);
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

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bus_read(address, data, response);
    check(response === 2'b00, $sformatf("read of 0x%03h answered %b", address, response));
  endtask

  task automatic wait_status(int bit_index, bit value, int polls, string what);
    logic [31:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      read_reg(REG_STATUS, status);
      if (status[bit_index] === value) begin
        return;
      end
      repeat (8) @(negedge aclk);
    end
    check(1'b0, $sformatf("%s: STATUS bit %0d not %b after %0d polls", what, bit_index, value, polls));
  endtask

  // four TRPs in one symbol, window closed by END, period measured over one sleep period
  function automatic bit in_list(int trp);
    foreach (TRP_LIST[i]) begin
      if (TRP_LIST[i] == trp) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic program_trps();
    write_reg(REG_WINDOW_CFG, 32'h0000_0100);
    write_reg(REG_DRIFT_CFG, 32'h0000_0002);
    for (int t = 0; t < 8; t++) begin
      write_reg(12'(12'h100 + 16 * t), in_list(t) ? {26'd0, 2'(t % 2), 4'b0001} : 32'd0);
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

  // both regions of the profile store
  task automatic read_store(output logic [127:0] words [2][128]);
    logic [31:0] data;
    for (int region = 0; region < 2; region++) begin
      write_reg(REG_PS_REGION, 32'(region));
      for (int a = 0; a < 128; a++) begin
        for (int j = 0; j < 4; j++) begin
          read_reg(REG_PS_WINDOW | {1'b0, 7'(a), 2'(j), 2'b00}, data);
          words[region][a][32 * j +: 32] = data;
        end
      end
    end
  endtask

  // what the bench knows of the block
  logic [127:0] store [2][128];
  logic [63:0]  ref_reports [2][TRPS];
  logic [127:0] ref_words [2][128];
  bit           ref_known [2] = '{1'b0, 1'b0};
  longint       release_cycles [2] = '{-1, -1};
  logic [63:0]  kept [$];
  int           window_index = 0;
  int           measured_sleep = 37500;
  int           boundary_aborts = 0;
  int           boundary_done = 0;

  typedef enum int {
    CHANGE_NONE,
    CHANGE_BEFORE,
    CHANGE_AFTER
  } change_t;

  typedef enum int {
    OUTCOME_DONE,
    OUTCOME_ABORT,
    OUTCOME_EITHER
  } outcome_t;

  // Change clk_sel in the cycle after the given clk_core edge, counted from the start of the end-of-window steps
  // or from the release. Offset 0 after the release changes it before the next edge.
  task automatic change_rate(change_t change, longint offset);
    longint target;
    int     permille;
    wait (start_edge >= 0);
    if (change == CHANGE_BEFORE) begin
      target = start_edge + offset;
    end else begin
      wait (release_edge >= 0);
      target = release_edge + offset;
    end
    wait (core_edge >= target);
    permille = (change == CHANGE_AFTER && offset == 0) ? $urandom_range(50, 400) : $urandom_range(50, 900);
    #((rate_half ? LO_PERIOD : HI_PERIOD) * real'(permille) / 1000.0);
    clk_sel = ~clk_sel;
  endtask

  // The reports of a window that was not yet seen at its rate become the reference of that rate.
  task automatic take_reference(bit half, logic [63:0] reports [$], logic [127:0] words [128], logic [2:0] number,
                                string what);
    check(reports.size() == TRPS, $sformatf("%s: %0d reports, expected %0d", what, reports.size(), TRPS));
    for (int i = 0; i < TRPS && i < reports.size(); i++) begin
      ref_reports[half][i] = reports[i];
      check(reports[i][63:61] == 3'(TRP_LIST[i]) && reports[i][39:32] == 8'd1 && reports[i][31:0] != 32'd0,
            $sformatf("%s: report %0d is %016h, expected TRP %0d with one profile", what, i, reports[i],
                      TRP_LIST[i]));
    end
    for (int a = 0; a < 128; a++) begin
      bit has;
      has = in_list(a / 16);
      ref_words[half][a] = words[a];
      check(words[a][127:125] === number && words[a][124] === has && words[a][123:120] === 4'(a % 16)
            && words[a][119:117] === 3'(a / 16) && (has || words[a][116:0] === '0),
            $sformatf("%s: profile-store word %02h is %032h", what, a, words[a]));
    end
    ref_known[half] = 1'b1;
  endtask

  // One window of the four TRPs, with a clk_sel change or without. The outcome is judged at the ports: an aborted
  // window leaves no report, no profile-store word, the same PERIOD and WINDOW_COUNT, and CLK_ABORT set; a
  // completed one gives the reference reports and store words of the rate it started at. With hold set, its
  // reports stay in the queue through the next window.
  task automatic run_window(string what, change_t change, longint offset, outcome_t outcome, int target_trp = -1,
                            bit hold = 1'b0);
    logic [31:0]  count_before;
    logic [31:0]  count_after;
    logic [31:0]  period_before;
    logic [31:0]  period_after;
    logic [31:0]  drops_before;
    logic [31:0]  drops_after;
    logic [31:0]  status;
    logic [127:0] words [2][128];
    logic [63:0]  expected [$];
    logic [63:0]  reports [$];
    bit           start_half;
    bit           aborted;
    bit           earlier;
    int           first;
    int           mismatches;
    real          period_error;

    read_reg(REG_WINDOW_COUNT, count_before);
    read_reg(REG_PERIOD, period_before);
    read_reg(REG_REPORT_DROPS, drops_before);
    write_reg(REG_STATUS_CLR, 32'h0000_FF00);
    start_half = rate_half;
    window_index++;
    do begin
      sleep_cycles = SLEEP_BASE + SLEEP_STEP * $urandom_range(4);
    end while (sleep_cycles == measured_sleep);

    // window with rpt_ready low
    rpt_ready   = 1'b0;
    first       = taken.size();
    earlier     = (kept.size() != 0);
    valid_seen  = 1'b0;
    valid_watch = !earlier;
    start_edge   = -1;
    release_edge = -1;
    abort_edge   = -1;
    seen_edge    = -1;
    abort_trp    = -1;
    watching     = 1'b1;
    write_reg(REG_CMD, 32'h2);
    send_symbol();
    repeat ((window_index == 1) ? 6 : 3) @(posedge clk_sleep);
    write_reg(REG_CMD, 32'h4);

    // clk_sel change, then wait for the switch and the end of the window
    if (change != CHANGE_NONE) begin
      change_rate(change, offset);
      lo_cycles(8);
      rate_half = clk_sel;
      wait_status(ST_CLK_LO_ACTIVE, clk_sel, 100, {what, ": rate switch"});
    end
    wait_status(ST_WINDOW_ACTIVE, 1'b0, 2000, {what, ": end of the window"});
    core_cycles(50);
    watching = 1'b0;
    if (!hold) begin
      rpt_ready = 1'b1;
    end
    core_cycles(200);
    valid_watch = 1'b0;

    // registers
    read_reg(REG_STATUS, status);
    read_reg(REG_WINDOW_COUNT, count_after);
    read_reg(REG_PERIOD, period_after);
    read_reg(REG_REPORT_DROPS, drops_after);
    aborted = (status[ST_CLK_ABORT] === 1'b1);
    period_error = real'(period_after) / 65536.0 - real'(sleep_cycles);
    if (change == CHANGE_BEFORE) begin
      note($sformatf("%s: clk_sel changed after edge %0d of the end-of-window steps, release at edge %0d, abort at edge %0d in TRP %0d",
                     what, offset, release_cycles[start_half], (abort_edge < 0) ? -1 : abort_edge - start_edge,
                     abort_trp));
    end else if (change == CHANGE_AFTER) begin
      note($sformatf("%s: clk_sel changed after edge %0d of the end-of-window steps, %0d edges after the release; ctx saw it %0d edges after the release",
                     what, release_edge - start_edge + offset, offset, (seen_edge < 0) ? -1 : seen_edge - release_edge));
    end
    note($sformatf("%s: STATUS %08h, WINDOW_COUNT %0d after %0d, PERIOD %08h after %08h, REPORT_DROPS %0d",
                   what, status, count_after[15:0], count_before[15:0], period_after, period_before,
                   drops_after[15:0]));
    case (outcome)
      OUTCOME_ABORT: check(aborted, $sformatf("%s: CLK_ABORT not set", what));
      OUTCOME_DONE:  check(!aborted, $sformatf("%s: CLK_ABORT set", what));
      default: begin
        if (aborted) begin
          boundary_aborts++;
        end else begin
          boundary_done++;
        end
      end
    endcase
    check(drops_after === drops_before, $sformatf("%s: REPORT_DROPS %0d, was %0d", what, drops_after, drops_before));
    if (aborted) begin
      check(status[ST_WINDOW_DONE] === 1'b0, $sformatf("%s: WINDOW_DONE set with CLK_ABORT", what));
      check(count_after[15:0] == count_before[15:0], $sformatf("%s: WINDOW_COUNT %0d, expected %0d", what,
                                                               count_after[15:0], count_before[15:0]));
      check(period_after === period_before, $sformatf("%s: PERIOD %08h, was %08h", what, period_after,
                                                      period_before));
    end else begin
      check(status[ST_WINDOW_DONE] === 1'b1, $sformatf("%s: WINDOW_DONE not set", what));
      check(count_after[15:0] == count_before[15:0] + 16'd1,
            $sformatf("%s: WINDOW_COUNT %0d, expected %0d", what, count_after[15:0], count_before[15:0] + 16'd1));
      check(period_error >= -2.5 && period_error <= 2.5 && period_after !== period_before,
            $sformatf("%s: PERIOD %08h after %08h, sleep period %0d clk_hi cycles", what, period_after,
                      period_before, sleep_cycles));
      measured_sleep = sleep_cycles;
    end

    // the timing hit the case that it names
    if (change == CHANGE_NONE) begin
      if (release_cycles[start_half] < 0) begin
        release_cycles[start_half] = release_edge - start_edge;
      end
      check(release_edge - start_edge == release_cycles[start_half],
            $sformatf("%s: release at edge %0d of the end-of-window steps, %0d before", what,
                      release_edge - start_edge, release_cycles[start_half]));
    end
    if (outcome == OUTCOME_ABORT) begin
      check(abort_edge >= 0 && abort_edge - start_edge <= release_cycles[start_half],
            $sformatf("%s: abort not seen before the release", what));
      check(target_trp < 0 || abort_trp == target_trp, $sformatf("%s: abort in TRP %0d, not in TRP %0d", what,
                                                                 abort_trp, target_trp));
    end
    if (change == CHANGE_AFTER) begin
      check(seen_edge >= 0, $sformatf("%s: the change did not reach ctx during the window", what));
    end

    // reports at the port: the earlier window's, then this window's unless it was aborted
    expected = kept;
    kept.delete();
    if (!aborted && ref_known[start_half]) begin
      for (int i = 0; i < TRPS; i++) begin
        if (hold) begin
          kept.push_back(ref_reports[start_half][i]);
        end else begin
          expected.push_back(ref_reports[start_half][i]);
        end
      end
    end
    for (int i = first; i < taken.size(); i++) begin
      reports.push_back(taken[i]);
    end
    if (aborted) begin
      for (int i = expected.size(); i < reports.size(); i++) begin
        note($sformatf("%s: report %016h taken after the abort", what, reports[i]));
      end
      check(!valid_seen, $sformatf("%s: rpt_valid high after the window start", what));
    end
    if (!aborted && !ref_known[start_half]) begin
      read_store(words);
      take_reference(start_half, reports, words[count_before[0]], count_before[2:0], what);
    end else begin
      check(reports.size() == expected.size(), $sformatf("%s: %0d reports taken, expected %0d", what,
                                                         reports.size(), expected.size()));
      for (int i = 0; i < reports.size() && i < expected.size(); i++) begin
        check(reports[i] === expected[i], $sformatf("%s: report %0d is %016h, expected %016h", what, i, reports[i],
                                                    expected[i]));
      end
      read_store(words);
    end

    // profile store: the window's region as the reference window left it, the other region unchanged
    mismatches = 0;
    for (int region = 0; region < 2; region++) begin
      for (int a = 0; a < 128; a++) begin
        logic [127:0] want;
        want = store[region][a];
        if (!aborted && region == int'(count_before[0])) begin
          want = {count_before[2:0], ref_words[start_half][a][124:0]};
        end
        if (words[region][a] !== want) begin
          mismatches++;
          if (mismatches <= MESSAGES) begin
            $display("%0d ns  clk_abort_tb: ERROR %s: region %0d word %02h is %032h, expected %032h",
                     longint'($realtime), what, region, a, words[region][a], want);
          end
        end
        store[region][a] = words[region][a];
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d profile-store words differ", what, mismatches));
    note($sformatf("%s: %s, %0d reports taken (%0d of an earlier window), %0d profile-store words differ", what,
                   aborted ? "aborted" : "completed", reports.size(), earlier ? TRPS : 0, mismatches));
  endtask

  // rate switch between windows, which must not abort anything
  task automatic switch_rate(string what);
    logic [31:0] status;
    clk_sel = ~clk_sel;
    lo_cycles(8);
    rate_half = clk_sel;
    wait_status(ST_CLK_LO_ACTIVE, clk_sel, 100, what);
    read_reg(REG_STATUS, status);
    check(status[ST_CLK_ABORT] === 1'b0, $sformatf("%s: CLK_ABORT set between windows", what));
  endtask

  initial begin
    int seed;
    int step;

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
    read_store(store);

    // reference windows of both rates, and both regions written once
    run_window("full-rate window 0", CHANGE_NONE, 0, OUTCOME_DONE);
    run_window("full-rate window 1", CHANGE_NONE, 0, OUTCOME_DONE);
    switch_rate("switch to half rate");
    run_window("half-rate window", CHANGE_NONE, 0, OUTCOME_DONE);

    // aborts before the release: early, in the middle and late, the late one behind a window's reports
    run_window("early abort to full rate", CHANGE_BEFORE, $urandom_range(5, 60), OUTCOME_ABORT, 0);
    run_window("middle abort to half rate", CHANGE_BEFORE, release_cycles[0] / 2 - 100 + $urandom_range(200),
               OUTCOME_ABORT);
    run_window("half-rate window held in the queue", CHANGE_NONE, 0, OUTCOME_DONE, -1, 1'b1);
    run_window("late abort to full rate", CHANGE_BEFORE, release_cycles[1] - 8, OUTCOME_ABORT, LAST_TRP);

    // changes after the release, which the window completes
    run_window("change to half rate right after the release", CHANGE_AFTER, 0, OUTCOME_DONE);
    run_window("change to full rate one edge after the release", CHANGE_AFTER, 1, OUTCOME_DONE);
    run_window("change to half rate in the compression", CHANGE_AFTER, 900 + $urandom_range(300), OUTCOME_DONE);

    // changes in the last edges before the release: aborted or completed, never in part
    for (step = 6; step >= 1; step--) begin
      run_window($sformatf("change to %s rate %0d edges before the release", clk_sel ? "full" : "half", step),
                 CHANGE_BEFORE, release_cycles[rate_half] - step, OUTCOME_EITHER);
    end
    note($sformatf("changes in the last edges before the release: %0d aborted, %0d completed", boundary_aborts,
                   boundary_done));

    // a whole window after all this
    run_window("last window", CHANGE_NONE, 0, OUTCOME_DONE);

    $display("clk_abort_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "clk_abort_tb: failed");
    end
    $finish;
  end

  initial begin
    #5.0e6;
    $fatal(1, "clk_abort_tb: watchdog");
  end

endmodule
