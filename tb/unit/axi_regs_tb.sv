// Register interface testbench
`timescale 1ps / 1fs

module axi_regs_tb;
  import ibiza_pkg::*;

  localparam real HI_PERIOD  = 813.802;
  localparam real LO_PERIOD  = 1627.604;
  localparam real AXI_PERIOD = 1627.604;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CMD          = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_STATUS_CLR   = 12'h00C;
  localparam logic [11:0] ADDR_WINDOW_CFG   = 12'h010;
  localparam logic [11:0] ADDR_DRIFT_CFG    = 12'h014;
  localparam logic [11:0] ADDR_PS_REGION    = 12'h018;
  localparam logic [11:0] ADDR_REPORT_DROPS = 12'h01C;
  localparam logic [11:0] ADDR_WINDOW_COUNT = 12'h020;
  localparam logic [11:0] ADDR_PERIOD       = 12'h024;
  localparam logic [11:0] ADDR_PHASE_STEP   = 12'h028;
  localparam logic [11:0] ADDR_DRIFT        = 12'h02C;
  localparam logic [11:0] ADDR_MAX_PROFILE  = 12'h030;

  localparam logic [2:0] CMD_COMMIT = 3'b001;
  localparam logic [2:0] CMD_START  = 3'b010;
  localparam logic [2:0] CMD_END    = 3'b100;

  // sources
  logic clk_hi;
  logic clk_lo;
  logic aclk;
  bit   core_clocks_on = 1'b1;

  task automatic run_clock(ref logic clk, input real period, input real phase, ref bit running);
    real next_edge;
    next_edge = phase;
    forever begin
      if (!running) begin
        clk = 1'b0;
        wait (running);
        next_edge = $realtime + phase;
      end
      #(next_edge - $realtime);
      clk = 1'b1;
      next_edge += period / 2.0;
      #(next_edge - $realtime);
      clk = 1'b0;
      next_edge += period / 2.0;
    end
  endtask

  bit always_on = 1'b1;

  initial begin
    clk_hi = 1'b0;
    clk_lo = 1'b0;
    aclk   = 1'b0;
    fork
      run_clock(clk_hi, HI_PERIOD, 90.0, core_clocks_on);
      run_clock(clk_lo, LO_PERIOD * 1.000041, 333.0, core_clocks_on);
      run_clock(aclk, AXI_PERIOD * 0.999983, 500.0, always_on);
    join_none
  end

  // clocks and resets of the block
  logic clk_sel;
  logic rst_core_n;
  logic aresetn;
  logic clk_core;
  logic aclk_int;
  logic clk_sleep_int;
  logic clk_lo_active;
  logic core_rst;
  logic axi_rst;
  logic sleep_rst;

  clk_ctrl u_clk (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .scan_clk      (1'b0),
    .clk_sel       (clk_sel),
    .test_mode     (1'b0),
    .rst_core_n    (rst_core_n),
    .aresetn       (aresetn),
    .rst_sleep_n   (1'b1),
    .aclk          (aclk),
    .clk_sleep     (1'b0),
    .clk_core      (clk_core),
    .aclk_int      (aclk_int),
    .clk_sleep_int (clk_sleep_int),
    .clk_lo_active (clk_lo_active),
    .core_rst      (core_rst),
    .axi_rst       (axi_rst),
    .sleep_rst     (sleep_rst)
  );

  // AXI master signals
  logic [11:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;

  // core side
  trp_cfg_t [NUM_TRP-1:0] trp_cfg;
  win_cfg_t               win_cfg;
  logic                   win_active;
  logic                   cmd_start;
  logic                   cmd_end;
  core_status_t           core_status;
  logic                   ps_rd_req;
  logic [7:0]             ps_rd_addr;
  logic                   ps_rd_ack;
  logic [127:0]           ps_rd_data;

  axi_regs dut (
    .aclk          (aclk_int),
    .axi_rst       (axi_rst),
    .clk           (clk_core),
    .core_rst      (core_rst),
    .rst_core_n    (rst_core_n),
    .aresetn       (aresetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .clk_lo_active (clk_lo_active),
    .trp_cfg       (trp_cfg),
    .win_cfg       (win_cfg),
    .win_active    (win_active),
    .cmd_start     (cmd_start),
    .cmd_end       (cmd_end),
    .core_status   (core_status),
    .ps_rd_req     (ps_rd_req),
    .ps_rd_addr    (ps_rd_addr),
    .ps_rd_ack     (ps_rd_ack),
    .ps_rd_data    (ps_rd_data)
  );

  // checks
  int failures = 0;
  int checks = 0;

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t ERROR %s", $realtime, what);
    end
  endtask

  // window stand-in
  int  start_pulses = 0;
  int  end_pulses = 0;
  bit  end_window_now = 1'b0;
  bit  cmd_start_last = 1'b0;
  bit  cmd_end_last = 1'b0;

  always @(posedge clk_core) begin
    if (core_rst === 1'b1) begin
      win_active <= 1'b0;
    end else if (cmd_start === 1'b1) begin
      win_active <= 1'b1;
    end else if (cmd_end === 1'b1 || end_window_now) begin
      win_active <= 1'b0;
    end
    if (cmd_start === 1'b1) start_pulses++;
    if (cmd_end === 1'b1) end_pulses++;
    check(!(cmd_start === 1'b1 && cmd_start_last), "cmd_start longer than one cycle");
    check(!(cmd_end === 1'b1 && cmd_end_last), "cmd_end longer than one cycle");
    cmd_start_last = (cmd_start === 1'b1);
    cmd_end_last = (cmd_end === 1'b1);
  end

  // status stand-in
  logic [5:0]  events = '0;
  logic [15:0] stub_report_drops = 16'h0102;
  logic [15:0] stub_window_count = 16'h0304;
  logic [31:0] stub_period = 32'h9270_1234;
  logic [31:0] stub_phase_step = 32'h0506_0708;
  logic [31:0] stub_drift = 32'h090A_0B0C;
  logic [15:0] stub_max_profile = 16'h1E18;
  logic        stub_prediction_invalid = 1'b0;
  logic        stub_empty_window = 1'b0;

  always_comb begin
    core_status                    = '0;
    core_status.window_active      = win_active;
    core_status.prediction_invalid = stub_prediction_invalid;
    core_status.ev_window_done     = events[0];
    core_status.ev_overrun         = events[1];
    core_status.ev_re_order        = events[2];
    core_status.ev_clk_abort       = events[3];
    core_status.ev_sleep_restart   = events[4];
    core_status.ev_report_drop     = events[5];
    core_status.ev_empty_window    = stub_empty_window;
    core_status.report_drops       = stub_report_drops;
    core_status.window_count       = stub_window_count;
    core_status.period             = stub_period;
    core_status.phase_step         = stub_phase_step;
    core_status.drift              = stub_drift;
    core_status.max_profile        = stub_max_profile;
  end

  // profile-store stand-in with a variable delay
  int          ps_delay_min = 1;
  int          ps_delay_max = 4;
  int          ps_countdown = 0;
  bit          ps_busy = 1'b0;
  logic [7:0]  ps_latched;
  int          ps_reads = 0;

  function automatic logic [31:0] ps_pattern(logic [7:0] address, int word);
    ps_pattern = {address, 6'(word), 2'b01, address ^ 8'h3C, 8'(word * 17 + 5)};
  endfunction

  always @(posedge clk_core) begin
    if (core_rst === 1'b1) begin
      ps_busy = 1'b0;
      ps_rd_ack <= 1'b0;
    end else begin
      ps_rd_ack <= 1'b0;
      if (ps_busy) begin
        check(ps_rd_req === 1'b1 && ps_rd_addr === ps_latched, "profile-store request changed before its acknowledge");
        if (ps_countdown == 0) begin
          ps_rd_ack <= 1'b1;
          ps_rd_data <= {ps_pattern(ps_latched, 3), ps_pattern(ps_latched, 2), ps_pattern(ps_latched, 1), ps_pattern(ps_latched, 0)};
          ps_busy = 1'b0;
          ps_reads++;
        end else begin
          ps_countdown--;
        end
      end else if (ps_rd_req === 1'b1 && ps_rd_ack !== 1'b1) begin
        ps_busy = 1'b1;
        ps_latched = ps_rd_addr;
        ps_countdown = $urandom_range(ps_delay_min, ps_delay_max);
      end
    end
  end

  // working-set loads
  int working_set_loads = 0;

  always @(posedge clk_core) begin
    if (dut.u_core.config_load === 1'b1) working_set_loads++;
  end

  // edge counter of aclk
  longint aclk_edges = 0;
  always @(posedge aclk_int) aclk_edges++;

  // Answer-time bounds of core accesses in aclk cycles, from the accepting
  // edge to the edge that samples the response, as in link_block_tb. A
  // profile-store read also gets the stand-in's delay beyond the macro's.
  localparam int RUNNING_FULL = 20;
  localparam int RUNNING_HALF = 32;
  localparam int STOPPED_FULL = 46;
  localparam int STOPPED_HALF = 57;
  localparam int SHARED_RUNNING = 54;
  localparam int SHARED_STOPPED = 78;

  int stops = 0;
  int in_flight = 0;
  int worst_class [3][2];

  initial worst_class = '{default: 0};

  always @(negedge core_clocks_on or negedge rst_core_n) stops++;

  function automatic int answer_bound(bit stopped, bit shared, bit half, bit is_read);
    int bound;
    if (shared) bound = stopped ? SHARED_STOPPED : SHARED_RUNNING;
    else if (stopped) bound = half ? STOPPED_HALF : STOPPED_FULL;
    else bound = half ? RUNNING_HALF : RUNNING_FULL;
    if (is_read) bound += half ? ps_delay_max : (ps_delay_max + 1) / 2;
    return bound;
  endfunction

  task automatic note_answer(bit stopped, bit shared, bit half, bit is_read, int cycles, string what);
    int group;
    group = shared ? 2 : int'(stopped);
    if (cycles > worst_class[group][half]) worst_class[group][half] = cycles;
    check(cycles <= answer_bound(stopped, shared, half, is_read),
          $sformatf("%s answered after %0d aclk cycles (%s rate, clk_core %s%s)", what, cycles, half ? "half" : "full",
                    stopped ? "stopped" : "running", shared ? ", behind the other channel" : ""));
  endtask

  // AXI master, driven after the falling edge, sampled at the rising edge
  int worst_core_answer = 0;
  int timeout_cycles = 200;

  task automatic drive_idle();
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b1;
  endtask

  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int aw_delay, input int w_delay,
                                 output logic [1:0] response, output longint accept_edge, output int answer_cycles);
    bit aw_done;
    bit w_done;
    int cycles;
    int stops_before;
    bit core;
    bit stopped;
    bit shared;
    bit half;
    core = (address == ADDR_CMD && strobe[0] && data[2:0] != 3'd0);
    aw_done = 1'b0;
    w_done = 1'b0;
    cycles = 0;
    @(negedge aclk_int);
    if (aw_delay == 0) begin
      awaddr = address;
      awvalid = 1'b1;
    end
    if (w_delay == 0) begin
      wdata = data;
      wstrb = strobe;
      wvalid = 1'b1;
    end
    while (!(aw_done && w_done)) begin
      @(posedge aclk_int);
      if (aresetn !== 1'b1) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        response = 2'bzz;
        return;
      end
      if (awvalid && awready) aw_done = 1'b1;
      if (wvalid && wready) w_done = 1'b1;
      accept_edge = aclk_edges;
      cycles++;
      @(negedge aclk_int);
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
      if (!aw_done && cycles >= aw_delay) begin
        awaddr = address;
        awvalid = 1'b1;
      end
      if (!w_done && cycles >= w_delay) begin
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
      end
      if (cycles > timeout_cycles) begin
        check(1'b0, $sformatf("write to %h not accepted", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        response = 2'bxx;
        return;
      end
    end
    stops_before = stops;
    stopped = (core_clocks_on !== 1'b1 || rst_core_n !== 1'b1);
    half = clk_sel;
    if (core) in_flight++;
    shared = (in_flight > 1);
    answer_cycles = 0;
    forever begin
      @(posedge aclk_int);
      answer_cycles++;
      if (in_flight > 1) shared = 1'b1;
      if (aresetn !== 1'b1) begin
        response = 2'bzz;
        break;
      end
      if (bvalid === 1'b1) begin
        response = bresp;
        break;
      end
      if (answer_cycles > timeout_cycles) begin
        check(1'b0, $sformatf("write to %h not answered", address));
        response = 2'bxx;
        break;
      end
    end
    if (core) begin
      in_flight--;
      if (response !== 2'bzz) begin
        note_answer(stopped || stops != stops_before, shared, half, 1'b0, answer_cycles, $sformatf("CMD write %h", data));
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] expected);
    logic [1:0] response;
    longint accept_edge;
    int answer_cycles;
    axi_write_timed(address, data, strobe, 0, 0, response, accept_edge, answer_cycles);
    check(response === expected, $sformatf("write %h to %h answered %b, expected %b", data, address, response, expected));
    if (address == ADDR_CMD && answer_cycles > worst_core_answer) worst_core_answer = answer_cycles;
  endtask

  task automatic axi_read_timed(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                output longint accept_edge, output int answer_cycles);
    int cycles;
    int stops_before;
    bit stopped;
    bit shared;
    bit half;
    cycles = 0;
    @(negedge aclk_int);
    araddr = address;
    arvalid = 1'b1;
    forever begin
      @(posedge aclk_int);
      cycles++;
      if (arready) break;
      if (cycles > timeout_cycles) begin
        check(1'b0, $sformatf("read of %h not accepted", address));
        arvalid = 1'b0;
        response = 2'bxx;
        return;
      end
    end
    accept_edge = aclk_edges;
    stops_before = stops;
    stopped = (core_clocks_on !== 1'b1 || rst_core_n !== 1'b1);
    half = clk_sel;
    if (address[11]) in_flight++;
    shared = (in_flight > 1);
    @(negedge aclk_int);
    arvalid = 1'b0;
    answer_cycles = 0;
    forever begin
      @(posedge aclk_int);
      answer_cycles++;
      if (in_flight > 1) shared = 1'b1;
      if (rvalid === 1'b1) begin
        data = rdata;
        response = rresp;
        break;
      end
      if (answer_cycles > timeout_cycles) begin
        check(1'b0, $sformatf("read of %h not answered", address));
        response = 2'bxx;
        break;
      end
    end
    if (address[11]) begin
      in_flight--;
      note_answer(stopped || stops != stops_before, shared, half, 1'b1, answer_cycles, $sformatf("PS_WINDOW read %h", address));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    longint accept_edge;
    int answer_cycles;
    axi_read_timed(address, data, response, accept_edge, answer_cycles);
    if (address[11] && answer_cycles > worst_core_answer) worst_core_answer = answer_cycles;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(response === expected, $sformatf("read of %h answered %b, expected %b", address, response, expected));
    if (expected == OKAY) begin
      check(data === expected_data, $sformatf("read of %h gave %h, expected %h", address, data, expected_data));
    end
  endtask

  // configuration helpers
  trp_cfg_t [NUM_TRP-1:0] shadow_trp;
  win_cfg_t               shadow_win;
  trp_cfg_t [NUM_TRP-1:0] working_trp;
  win_cfg_t               working_win;
  bit                     working_known = 1'b0;

  function automatic logic [31:0] trp_register(trp_cfg_t cfg, int index);
    trp_register = '0;
    case (index)
      0: trp_register = {18'd0, cfg.l_prs, cfg.l_start, cfg.comb_offset, 1'b0, cfg.comb, cfg.enable};
      1: trp_register = {20'd0, cfg.n_id};
      2: trp_register = {7'd0, cfg.n_prb, 4'd0, cfg.k_start};
      default: trp_register = {20'd0, cfg.w0};
    endcase
  endfunction

  function automatic logic [31:0] window_register(win_cfg_t cfg);
    window_register = {8'd0, cfg.l0, 3'd0, cfg.slot0, cfg.thr_shift, cfg.sym_count};
  endfunction

  function automatic logic [31:0] drift_register(win_cfg_t cfg);
    drift_register = {17'd0, cfg.ref_trp, 2'd0, cfg.gain_shift, cfg.meas_log2, cfg.meas_en, cfg.drift_en};
  endfunction

  task automatic program_trp(int t, trp_cfg_t cfg);
    for (int index = 0; index < 4; index++) begin
      axi_write(12'h100 + 12'(16 * t) + 12'(4 * index), trp_register(cfg, index), 4'hF, OKAY);
    end
    shadow_trp[t] = cfg;
  endtask

  task automatic program_window(win_cfg_t cfg);
    axi_write(ADDR_WINDOW_CFG, window_register(cfg), 4'hF, OKAY);
    axi_write(ADDR_DRIFT_CFG, drift_register(cfg), 4'hF, OKAY);
    shadow_win = cfg;
  endtask

  function automatic trp_cfg_t random_trp(bit valid);
    trp_cfg_t cfg;
    cfg = '0;
    cfg.enable      = 1'b1;
    cfg.comb        = 2'($urandom_range(0, 3));
    cfg.comb_offset = 4'($urandom_range(0, 1));
    cfg.l_start     = 4'($urandom_range(0, 13));
    cfg.l_prs       = 2'($urandom_range(0, 1));
    cfg.n_id        = 12'($urandom);
    cfg.n_prb       = 9'($urandom_range(1, 272));
    cfg.k_start     = 12'($urandom_range(0, 4096 - 12 * int'(cfg.n_prb)));
    cfg.w0          = 12'($urandom);
    if (!valid) begin
      case ($urandom_range(0, 4))
        0: cfg.n_prb = 9'd0;
        1: cfg.k_start = 12'(4096 - 12 * int'(cfg.n_prb) + $urandom_range(1, 12));
        2: cfg.comb_offset = 4'($urandom_range(12, 15));
        3: begin
          cfg.comb = 2'd0;
          cfg.comb_offset = 4'($urandom_range(2, 15));
        end
        default: cfg.n_prb = 9'($urandom_range(342, 511));
      endcase
    end
    return cfg;
  endfunction

  function automatic win_cfg_t random_window();
    win_cfg_t cfg;
    cfg.sym_count  = 8'($urandom);
    cfg.thr_shift  = 4'($urandom);
    cfg.slot0      = 5'($urandom_range(0, 19));
    cfg.l0         = 4'($urandom_range(0, 13));
    cfg.drift_en   = 1'($urandom);
    cfg.meas_en    = 1'($urandom);
    cfg.meas_log2  = 3'($urandom_range(0, 6));
    cfg.gain_shift = 5'($urandom);
    cfg.ref_trp    = 3'($urandom);
    return cfg;
  endfunction

  // reference of the commit checks
  function automatic int prs_length(logic [1:0] code);
    case (code)
      2'd0: return 2;
      2'd1: return 4;
      2'd2: return 6;
      default: return 12;
    endcase
  endfunction

  function automatic bit commit_allowed(trp_cfg_t [NUM_TRP-1:0] trp);
    int count;
    for (int l = 0; l < 14; l++) begin
      count = 0;
      for (int t = 0; t < NUM_TRP; t++) begin
        if (trp[t].enable && ((l - int'(trp[t].l_start)) % 14 + 14) % 14 < prs_length(trp[t].l_prs)) count++;
      end
      if (count > 4) return 1'b0;
    end
    for (int t = 0; t < NUM_TRP; t++) begin
      if (trp[t].enable) begin
        if (trp[t].l_start > 4'd13) return 1'b0;
        if (int'(trp[t].k_start) + 12 * int'(trp[t].n_prb) > 4096) return 1'b0;
        if (trp[t].n_prb == 0) return 1'b0;
        if (int'(trp[t].comb_offset) >= prs_length(trp[t].comb)) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic expect_working_set(string where);
    check(trp_cfg === working_trp && win_cfg === working_win, $sformatf("working set differs %s", where));
  endtask

  task automatic commit(input logic [1:0] expected);
    int loads;
    loads = working_set_loads;
    axi_write(ADDR_CMD, {29'd0, CMD_COMMIT}, 4'hF, expected);
    repeat (3) @(posedge clk_core);
    if (expected == OKAY) begin
      working_trp = shadow_trp;
      working_win = shadow_win;
      working_known = 1'b1;
      check(working_set_loads == loads + 1, "accepted commit did not load the working set once");
    end else begin
      check(working_set_loads == loads, "refused commit changed the working set");
    end
    if (working_known) expect_working_set("after a commit");
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    axi_read(ADDR_STATUS, status, response);
    check(response === OKAY, "STATUS read failed");
  endtask

  task automatic wait_core_ready(int limit);
    int cycles;
    cycles = 0;
    while (dut.u_bus.core_ready !== 1'b1) begin
      @(posedge aclk_int);
      cycles++;
      if (cycles > limit) begin
        check(1'b0, "CORE_READY did not return");
        return;
      end
    end
  endtask

  task automatic aclk_cycles(int count);
    repeat (count) @(posedge aclk_int);
  endtask

  logic [31:0] data;
  logic [1:0]  response;
  longint      accept_write;
  longint      accept_read;
  int          answer_cycles;
  int          lag;
  int          worst_lag;
  int          loads_before;
  int          starts_before;
  int          ends_before;
  int          outcome_old;
  int          outcome_new;
  trp_cfg_t [NUM_TRP-1:0] old_trp;
  win_cfg_t               old_win;
  trp_cfg_t [NUM_TRP-1:0] new_trp;
  win_cfg_t               new_win;
  bit                     allowed;
  int                     worst_ready;
  real                    stop_time;
  int                     stop_loads;
  int                     stop_starts;
  bit                     reset_seen;
  trp_cfg_t [NUM_TRP-1:0] stop_trp;
  win_cfg_t               stop_win;

  task automatic run_reset_and_map();
    // power-up
    $display("axi_regs_tb: power-up");
    #(LO_PERIOD * 6.0);
    rst_core_n = 1'b1;

    // first transfer after aresetn
    $display("axi_regs_tb: first transfer after aresetn");
    @(negedge aclk_int);
    awaddr = ADDR_WINDOW_CFG;
    awvalid = 1'b1;
    wdata = 32'h0012_3456;
    wstrb = 4'hF;
    wvalid = 1'b1;
    araddr = ADDR_ID;
    arvalid = 1'b1;
    #(AXI_PERIOD * 0.3);
    aresetn = 1'b1;
    for (int edge_index = 1; edge_index <= 5; edge_index++) begin
      @(posedge aclk_int);
      if (edge_index < 5) begin
        check(awready === 1'b0 && wready === 1'b0 && arready === 1'b0, $sformatf("ready at edge %0d after aresetn", edge_index));
      end else begin
        check(awready === 1'b1 && wready === 1'b1 && arready === 1'b1, "beat not accepted at the fifth edge after aresetn");
      end
    end
    @(negedge aclk_int);
    drive_idle();
    aclk_cycles(4);
    expect_read(ADDR_WINDOW_CFG, 32'h0010_3456, OKAY);
    wait_core_ready(100);

    // register map
    $display("axi_regs_tb: register map");
    expect_read(ADDR_ID, 32'h4950_5253, OKAY);
    expect_read(ADDR_CMD, 32'd0, OKAY);
    expect_read(ADDR_STATUS_CLR, 32'd0, OKAY);
    expect_read(ADDR_PS_REGION, 32'd0, OKAY);
    expect_read(ADDR_REPORT_DROPS, {16'd0, stub_report_drops}, OKAY);
    expect_read(ADDR_WINDOW_COUNT, {16'd0, stub_window_count}, OKAY);
    expect_read(ADDR_PERIOD, stub_period, OKAY);
    expect_read(ADDR_PHASE_STEP, stub_phase_step, OKAY);
    expect_read(ADDR_DRIFT, stub_drift, OKAY);
    expect_read(ADDR_MAX_PROFILE, {16'd0, stub_max_profile}, OKAY);
    axi_write(ADDR_WINDOW_CFG, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDR_WINDOW_CFG, 32'h00F1_FFFF, OKAY);
    axi_write(ADDR_DRIFT_CFG, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDR_DRIFT_CFG, 32'h0000_73FF, OKAY);
    axi_write(ADDR_PS_REGION, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDR_PS_REGION, 32'h0000_0001, OKAY);
    for (int t = 0; t < NUM_TRP; t++) begin
      axi_write(12'h100 + 12'(16 * t), 32'hFFFF_FFFF, 4'hF, OKAY);
      axi_write(12'h104 + 12'(16 * t), 32'hFFFF_FFFF, 4'hF, OKAY);
      axi_write(12'h108 + 12'(16 * t), 32'hFFFF_FFFF, 4'hF, OKAY);
      axi_write(12'h10C + 12'(16 * t), 32'hFFFF_FFFF, 4'hF, OKAY);
      expect_read(12'h100 + 12'(16 * t), 32'h0000_3FF7, OKAY);
      expect_read(12'h104 + 12'(16 * t), 32'h0000_0FFF, OKAY);
      expect_read(12'h108 + 12'(16 * t), 32'h01FF_0FFF, OKAY);
      expect_read(12'h10C + 12'(16 * t), 32'h0000_0FFF, OKAY);
    end
    axi_write(ADDR_ID, 32'h1234_5678, 4'hF, OKAY);
    expect_read(ADDR_ID, 32'h4950_5253, OKAY);
    axi_write(ADDR_PERIOD, 32'h1234_5678, 4'hF, OKAY);
    expect_read(ADDR_PERIOD, stub_period, OKAY);
    axi_write(12'h034, 32'h1234_5678, 4'hF, OKAY);
    expect_read(12'h034, 32'd0, OKAY);
    axi_write(12'h180, 32'h1234_5678, 4'hF, OKAY);
    expect_read(12'h180, 32'd0, OKAY);
    expect_read(12'h7FC, 32'd0, OKAY);
    axi_write(12'h800, 32'h1234_5678, 4'hF, OKAY);

    // byte strobes
    $display("axi_regs_tb: write strobes");
    axi_write(ADDR_WINDOW_CFG, 32'd0, 4'hF, OKAY);
    axi_write(ADDR_WINDOW_CFG, 32'hFFFF_FFFF, 4'b0001, OKAY);
    expect_read(ADDR_WINDOW_CFG, 32'h0000_00FF, OKAY);
    axi_write(ADDR_WINDOW_CFG, 32'hFFFF_FFFF, 4'b0100, OKAY);
    expect_read(ADDR_WINDOW_CFG, 32'h00F1_00FF, OKAY);
    axi_write(ADDR_WINDOW_CFG, 32'h0000_0A00, 4'b0010, OKAY);
    expect_read(ADDR_WINDOW_CFG, 32'h00F1_0AFF, OKAY);
    axi_write(ADDR_WINDOW_CFG, 32'h0000_0000, 4'b0000, OKAY);
    expect_read(ADDR_WINDOW_CFG, 32'h00F1_0AFF, OKAY);
    axi_write(12'h108, 32'h0123_0ABC, 4'b1001, OKAY);
    expect_read(12'h108, 32'h01FF_0FBC, OKAY);

    // address before data, data before address
    axi_write_timed(ADDR_PS_REGION, 32'd0, 4'hF, 0, 5, response, accept_write, answer_cycles);
    check(response === OKAY, "write with late data");
    expect_read(ADDR_PS_REGION, 32'd0, OKAY);
    axi_write_timed(ADDR_PS_REGION, 32'd1, 4'hF, 4, 0, response, accept_write, answer_cycles);
    check(response === OKAY, "write with late address");
    expect_read(ADDR_PS_REGION, 32'd1, OKAY);
    axi_write(ADDR_PS_REGION, 32'd0, 4'hF, OKAY);

    // write and read of one register at the same edge
    $display("axi_regs_tb: write and read at the same edge");
    axi_write(ADDR_WINDOW_CFG, 32'h0000_1111, 4'hF, OKAY);
    fork
      axi_write_timed(ADDR_WINDOW_CFG, 32'h0000_2222, 4'hF, 0, 0, response, accept_write, answer_cycles);
      axi_read_timed(ADDR_WINDOW_CFG, data, response, accept_read, answer_cycles);
    join
    check(accept_write == accept_read, "write and read not accepted at the same edge");
    check(data === 32'h0000_1111, $sformatf("same-edge read gave %h, expected the old value", data));
    expect_read(ADDR_WINDOW_CFG, 32'h0000_2222, OKAY);
  endtask

  task automatic run_status();
    // sticky status, lag and W1C
    $display("axi_regs_tb: sticky status and STATUS_CLR");
    read_status(data);
    check(data[15:8] === 8'd0, $sformatf("sticky bits %b after reset", data[15:8]));
    check(data[0] === 1'b1, "CORE_READY low with the core running");
    check(data[1] === 1'b0, "CLK_LO_ACTIVE at full rate");
    worst_lag = 0;
    for (int round = 0; round < 24; round++) begin
      int event_index;
      int status_bit;
      event_index = round % 6;
      status_bit = (event_index == 0) ? 8 : event_index + 9;
      if (round == 12) begin
        $display("axi_regs_tb: event to sticky bit within %0d aclk cycles at full rate", worst_lag);
        clk_sel = 1'b1;
        aclk_cycles(12);
        wait_core_ready(100);
      end
      @(posedge clk_core);
      #(1.0);
      events[event_index] = ~events[event_index];
      lag = 0;
      while (dut.u_bus.sticky[status_bit - 8] !== 1'b1 && lag < 100) begin
        @(posedge aclk_int);
        lag++;
      end
      if (lag > worst_lag) worst_lag = lag;
      read_status(data);
      check(data[status_bit] === 1'b1, $sformatf("STATUS bit %0d not set by its event", status_bit));
      axi_write(ADDR_STATUS_CLR, 32'(1) << status_bit, 4'b1101, OKAY);
      read_status(data);
      check(data[status_bit] === 1'b1, "STATUS_CLR without its byte strobe cleared a bit");
      axi_write(ADDR_STATUS_CLR, 32'hFFFF_FFFF ^ (32'(1) << status_bit), 4'hF, OKAY);
      read_status(data);
      check(data[status_bit] === 1'b1, "STATUS_CLR cleared another bit");
      axi_write(ADDR_STATUS_CLR, 32'(1) << status_bit, 4'hF, OKAY);
      read_status(data);
      check(data[14:8] === 7'd0, $sformatf("STATUS_CLR left %b", data[14:8]));
    end
    $display("axi_regs_tb: event to sticky bit within %0d aclk cycles at both rates", worst_lag);
    clk_sel = 1'b0;
    aclk_cycles(12);
    wait_core_ready(100);

    // EMPTY_WINDOW is the window-done event taken with the empty level. The
    // level turns over two core cycles after the event, as when the next
    // window starts, which must not change the outcome.
    $display("axi_regs_tb: EMPTY_WINDOW with the window-done event");
    for (int round = 0; round < 4; round++) begin
      bit empty;
      empty = (round % 2 == 0);
      stub_empty_window = empty;
      @(posedge clk_core);
      #(1.0);
      events[0] = ~events[0];
      @(posedge clk_core);
      @(posedge clk_core);
      #(1.0);
      stub_empty_window = !empty;
      lag = 0;
      while (dut.u_bus.sticky[0] !== 1'b1 && lag < 100) begin
        @(posedge aclk_int);
        lag++;
      end
      if (lag > worst_lag) worst_lag = lag;
      check(dut.u_bus.sticky[7] === empty,
            $sformatf("EMPTY_WINDOW %b in the cycle of WINDOW_DONE, expected %b", dut.u_bus.sticky[7], empty));
      aclk_cycles(20);
      read_status(data);
      check(data[8] === 1'b1 && data[15] === empty,
            $sformatf("WINDOW_DONE %b and EMPTY_WINDOW %b after an event with the empty level %b", data[8], data[15], empty));
      if (empty) begin
        axi_write(ADDR_STATUS_CLR, 32'h0000_8000, 4'b1101, OKAY);
        read_status(data);
        check(data[15] === 1'b1, "STATUS_CLR without byte 1 cleared EMPTY_WINDOW");
        axi_write(ADDR_STATUS_CLR, 32'hFFFF_7FFF, 4'hF, OKAY);
        read_status(data);
        check(data[15] === 1'b1 && data[14:8] === 7'd0, $sformatf("STATUS_CLR of the other bits left %b", data[15:8]));
      end
      axi_write(ADDR_STATUS_CLR, 32'h0000_FF00, 4'hF, OKAY);
      read_status(data);
      check(data[15:8] === 8'd0, $sformatf("STATUS_CLR left %b", data[15:8]));
    end
    stub_empty_window = 1'b0;

    // leave an odd toggle behind, which no later reset may report as an event
    @(posedge clk_core);
    #(1.0);
    events[2] = ~events[2];
    aclk_cycles(20);
    axi_write(ADDR_STATUS_CLR, 32'h0000_7F00, 4'hF, OKAY);
    check(worst_lag <= 16, "status lags by more than 16 aclk cycles");
    stub_prediction_invalid = 1'b1;
    aclk_cycles(20);
    read_status(data);
    check(data[3] === 1'b1, "PREDICTION_INVALID not mirrored");
    stub_prediction_invalid = 1'b0;
  endtask

  task automatic run_commands();
    // commands
    $display("axi_regs_tb: commands");
    axi_write(ADDR_CMD, {29'd0, CMD_START}, 4'hF, SLVERR);
    axi_write(ADDR_CMD, {29'd0, CMD_END}, 4'hF, SLVERR);
    axi_write(ADDR_CMD, 32'd0, 4'hF, OKAY);
    axi_write(ADDR_CMD, 32'd7, 4'b1110, OKAY);
    check(start_pulses == 0 && end_pulses == 0, "refused command reached the core");
    for (int t = 0; t < NUM_TRP; t++) begin
      program_trp(t, (t < 4) ? random_trp(1'b1) : trp_cfg_t'(0));
    end
    program_window(random_window());
    commit(OKAY);
    read_status(data);
    check(data[9] === 1'b0, "COMMIT_REFUSED after an accepted commit");
    starts_before = start_pulses;
    axi_write(ADDR_CMD, {29'd0, CMD_START}, 4'hF, OKAY);
    check(start_pulses == starts_before + 1, "START did not pulse cmd_start once");
    check(win_active === 1'b1, "window not active after START");
    axi_write(ADDR_CMD, {29'd0, CMD_START}, 4'hF, SLVERR);
    program_trp(5, random_trp(1'b1));
    commit(SLVERR);
    program_trp(5, trp_cfg_t'(0));
    read_status(data);
    check(data[9] === 1'b1, "COMMIT_REFUSED not set by a commit in a window");
    check(data[2] === 1'b1, "WINDOW_ACTIVE not mirrored");
    axi_write(ADDR_STATUS_CLR, 32'h0000_0200, 4'hF, OKAY);
    ends_before = end_pulses;
    axi_write(ADDR_CMD, {29'd0, CMD_END}, 4'hF, OKAY);
    check(end_pulses == ends_before + 1, "END did not pulse cmd_end once");
    check(win_active === 1'b0, "window still active after END");
    axi_write(ADDR_CMD, {29'd0, CMD_END}, 4'hF, SLVERR);

    // commands in one write act in order
    starts_before = start_pulses;
    ends_before = end_pulses;
    axi_write(ADDR_CMD, 32'd7, 4'hF, OKAY);
    working_trp = shadow_trp;
    working_win = shadow_win;
    expect_working_set("after COMMIT, START and END in one write");
    check(start_pulses == starts_before + 1 && end_pulses == ends_before + 1, "combined command pulses");
    program_trp(6, random_trp(1'b0));
    starts_before = start_pulses;
    axi_write(ADDR_CMD, 32'd3, 4'hF, SLVERR);
    check(start_pulses == starts_before + 1, "START after a refused COMMIT in one write");
    expect_working_set("after a refused COMMIT with START");
    end_window_now = 1'b1;
    repeat (2) @(posedge clk_core);
    end_window_now = 1'b0;
    program_trp(6, trp_cfg_t'(0));
  endtask

  task automatic run_commit_checks();
    // commit checks against the reference
    $display("axi_regs_tb: commit checks");
    begin
      trp_cfg_t cfg;
      // four TRPs on symbols 12, 13, 0, 1 wrap, a fifth on symbol 1
      for (int t = 0; t < NUM_TRP; t++) begin
        cfg = random_trp(1'b1);
        cfg.enable = (t < 4);
        cfg.l_start = 4'd12;
        cfg.l_prs = 2'd1;
        program_trp(t, cfg);
      end
      commit(OKAY);
      cfg = random_trp(1'b1);
      cfg.l_start = 4'd1;
      cfg.l_prs = 2'd0;
      program_trp(4, cfg);
      commit(SLVERR);
      cfg.l_start = 4'd2;
      program_trp(4, cfg);
      commit(OKAY);
      // the fifth TRP crowds only symbols 12 and 13
      cfg.l_start = 4'd12;
      program_trp(4, cfg);
      commit(SLVERR);
      // a long TRP that wraps onto symbol 0
      cfg.l_start = 4'd5;
      cfg.l_prs = 2'd3;
      program_trp(4, cfg);
      commit(SLVERR);
      cfg.enable = 1'b0;
      program_trp(4, cfg);
      commit(OKAY);
      // band end exactly at 4096, then one past
      cfg = shadow_trp[0];
      cfg.n_prb = 9'd272;
      cfg.k_start = 12'd832;
      program_trp(0, cfg);
      commit(OKAY);
      cfg.k_start = 12'd833;
      program_trp(0, cfg);
      commit(SLVERR);
      cfg.enable = 1'b0;
      program_trp(0, cfg);
      commit(OKAY);
      cfg.enable = 1'b1;
      cfg.k_start = 12'd0;
      cfg.n_prb = 9'd0;
      program_trp(0, cfg);
      commit(SLVERR);
      cfg.n_prb = 9'd1;
      cfg.comb = 2'd3;
      cfg.comb_offset = 4'd11;
      program_trp(0, cfg);
      commit(OKAY);
      cfg.comb_offset = 4'd12;
      program_trp(0, cfg);
      commit(SLVERR);
      cfg.comb = 2'd2;
      cfg.comb_offset = 4'd6;
      program_trp(0, cfg);
      commit(SLVERR);
      cfg.comb_offset = 4'd5;
      program_trp(0, cfg);
      commit(OKAY);
      // four TRPs on symbols 13 and 0, then a fifth with l_start 15 or 14,
      // which is refused as a symbol outside the slot
      for (int t = 0; t < NUM_TRP; t++) begin
        cfg = random_trp(1'b1);
        cfg.enable = (t < 5);
        cfg.l_start = (t < 4) ? 4'd13 : 4'd15;
        cfg.l_prs = 2'd0;
        program_trp(t, cfg);
      end
      commit(SLVERR);
      cfg = shadow_trp[4];
      cfg.l_start = 4'd14;
      program_trp(4, cfg);
      commit(SLVERR);
      cfg.enable = 1'b0;
      program_trp(4, cfg);
      commit(OKAY);

      // window start outside the frame
      begin
        win_cfg_t window;
        window = random_window();
        window.slot0 = 5'd20;
        program_window(window);
        commit(SLVERR);
        window.slot0 = 5'd19;
        window.l0 = 4'd14;
        program_window(window);
        commit(SLVERR);
        window.l0 = 4'd13;
        program_window(window);
        commit(OKAY);
      end

      // random sets, about half of them refused
      for (int round = 0; round < 60; round++) begin
        int count;
        count = $urandom_range(1, 8);
        for (int t = 0; t < NUM_TRP; t++) begin
          cfg = random_trp(($urandom_range(0, 9) != 0));
          cfg.enable = (t < count);
          if ($urandom_range(0, 1) == 1) cfg.l_prs = 2'($urandom_range(0, 3));
          program_trp(t, cfg);
        end
        if ($urandom_range(0, 3) == 0) program_window(random_window());
        allowed = commit_allowed(shadow_trp);
        commit(allowed ? OKAY : SLVERR);
      end
    end
  endtask

  task automatic run_profile_reads();
    // profile-store reads
    $display("axi_regs_tb: profile-store reads");
    ps_delay_min = 1;
    ps_delay_max = 4;
    for (int round = 0; round < 24; round++) begin
      logic [11:0] address;
      logic        region;
      region = 1'($urandom);
      address = 12'h800 | 12'($urandom_range(0, 511) * 4);
      axi_write(ADDR_PS_REGION, {31'd0, region}, 4'hF, OKAY);
      expect_read(address, ps_pattern({region, address[10:4]}, int'(address[3:2])), OKAY);
    end
    axi_write(ADDR_PS_REGION, 32'd0, 4'hF, OKAY);
    ps_delay_min = 20;
    ps_delay_max = 30;
    expect_read(12'hFFC, ps_pattern({1'b0, 7'h7F}, 3), OKAY);
    ps_delay_min = 1;
    ps_delay_max = 4;

    // a read and a command together
    fork
      begin
        axi_write(ADDR_CMD, {29'd0, CMD_END}, 4'hF, SLVERR);
      end
      begin
        expect_read(12'h810, ps_pattern(8'h01, 0), OKAY);
      end
    join
  endtask

  task automatic run_core_reset();
    // the core in reset
    $display("axi_regs_tb: core reset");
    old_trp = trp_cfg;
    old_win = win_cfg;
    @(negedge aclk_int);
    rst_core_n = 1'b0;
    aclk_cycles(3);
    read_status(data);
    check(data[0] === 1'b0, "CORE_READY high with the core in reset");
    axi_write(ADDR_CMD, {29'd0, CMD_COMMIT}, 4'hF, SLVERR);
    expect_read(12'h800, 32'd0, SLVERR);
    expect_read(ADDR_CMD, 32'd0, SLVERR);
    expect_read(ADDR_ID, 32'h4950_5253, OKAY);
    aclk_cycles(10);
    rst_core_n = 1'b1;
    @(negedge core_rst);
    lag = 0;
    while (dut.u_bus.core_ready !== 1'b1 && lag < 100) begin
      @(posedge aclk_int);
      lag++;
    end
    $display("axi_regs_tb: CORE_READY %0d aclk cycles after the core left reset", lag);
    check(lag <= 24, "CORE_READY later than 24 aclk cycles after the core reset");
    check(trp_cfg === old_trp && win_cfg === old_win, "core reset changed the working set");
    axi_write(ADDR_CMD, {29'd0, CMD_START}, 4'hF, SLVERR);
    expect_read(12'h804, ps_pattern(8'h00, 1), OKAY);

    // core reset released while the core clocks are stopped
    for (int round = 0; round < 4; round++) begin
      clk_sel = round[0];
      aclk_cycles(12);
      wait_core_ready(200);
      rst_core_n = 1'b0;
      #(LO_PERIOD * 5.0);
      core_clocks_on = 1'b0;
      aclk_cycles(4);
      rst_core_n = 1'b1;
      aclk_cycles(30);
      check(dut.u_bus.core_ready !== 1'b1, "CORE_READY high with the core clocks stopped");
      core_clocks_on = 1'b1;
      reset_seen = 1'b0;
      while (!(reset_seen && core_rst === 1'b0)) begin
        @(posedge aclk_int);
        if (core_rst === 1'b1) reset_seen = 1'b1;
        check(dut.u_bus.core_ready !== 1'b1, "CORE_READY high before the core left reset");
      end
      wait_core_ready(24);
      expect_read(12'h860, ps_pattern(8'h06, 0), OKAY);
    end

    // rst_core_n alone in mid-commit and mid-window
    $display("axi_regs_tb: rst_core_n alone during commits");
    worst_ready = 0;
    outcome_old = 0;
    outcome_new = 0;
    for (int round = 0; round < 24; round++) begin
      clk_sel = round[0];
      aclk_cycles(12);
      wait_core_ready(200);
      old_trp = trp_cfg;
      old_win = win_cfg;
      for (int t = 0; t < NUM_TRP; t++) begin
        program_trp(t, (t < 3) ? random_trp(1'b1) : trp_cfg_t'(0));
      end
      program_window(random_window());
      new_trp = shadow_trp;
      new_win = shadow_win;
      starts_before = start_pulses;
      fork
        begin
          axi_write_timed(ADDR_CMD, 32'd3, 4'hF, 0, 0, response, accept_write, answer_cycles);
        end
        begin
          aclk_cycles($urandom_range(2, 16));
          #(real'($urandom_range(0, 1600)));
          rst_core_n = 1'b0;
          #(LO_PERIOD * 5.0);
          rst_core_n = 1'b1;
          // CORE_READY stays low until the core has left reset
          reset_seen = 1'b0;
          while (!(reset_seen && core_rst === 1'b0)) begin
            @(posedge aclk_int);
            if (core_rst === 1'b1) reset_seen = 1'b1;
            check(dut.u_bus.core_ready !== 1'b1, "CORE_READY high before the core left reset");
          end
          lag = 0;
          while (dut.u_bus.core_ready !== 1'b1 && lag < 100) begin
            @(posedge aclk_int);
            lag++;
          end
          if (lag > worst_ready) worst_ready = lag;
        end
      join
      aclk_cycles(40);
      if (trp_cfg === old_trp && win_cfg === old_win) begin
        outcome_old++;
      end else begin
        check(trp_cfg === new_trp && win_cfg === new_win, "mixed working set after rst_core_n");
        outcome_new++;
      end
      if (response === OKAY) begin
        check(trp_cfg === new_trp && win_cfg === new_win && start_pulses == starts_before + 1,
              "OKAY answer but the commit or start did not happen");
      end
      end_window_now = 1'b1;
      repeat (2) @(posedge clk_core);
      end_window_now = 1'b0;
      axi_write(ADDR_CMD, {29'd0, CMD_START}, 4'hF, SLVERR);
    end
    $display("axi_regs_tb: rst_core_n in mid-commit left the old set %0d times and the new set %0d times", outcome_old, outcome_new);
    $display("axi_regs_tb: CORE_READY at most %0d aclk cycles after the core left reset, at both rates", worst_ready);
    check(worst_ready <= 24, "CORE_READY later than 24 aclk cycles after the core reset");
    clk_sel = 1'b0;
    aclk_cycles(20);
    wait_core_ready(200);
    commit(OKAY);
  endtask

  task automatic run_aresetn();
    // aresetn alone in mid-commit and mid-window
    $display("axi_regs_tb: aresetn alone during commits");
    outcome_old = 0;
    outcome_new = 0;
    for (int round = 0; round < 24; round++) begin
      old_trp = trp_cfg;
      old_win = win_cfg;
      for (int t = 0; t < NUM_TRP; t++) begin
        program_trp(t, (t < 4) ? random_trp(1'b1) : trp_cfg_t'(0));
      end
      program_window(random_window());
      new_trp = shadow_trp;
      new_win = shadow_win;
      starts_before = start_pulses;
      ends_before = end_pulses;
      if (round % 2 == 1) begin
        axi_write(ADDR_CMD, {29'd0, CMD_START}, 4'hF, OKAY);
        starts_before = start_pulses;
      end
      fork
        begin
          axi_write_timed(ADDR_CMD, {29'd0, CMD_COMMIT}, 4'hF, 0, 0, response, accept_write, answer_cycles);
        end
        begin
          aclk_cycles($urandom_range(1, 20));
          #(real'($urandom_range(0, 1600)));
          aresetn = 1'b0;
          #(AXI_PERIOD * 3.0);
          aresetn = 1'b1;
        end
      join
      @(negedge aclk_int);
      drive_idle();
      loads_before = working_set_loads;
      aclk_cycles(60);
      check(working_set_loads == loads_before, "working set changed after aresetn");
      if (trp_cfg === old_trp && win_cfg === old_win) begin
        outcome_old++;
      end else begin
        check(trp_cfg === new_trp && win_cfg === new_win, "mixed working set after aresetn");
        check(round % 2 == 0, "commit accepted during a window");
        outcome_new++;
      end
      check(start_pulses == starts_before && end_pulses == ends_before, "command pulse after aresetn");
      if (round % 2 == 1) begin
        check(win_active === 1'b1, "window did not continue through aresetn");
      end
      expect_read(ADDR_WINDOW_CFG, 32'd0, OKAY);
      expect_read(12'h100, 32'd0, OKAY);
      read_status(data);
      check(data[15:8] === 8'd0, "sticky bits after aresetn");
      check(data[0] === 1'b1, "CORE_READY low after aresetn with the core running");
      shadow_trp = '0;
      shadow_win = '0;
      if (round % 2 == 1) begin
        axi_write(ADDR_CMD, {29'd0, CMD_END}, 4'hF, OKAY);
      end
    end
    $display("axi_regs_tb: aresetn in mid-commit left the old set %0d times and the new set %0d times", outcome_old, outcome_new);

    // a commit presented at the first edge that can take it after aresetn
    for (int round = 0; round < 4; round++) begin
      clk_sel = round[0];
      aclk_cycles(12);
      wait_core_ready(200);
      @(negedge aclk_int);
      aresetn = 1'b0;
      aclk_cycles(3);
      @(negedge aclk_int);
      aresetn = 1'b1;
      loads_before = working_set_loads;
      axi_write_timed(ADDR_CMD, {29'd0, CMD_COMMIT}, 4'hF, 0, 0, response, accept_write, answer_cycles);
      check(response === OKAY, "commit right after aresetn refused");
      check(answer_cycles <= 40, $sformatf("commit right after aresetn answered after %0d aclk cycles", answer_cycles));
      check(working_set_loads == loads_before + 1, "commit right after aresetn did not load");
      $display("axi_regs_tb: commit at the first edge after aresetn answered after %0d aclk cycles, clk_sel %0d", answer_cycles, clk_sel);
    end
    shadow_trp = '0;
    shadow_win = '0;
    working_trp = '0;
    working_win = '0;
    expect_working_set("after commits following aresetn");
  endtask

  task automatic run_clock_stop();
    // clk_core stopped
    $display("axi_regs_tb: clk_core stopped");
    for (int round = 0; round < 8; round++) begin
      clk_sel = round[0];
      aclk_cycles(12);
      wait_core_ready(200);
      @(negedge aclk_int);
      core_clocks_on = 1'b0;
      stop_time = $realtime;
      aclk_cycles(5);
      axi_read_timed(12'h820, data, response, accept_read, answer_cycles);
      check(response === SLVERR, "read with clk_core stopped not answered SLVERR");
      check(answer_cycles <= 40, $sformatf("SLVERR after %0d aclk cycles", answer_cycles));
      if (answer_cycles > worst_core_answer) worst_core_answer = answer_cycles;
      axi_write(ADDR_CMD, {29'd0, CMD_COMMIT}, 4'hF, SLVERR);
      read_status(data);
      check(data[0] === 1'b0, "CORE_READY high with clk_core stopped");
      aclk_cycles($urandom_range(10, 60));
      core_clocks_on = 1'b1;
      wait_core_ready(100);
      expect_read(12'h830, ps_pattern(8'h03, 0), OKAY);
      expect_read(12'h8FC, ps_pattern(8'h0F, 3), OKAY);
    end

    // clk_core stopped in mid-command, with a slow profile-store read
    outcome_old = 0;
    outcome_new = 0;
    for (int round = 0; round < 16; round++) begin
      clk_sel = round[0];
      aclk_cycles(12);
      wait_core_ready(200);
      commit(OKAY);
      old_trp = trp_cfg;
      old_win = win_cfg;
      program_trp(round % 4, random_trp(1'b1));
      new_trp = shadow_trp;
      new_win = shadow_win;
      starts_before = start_pulses;
      ps_delay_min = 6;
      ps_delay_max = 12;
      fork
        axi_write_timed(ADDR_CMD, 32'd3, 4'hF, 0, 0, response, accept_write, answer_cycles);
        begin
          // stop right after the edge that holds the verdict, after the
          // edge that acts on it, or at random
          if (round % 4 == 0) begin
            @(posedge clk_core);
            #(1.0);
            while (dut.u_core.answer_due !== 1'b1) begin
              @(posedge clk_core);
              #(1.0);
            end
          end else if (round % 4 == 1) begin
            @(posedge clk_core);
            #(1.0);
            while (dut.u_core.start_pending !== 1'b1) begin
              @(posedge clk_core);
              #(1.0);
            end
          end else begin
            aclk_cycles($urandom_range(2, 22));
            #(real'($urandom_range(0, 1600)));
          end
          core_clocks_on = 1'b0;
          #(LO_PERIOD);
          stop_loads = working_set_loads;
          stop_starts = start_pulses;
          stop_trp = trp_cfg;
          stop_win = win_cfg;
        end
      join
      aclk_cycles($urandom_range(20, 40));
      core_clocks_on = 1'b1;
      wait_core_ready(100);
      aclk_cycles(20);
      if (response === OKAY) begin
        check(trp_cfg === new_trp && win_cfg === new_win && start_pulses == starts_before + 1,
              "OKAY answer but the command did not act");
        outcome_new++;
      end else begin
        check(working_set_loads == stop_loads && start_pulses == stop_starts && trp_cfg === stop_trp && win_cfg === stop_win,
              "SLVERR answer and the command acted after the restart");
        check(trp_cfg === old_trp && win_cfg === old_win || trp_cfg === new_trp && win_cfg === new_win,
              "mixed working set after a clock stop");
        outcome_old++;
      end
      end_window_now = 1'b1;
      repeat (2) @(posedge clk_core);
      end_window_now = 1'b0;
      fork
        axi_read_timed(12'h840, data, response, accept_read, answer_cycles);
        begin
          aclk_cycles($urandom_range(1, 12));
          core_clocks_on = 1'b0;
          aclk_cycles($urandom_range(20, 40));
          core_clocks_on = 1'b1;
        end
      join
      check(response === SLVERR || data === ps_pattern(8'h04, 0), "read across a clock stop gave a wrong word");
      wait_core_ready(100);
      expect_read(12'h850, ps_pattern(8'h05, 0), OKAY);
      ps_delay_min = 1;
      ps_delay_max = 4;
    end

    $display("axi_regs_tb: commands across a clock stop answered SLVERR %0d times and OKAY %0d times", outcome_old, outcome_new);

    // aresetn while clk_core is stopped after deciding a load, then a commit
    // of a refused set before the clock runs again
    $display("axi_regs_tb: aresetn with clk_core stopped in mid-commit");
    for (int round = 0; round < 4; round++) begin
      clk_sel = round[0];
      aclk_cycles(12);
      wait_core_ready(200);
      program_trp(0, random_trp(1'b1));
      commit(OKAY);
      program_trp(0, random_trp(1'b1));
      new_trp = shadow_trp;
      new_win = shadow_win;
      fork
        axi_write_timed(ADDR_CMD, {29'd0, CMD_COMMIT}, 4'hF, 0, 0, response, accept_write, answer_cycles);
        begin
          @(posedge clk_core);
          #(1.0);
          while (dut.u_core.config_load !== 1'b1) begin
            @(posedge clk_core);
            #(1.0);
          end
          core_clocks_on = 1'b0;
          aclk_cycles(2);
          aresetn = 1'b0;
          aclk_cycles(3);
          aresetn = 1'b1;
        end
      join
      @(negedge aclk_int);
      drive_idle();
      shadow_trp = '0;
      shadow_win = '0;
      fork
        begin
          axi_write(12'h100, 32'd1, 4'hF, OKAY);
          axi_write_timed(ADDR_CMD, {29'd0, CMD_COMMIT}, 4'hF, 0, 0, response, accept_write, answer_cycles);
          check(response === SLVERR, "commit of a refused set after aresetn not answered SLVERR");
        end
        begin
          aclk_cycles(13);
          core_clocks_on = 1'b1;
          aclk_cycles(4);
          check(trp_cfg === new_trp && win_cfg === new_win, "working set after a restart is not the interrupted commit");
        end
      join
      check(trp_cfg === new_trp && win_cfg === new_win, "refused commit after aresetn changed the working set");
      shadow_trp = '0;
      axi_write(12'h100, 32'd0, 4'hF, OKAY);
    end
  endtask

  int phase = 0;

  initial begin
    drive_idle();
    clk_sel = 1'b0;
    rst_core_n = 1'b0;
    aresetn = 1'b0;
    shadow_trp = '0;
    shadow_win = '0;

    run_reset_and_map();
    phase = 1;
  end

  // Each group runs in its own process, one after the other, which keeps
  // the compiled processes small.
  initial begin
    wait (phase == 1);
    run_status();
    phase = 2;
  end

  initial begin
    wait (phase == 2);
    run_commands();
    phase = 3;
  end

  initial begin
    wait (phase == 3);
    run_commit_checks();
    phase = 4;
  end

  initial begin
    wait (phase == 4);
    run_profile_reads();
    phase = 5;
  end

  initial begin
    wait (phase == 5);
    run_core_reset();
    phase = 6;
  end

  initial begin
    wait (phase == 6);
    run_aresetn();
    phase = 7;
  end

  initial begin
    wait (phase == 7);
    run_clock_stop();
    phase = 8;
  end

  initial begin
    wait (phase == 8);
    $display("axi_regs_tb: core accesses answered within %0d aclk cycles", worst_core_answer);
    $display("axi_regs_tb: core accesses with clk_core running answered within %0d aclk cycles at full rate, %0d at half rate",
             worst_class[0][0], worst_class[0][1]);
    $display("axi_regs_tb: core accesses with clk_core stopped answered within %0d aclk cycles at full rate, %0d at half rate",
             worst_class[1][0], worst_class[1][1]);
    $display("axi_regs_tb: core accesses behind the other channel answered within %0d aclk cycles at full rate, %0d at half rate",
             worst_class[2][0], worst_class[2][1]);
    check(worst_core_answer <= 40, "core access answered later than 40 aclk cycles");
    $display("axi_regs_tb: %0d profile-store reads, %0d working-set loads", ps_reads, working_set_loads);
    $display("axi_regs_tb: %0d checks", checks);
    $display("axi_regs_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "axi_regs_tb failed");
    end
    $finish;
  end

endmodule
