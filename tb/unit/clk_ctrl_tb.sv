// Clock controller testbench
`timescale 1ps / 1fs

module clk_ctrl_tb;

  localparam real HI_PERIOD    = 813.802;
  localparam real LO_PERIOD    = 1627.604;
  localparam real AXI_PERIOD   = 1627.604;
  localparam real SLEEP_PERIOD = 61035.156;
  localparam real SCAN_PERIOD  = 10000.0;
  localparam real MIN_PULSE    = 400.0;
  localparam int  SWITCHES     = 200;

  logic clk_hi;
  logic clk_lo;
  logic scan_clk;
  logic aclk;
  logic clk_sleep;
  logic clk_sel;
  logic test_mode;
  logic rst_core_n;
  logic aresetn;
  logic rst_sleep_n;
  logic clk_core;
  logic aclk_int;
  logic clk_sleep_int;
  logic clk_lo_active;
  logic core_rst;
  logic axi_rst;
  logic sleep_rst;

  clk_ctrl dut (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .scan_clk      (scan_clk),
    .clk_sel       (clk_sel),
    .test_mode     (test_mode),
    .rst_core_n    (rst_core_n),
    .aresetn       (aresetn),
    .rst_sleep_n   (rst_sleep_n),
    .aclk          (aclk),
    .clk_sleep     (clk_sleep),
    .clk_core      (clk_core),
    .aclk_int      (aclk_int),
    .clk_sleep_int (clk_sleep_int),
    .clk_lo_active (clk_lo_active),
    .core_rst      (core_rst),
    .axi_rst       (axi_rst),
    .sleep_rst     (sleep_rst)
  );

  int failures = 0;
  int checks = 0;

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t ERROR %s", $realtime, what);
    end
  endtask

  // free-running sources from absolute edge times
  task automatic run_clock(ref logic clk, input real period, input real phase);
    real next_edge;
    next_edge = phase;
    forever begin
      #(next_edge - $realtime);
      clk = 1'b1;
      next_edge += period / 2.0;
      #(next_edge - $realtime);
      clk = 1'b0;
      next_edge += period / 2.0;
    end
  endtask

  // clk_lo and aclk drift against clk_hi, so the phases sweep
  initial begin
    clk_hi    = 1'b0;
    clk_lo    = 1'b0;
    scan_clk  = 1'b0;
    aclk      = 1'b0;
    clk_sleep = 1'b0;
    fork
      run_clock(clk_hi, HI_PERIOD, 100.0);
      run_clock(clk_lo, LO_PERIOD * 1.000037, 377.0);
      run_clock(scan_clk, SCAN_PERIOD, 1234.0);
      run_clock(aclk, AXI_PERIOD * 0.999971, 611.0);
      run_clock(clk_sleep, SLEEP_PERIOD, 2000.0);
    join_none
  end

  // clk_core pulse monitor
  real  last_rise = -1.0;
  real  last_fall = -1.0;
  real  min_high = 1.0e9;
  real  min_low = 1.0e9;
  int   pulses = 0;
  bit   monitor_on = 1'b0;
  bit   known = 1'b0;

  always @(clk_core) begin
    if (monitor_on) begin
      if (clk_core === 1'b1) begin
        if (last_fall >= 0.0) begin
          check($realtime - last_fall >= MIN_PULSE, $sformatf("low pulse of %0.1f ps", $realtime - last_fall));
          if ($realtime - last_fall < min_low) min_low = $realtime - last_fall;
        end
        last_rise = $realtime;
      end else if (clk_core === 1'b0) begin
        if (last_rise >= 0.0) begin
          check($realtime - last_rise >= MIN_PULSE, $sformatf("high pulse of %0.1f ps", $realtime - last_rise));
          check(($realtime - last_rise < HI_PERIOD / 2.0 + 1.0) || ($realtime - last_rise > LO_PERIOD / 2.0 - 1.0),
                $sformatf("high pulse of %0.1f ps is not a whole source pulse", $realtime - last_rise));
          if ($realtime - last_rise < min_high) min_high = $realtime - last_rise;
          pulses++;
        end
        last_fall = $realtime;
      end else begin
        check(1'b0, "clk_core unknown");
      end
    end
  end

  // edge counters for the latency checks
  int hi_edges = 0;
  int lo_edges = 0;
  int core_edges = 0;

  always @(posedge clk_hi) hi_edges++;
  always @(posedge clk_lo) lo_edges++;
  always @(posedge clk_core) core_edges++;

  real random_fraction;

  task automatic random_wait(real shortest, real longest);
    random_fraction = real'($urandom_range(0, 1000000)) / 1000000.0;
    #(shortest + (longest - shortest) * random_fraction);
  endtask

  // restart after a core reset
  int restart_source_edges;
  int reset_first_edge;
  int reset_last_edge;
  int worst_restart = 0;
  int core_reset_seen [int];

  task automatic core_reset_pulse(real hold);
    int start_hi;
    int start_lo;
    int start_core;
    bit released;
    bit lo_selected;
    lo_selected = clk_sel;
    rst_core_n = 1'b0;
    #(hold);
    check(clk_core === 1'b0, "clk_core is not stopped in reset");
    start_core = core_edges;
    #(LO_PERIOD * 2.0);
    check(core_edges == start_core, "clk_core runs in reset");

    // count source edges to the restart
    start_hi = hi_edges;
    start_lo = lo_edges;
    rst_core_n = 1'b1;
    @(posedge clk_core);
    restart_source_edges = lo_selected ? lo_edges - start_lo : hi_edges - start_hi;
    check(restart_source_edges <= 4, $sformatf("restart after %0d source cycles", restart_source_edges));
    if (restart_source_edges > worst_restart) worst_restart = restart_source_edges;

    // edges of clk_core that see core_rst, the restart edge counting as one
    reset_first_edge = 0;
    reset_last_edge = 0;
    released = 1'b0;
    for (int edge_index = 1; edge_index <= 10; edge_index++) begin
      if (edge_index > 1) @(posedge clk_core);
      if (core_rst === 1'b1) begin
        if (reset_first_edge == 0) reset_first_edge = edge_index;
        reset_last_edge = edge_index;
        check(!released, "core_rst asserted again after its release");
      end else if (reset_first_edge != 0) begin
        released = 1'b1;
      end
    end
    check(reset_first_edge != 0 && reset_first_edge <= 2 && reset_last_edge == 4 && released,
          $sformatf("core_rst seen at clk_core edges %0d to %0d after the restart", reset_first_edge, reset_last_edge));
    core_reset_seen[reset_first_edge * 100 + reset_last_edge]++;
  endtask

  // edges of a clock that still see its reset after the release
  task automatic count_reset_edges(ref logic clk, ref logic rst, output int edges_in_reset);
    edges_in_reset = 0;
    for (int edge_index = 0; edge_index < 6; edge_index++) begin
      @(posedge clk);
      if (rst === 1'b1) edges_in_reset++;
    end
  endtask

  int axi_edges;
  int sleep_edges;
  int switch_count;
  int reset_count;

  initial begin
    clk_sel     = 1'b0;
    test_mode   = 1'b0;
    rst_core_n  = 1'b0;
    aresetn     = 1'b0;
    rst_sleep_n = 1'b0;

    // power-up flush with both clocks running
    $display("clk_ctrl_tb: power-up with rst_core_n low");
    #(LO_PERIOD * 4.0 + 500.0);
    check(clk_core === 1'b0, "clk_core not flushed to 0 by the power-up reset");
    check(clk_lo_active === 1'b0, "clk_lo_active not flushed");
    monitor_on = 1'b1;
    rst_core_n = 1'b1;
    aresetn = 1'b1;
    rst_sleep_n = 1'b1;
    #(LO_PERIOD * 8.0);
    check(core_rst === 1'b0 && axi_rst === 1'b0, "resets not released after power-up");
    check(clk_lo_active === 1'b0, "clk_lo_active high at full rate");

    // random switches and core resets at both rates
    $display("clk_ctrl_tb: %0d clk_sel switches at random phase", SWITCHES);
    switch_count = 0;
    reset_count = 0;
    for (int i = 0; i < SWITCHES; i++) begin
      random_wait(LO_PERIOD * 5.0, LO_PERIOD * 12.0);
      clk_sel = ~clk_sel;
      switch_count++;
      random_wait(LO_PERIOD * 5.0, LO_PERIOD * 9.0);
      check(clk_lo_active === clk_sel, $sformatf("clk_lo_active %b after switch to %b", clk_lo_active, clk_sel));
      if (i % 3 == 0) begin
        random_wait(0.0, LO_PERIOD * 3.0);
        core_reset_pulse(LO_PERIOD * 4.0 + real'($urandom_range(0, 4000)));
        reset_count++;
      end
      if (i % 40 == 0) $display("clk_ctrl_tb: %0d switches, %0d core resets, %0d pulses", switch_count, reset_count, pulses);
    end
    $display("clk_ctrl_tb: shortest high pulse %0.1f ps, shortest low pulse %0.1f ps, %0d pulses", min_high, min_low, pulses);
    $display("clk_ctrl_tb: longest restart %0d source cycles", worst_restart);
    foreach (core_reset_seen[key]) begin
      $display("clk_ctrl_tb: core_rst seen at clk_core edges %0d to %0d after the restart in %0d resets",
               key / 100, key % 100, core_reset_seen[key]);
    end

    // aresetn release, counted in aclk edges
    $display("clk_ctrl_tb: AXI and sleep reset release");
    @(negedge aclk);
    aresetn = 1'b0;
    repeat (2) @(posedge aclk);
    #(1.0);
    check(axi_rst === 1'b1, "axi_rst not asserted at the second aclk edge");
    #(AXI_PERIOD * 3.3);
    aresetn = 1'b1;
    count_reset_edges(aclk, axi_rst, axi_edges);
    check(axi_edges == 4, $sformatf("axi_rst seen by %0d aclk edges after the release", axi_edges));

    // rst_sleep_n release, counted in clk_sleep edges
    rst_sleep_n = 1'b0;
    repeat (2) @(posedge clk_sleep);
    #(1.0);
    check(sleep_rst === 1'b1, "sleep_rst not asserted at the second clk_sleep edge");
    #(SLEEP_PERIOD * 2.2);
    rst_sleep_n = 1'b1;
    count_reset_edges(clk_sleep, sleep_rst, sleep_edges);
    check(sleep_edges == 4, $sformatf("sleep_rst seen by %0d clk_sleep edges after the release", sleep_edges));

    // test mode takes scan_clk and bypasses the synchronisers, not the two plain stages
    $display("clk_ctrl_tb: test mode");
    monitor_on = 1'b0;
    test_mode = 1'b1;
    #(SCAN_PERIOD * 2.0);
    repeat (4) begin
      @(scan_clk);
      #(1.0);
      check(clk_core === scan_clk && aclk_int === scan_clk && clk_sleep_int === scan_clk,
            "test mode does not select scan_clk");
    end
    aresetn = 1'b0;
    repeat (2) @(posedge scan_clk);
    #(1.0);
    check(axi_rst === 1'b1, "axi_rst not asserted by the second scan_clk edge in test mode");
    aresetn = 1'b1;
    repeat (2) @(posedge scan_clk);
    #(1.0);
    check(axi_rst === 1'b0, "axi_rst not released by the second scan_clk edge in test mode");
    test_mode = 1'b0;

    $display("clk_ctrl_tb: %0d checks", checks);
    $display("clk_ctrl_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "clk_ctrl_tb failed");
    end
    $finish;
  end

endmodule
