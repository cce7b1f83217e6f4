// Register link reset structure testbench
`timescale 1ps / 1fs

// A reference copy of axi_regs and a row of probe copies run on the same
// inputs. Each probe gets one raw reset at its own random time: rst_core_n,
// aresetn, or the cancel into the core side. Until the reset has passed the two plain stages of its
// chain, that is through the second edge of the receiving clock, every
// register, clock-gate enable and command output of the probe must equal the
// reference's.
`define CORE_REGS(p) {p.u_core.state, p.u_core.answer, p.u_core.answer_ok, p.u_core.answer_data, \
  p.u_core.op_cmd, p.u_core.op_ps_addr, p.u_core.op_ps_word, p.u_core.status_request, p.u_core.status_held, \
  p.u_core.activity, p.u_core.activity_count, p.u_core.event_toggle_last, p.u_core.event_pending, \
  p.u_core.committed, p.u_core.ps_busy, p.u_core.ps_rd_addr, p.u_core.trp_cfg, p.u_core.win_cfg, \
  p.u_core.u_request_sync.stage, p.u_core.u_status_ack_sync.stage, p.u_core.u_check.running, \
  p.u_core.u_check.step, p.u_core.u_check.done, p.u_core.u_check.pass, p.u_core.u_check.failed}

`define CORE_LIVE(p) {p.u_core.cmd_start, p.u_core.cmd_end, p.u_core.u_config_gate.en, \
  p.u_core.u_status_gate.en, p.u_core.ps_rd_req}

`define BUS_REGS(p) {p.u_bus.request, p.u_bus.request_ps, p.u_bus.request_cmd, p.u_bus.request_ps_addr, \
  p.u_bus.request_ps_word, p.u_bus.hold_trp, p.u_bus.hold_win, p.u_bus.status_ack, p.u_bus.status_copy, \
  p.u_bus.cancel, p.u_bus.activity_last, p.u_bus.activity_warm, p.u_bus.quiet_count, p.u_bus.activity_once, \
  p.u_bus.link_warm, p.u_bus.link_fresh, p.u_bus.write_step, p.u_bus.read_step, p.u_bus.b_valid, \
  p.u_bus.b_resp, p.u_bus.r_valid, p.u_bus.r_resp, p.u_bus.r_data, p.u_bus.sticky, p.u_bus.shadow_win, \
  p.u_bus.shadow_trp, p.u_bus.ps_region, p.u_bus.aw_full, p.u_bus.aw_word, p.u_bus.w_full, p.u_bus.w_data, \
  p.u_bus.ar_full, p.u_bus.ar_word, p.u_bus.u_lo_active_sync.stage}

`define BUS_SYNCS(p) {p.u_bus.u_answer_sync.stage, p.u_bus.u_status_sync.stage, p.u_bus.u_activity_sync.stage}

`define CORE_TO_BUS(p) {p.u_core.answer, p.u_core.answer_ok, p.u_core.answer_data, p.u_core.status_request, \
  p.u_core.status_held, p.u_core.activity}

`define BUS_LIVE(p) {p.u_bus.u_hold_gate.en, p.u_bus.u_shadow_gate.en}

module link_reset_tb;
  import ibiza_pkg::*;

  localparam real HI_PERIOD  = 813.802;
  localparam real LO_PERIOD  = 1627.604;
  localparam real AXI_PERIOD = 1627.604;
  localparam int  PROBES     = 39;

  localparam int KIND_CORE   = 0;
  localparam int KIND_AXI    = 1;
  localparam int KIND_CANCEL = 2;

  // sources
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic aclk = 1'b0;

  initial begin
    #90.0;
    forever #(HI_PERIOD / 2.0) clk_hi = ~clk_hi;
  end

  initial begin
    #333.0;
    forever #(LO_PERIOD * 1.000041 / 2.0) clk_lo = ~clk_lo;
  end

  initial begin
    #500.0;
    forever #(AXI_PERIOD * 0.999983 / 2.0) aclk = ~aclk;
  end

  // clocks and resets of the block
  logic clk_sel = 1'b0;
  logic rst_core_n = 1'b0;
  logic aresetn = 1'b0;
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

  // AXI master signals, shared by every copy
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        bready = 1'b1;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        rready = 1'b1;

  // core side stand-ins, driven by the reference
  logic                   win_active;
  core_status_t           core_status;
  logic                   ps_rd_ack;
  logic [127:0]           ps_rd_data;

  // reference copy
  logic                   awready;
  logic                   wready;
  logic [1:0]             bresp;
  logic                   bvalid;
  logic                   arready;
  logic [31:0]            rdata;
  logic [1:0]             rresp;
  logic                   rvalid;
  trp_cfg_t [NUM_TRP-1:0] trp_cfg;
  win_cfg_t               win_cfg;
  logic                   cmd_start;
  logic                   cmd_end;
  logic                   ps_rd_req;
  logic [7:0]             ps_rd_addr;

  axi_regs reference (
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

  // probe copies, each with its own raw reset
  bit probe_core_n [PROBES];
  bit probe_aresetn [PROBES];
  bit probe_cancel [PROBES];

  for (genvar k = 0; k < PROBES; k++) begin : g_probe
    logic                   awready_probe;
    logic                   wready_probe;
    logic [1:0]             bresp_probe;
    logic                   bvalid_probe;
    logic                   arready_probe;
    logic [31:0]            rdata_probe;
    logic [1:0]             rresp_probe;
    logic                   rvalid_probe;
    trp_cfg_t [NUM_TRP-1:0] trp_cfg_probe;
    win_cfg_t               win_cfg_probe;
    logic                   cmd_start_probe;
    logic                   cmd_end_probe;
    logic                   ps_rd_req_probe;
    logic [7:0]             ps_rd_addr_probe;

    axi_regs dut (
      .aclk          (aclk_int),
      .axi_rst       (axi_rst),
      .clk           (clk_core),
      .core_rst      (core_rst),
      .rst_core_n    (rst_core_n & probe_core_n[k]),
      .aresetn       (aresetn & probe_aresetn[k]),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .s_axi_awaddr  (awaddr),
      .s_axi_awvalid (awvalid),
      .s_axi_awready (awready_probe),
      .s_axi_wdata   (wdata),
      .s_axi_wstrb   (wstrb),
      .s_axi_wvalid  (wvalid),
      .s_axi_wready  (wready_probe),
      .s_axi_bresp   (bresp_probe),
      .s_axi_bvalid  (bvalid_probe),
      .s_axi_bready  (bready),
      .s_axi_araddr  (araddr),
      .s_axi_arvalid (arvalid),
      .s_axi_arready (arready_probe),
      .s_axi_rdata   (rdata_probe),
      .s_axi_rresp   (rresp_probe),
      .s_axi_rvalid  (rvalid_probe),
      .s_axi_rready  (rready),
      .clk_lo_active (clk_lo_active),
      .trp_cfg       (trp_cfg_probe),
      .win_cfg       (win_cfg_probe),
      .win_active    (win_active),
      .cmd_start     (cmd_start_probe),
      .cmd_end       (cmd_end_probe),
      .core_status   (core_status),
      .ps_rd_req     (ps_rd_req_probe),
      .ps_rd_addr    (ps_rd_addr_probe),
      .ps_rd_ack     (ps_rd_ack),
      .ps_rd_data    (ps_rd_data)
    );

    // the cancel is an aclk register of the AXI side, forced here
    always @(posedge probe_cancel[k]) force dut.cancel = 1'b1;

    // register views against the reference
    wire core_regs_equal = (`CORE_REGS(dut) === `CORE_REGS(reference));
    wire core_live_equal = (`CORE_LIVE(dut) === `CORE_LIVE(reference));
    wire bus_regs_equal  = (`BUS_REGS(dut) === `BUS_REGS(reference));
    wire bus_syncs_equal = (`BUS_SYNCS(dut) === `BUS_SYNCS(reference));
    wire core_to_bus_equal = (`CORE_TO_BUS(dut) === `CORE_TO_BUS(reference));
    wire bus_live_equal  = (`BUS_LIVE(dut) === `BUS_LIVE(reference));
  end

  initial begin
    for (int k = 0; k < PROBES; k++) begin
      probe_core_n[k] = 1'b1;
      probe_aresetn[k] = 1'b1;
      probe_cancel[k] = 1'b0;
    end
  end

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
  bit end_window_now = 1'b0;

  always @(posedge clk_core) begin
    if (core_rst === 1'b1) begin
      win_active <= 1'b0;
    end else if (cmd_start === 1'b1) begin
      win_active <= 1'b1;
    end else if (cmd_end === 1'b1 || end_window_now) begin
      win_active <= 1'b0;
    end
  end

  // status stand-in with events that keep the status words moving
  logic [5:0] events = '0;

  always @(posedge clk_core) begin
    if ($urandom_range(0, 15) == 0) events[$urandom_range(0, 5)] <= ~events[$urandom_range(0, 5)];
  end

  always_comb begin
    core_status                    = '0;
    core_status.window_active      = win_active;
    core_status.prediction_invalid = events[1];
    core_status.ev_window_done     = events[0];
    core_status.ev_overrun         = events[1];
    core_status.ev_re_order        = events[2];
    core_status.ev_clk_abort       = events[3];
    core_status.ev_sleep_restart   = events[4];
    core_status.ev_report_drop     = events[5];
    core_status.report_drops       = 16'h0102;
    core_status.window_count       = 16'h0304;
    core_status.period             = 32'h9270_1234;
    core_status.phase_step         = 32'h0506_0708;
    core_status.drift              = 32'h090A_0B0C;
    core_status.max_profile        = 16'h1E18;
  end

  // profile-store stand-in
  int         ps_countdown = 0;
  bit         ps_busy = 1'b0;
  logic [7:0] ps_latched;

  always @(posedge clk_core) begin
    if (core_rst === 1'b1) begin
      ps_busy = 1'b0;
      ps_rd_ack <= 1'b0;
    end else begin
      ps_rd_ack <= 1'b0;
      if (ps_busy) begin
        if (ps_countdown == 0) begin
          ps_rd_ack <= 1'b1;
          ps_rd_data <= {4{ps_latched, 24'hA5_5A_C3}};
          ps_busy = 1'b0;
        end else begin
          ps_countdown--;
        end
      end else if (ps_rd_req === 1'b1 && ps_rd_ack !== 1'b1) begin
        ps_busy = 1'b1;
        ps_latched = ps_rd_addr;
        ps_countdown = $urandom_range(1, 4);
      end
    end
  end

  // AXI master on the reference
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge aclk_int);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    do @(posedge aclk_int); while (!(awready && wready));
    @(negedge aclk_int);
    awvalid = 1'b0;
    wvalid = 1'b0;
    do @(posedge aclk_int); while (!bvalid);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge aclk_int);
    araddr = address;
    arvalid = 1'b1;
    do @(posedge aclk_int); while (!arready);
    @(negedge aclk_int);
    arvalid = 1'b0;
    do @(posedge aclk_int); while (!rvalid);
  endtask

  bit traffic_done = 1'b0;

  task automatic run_traffic();
    int round;
    round = 0;
    while (!traffic_done) begin
      axi_write(12'h100 + 12'(16 * (round % 4)), 32'h0000_0001 | (32'(round % 3) << 1));
      axi_write(12'h108 + 12'(16 * (round % 4)), 32'h0001_0000 | 32'(round * 37 % 1024));
      fork
        axi_write(12'h004, 32'd3);
        axi_read(12'h800 | 12'(($urandom_range(0, 511)) * 4));
      join
      axi_read(12'h008);
      axi_write(12'h004, 32'd4);
      axi_read(12'h020);
      axi_write(12'h004, 32'd7);
      end_window_now = 1'b1;
      repeat (2) @(posedge clk_core);
      end_window_now = 1'b0;
      axi_read(12'h800 | 12'(($urandom_range(0, 511)) * 4));
      round++;
    end
  endtask

  // one raw reset on one probe, and the comparison through its two stages
  logic [PROBES-1:0] probe_core_regs_equal;
  logic [PROBES-1:0] probe_core_live_equal;
  logic [PROBES-1:0] probe_bus_regs_equal;
  logic [PROBES-1:0] probe_bus_live_equal;
  logic [PROBES-1:0] probe_bus_syncs_equal;
  logic [PROBES-1:0] probe_core_to_bus_equal;

  // The aclk side is held to the reference only while the core outputs that
  // it takes agree, because the core side may have passed its own stages
  // before the second aclk edge.
  task automatic watch_domain(int k, bit core_side, input string what);
    bit live_ok;
    bit regs_ok;
    bit feed_equal;
    live_ok = 1'b1;
    regs_ok = 1'b1;
    feed_equal = 1'b1;
    fork
      begin : live
        forever begin
          #1.0;
          if (core_side) begin
            if (!g_probe_live_equal(k, 1'b1)) live_ok = 1'b0;
          end else begin
            if (!g_probe_live_equal(k, 1'b0)) live_ok = 1'b0;
          end
        end
      end
      begin
        for (int edge_index = 1; edge_index <= 2; edge_index++) begin
          if (core_side) begin
            @(posedge clk_core);
          end else begin
            @(posedge aclk_int);
            feed_equal &= probe_core_to_bus_equal[k];
          end
          if (edge_index == 2) disable live;
          #1.0;
          if (core_side ? !g_probe_regs_equal(k, 1'b1)
                        : feed_equal && !(g_probe_regs_equal(k, 1'b0) && probe_bus_syncs_equal[k])) begin
            regs_ok = 1'b0;
            $display("%t probe %0d: %s registers differ after edge %0d of %s", $realtime, k, what,
                     edge_index, core_side ? "clk_core" : "aclk");
          end
        end
      end
    join
    check(regs_ok, $sformatf("probe %0d: %s reached registers on %s before its two plain stages", k, what,
                             core_side ? "clk_core" : "aclk"));
    check(live_ok, $sformatf("probe %0d: %s reached a gate enable or command output on %s before its two plain stages",
                             k, what, core_side ? "clk_core" : "aclk"));
  endtask

  // generate-loop views by index
  function automatic bit g_probe_regs_equal(int k, bit core_side);
    bit result;
    result = 1'b0;
    for (int i = 0; i < PROBES; i++) begin
      if (i == k) result = core_side ? probe_core_regs_equal[i] : probe_bus_regs_equal[i];
    end
    return result;
  endfunction

  function automatic bit g_probe_live_equal(int k, bit core_side);
    bit result;
    result = 1'b0;
    for (int i = 0; i < PROBES; i++) begin
      if (i == k) result = core_side ? probe_core_live_equal[i] : probe_bus_live_equal[i];
    end
    return result;
  endfunction

  for (genvar k = 0; k < PROBES; k++) begin : g_view
    assign probe_core_regs_equal[k] = g_probe[k].core_regs_equal;
    assign probe_core_live_equal[k] = g_probe[k].core_live_equal;
    assign probe_bus_regs_equal[k]  = g_probe[k].bus_regs_equal;
    assign probe_bus_live_equal[k]  = g_probe[k].bus_live_equal;
    assign probe_bus_syncs_equal[k] = g_probe[k].bus_syncs_equal;
    assign probe_core_to_bus_equal[k] = g_probe[k].core_to_bus_equal;
  end

  task automatic run_probe(int k);
    int kind;
    kind = k % 3;
    clk_sel = k[2];
    repeat ($urandom_range(100, 900)) @(posedge aclk_int);
    check(bit'(probe_core_regs_equal[k] && probe_bus_regs_equal[k]), $sformatf("probe %0d differs before its reset", k));
    case (kind)
      KIND_CORE: begin
        #(real'($urandom_range(0, 1627)));
        probe_core_n[k] = 1'b0;
        fork
          watch_domain(k, 1'b1, "rst_core_n");
          watch_domain(k, 1'b0, "rst_core_n");
        join
      end
      KIND_AXI: begin
        #(real'($urandom_range(0, 1627)));
        probe_aresetn[k] = 1'b0;
        watch_domain(k, 1'b1, "aresetn");
      end
      default: begin
        @(posedge aclk_int);
        #(real'($urandom_range(20, 60)));
        probe_cancel[k] = 1'b1;
        watch_domain(k, 1'b1, "the cancel");
      end
    endcase
  endtask

  initial begin
    #(LO_PERIOD * 8.0);
    rst_core_n = 1'b1;
    #(AXI_PERIOD * 1.3);
    aresetn = 1'b1;
    repeat (60) @(posedge aclk_int);
    $display("link_reset_tb: %0d probes against the reference, raw resets at random phases", PROBES);
    fork
      run_traffic();
      begin
        for (int k = 0; k < PROBES; k++) begin
          run_probe(k);
          if (k % 6 == 5) $display("link_reset_tb: %0d probes done", k + 1);
        end
        traffic_done = 1'b1;
      end
    join
    $display("link_reset_tb: %0d checks", checks);
    $display("link_reset_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "link_reset_tb failed");
    end
    $finish;
  end

endmodule
