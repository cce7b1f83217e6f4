// Sleep counter crossing testbench
module sleep_crossing_tb;
  import ibiza_pkg::*;

  localparam longint SLEEP_CYCLES = 300;
  localparam longint NOMINAL      = 64'd37500 << 16;
  localparam int     MEASURE_LOG2 = 1;

  // clk_hi of 10 time units drives the core at full rate, and the sleep clock
  // of 300 clk_hi cycles keeps its edges 2 units off the core grid
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic aclk = 1'b0;
  logic clk_sleep = 1'b0;

  always #5 clk_hi = ~clk_hi;
  always #10 clk_lo = ~clk_lo;
  always #8 aclk = ~aclk;

  initial begin
    #2;
    forever begin
      clk_sleep = 1'b1;
      #(SLEEP_CYCLES * 5);
      clk_sleep = 1'b0;
      #(SLEEP_CYCLES * 5);
    end
  end

  // clock and reset control, sleep counter and drift predictor
  logic        rst_core_n;
  logic        rst_sleep_n;
  logic        clk_core;
  logic        aclk_int;
  logic        clk_sleep_int;
  logic        clk_lo_active;
  logic        core_rst;
  logic        axi_rst;
  logic        sleep_rst;
  win_cfg_t    win_cfg;
  logic [23:0] sleep_gray;
  logic        sleep_restart;
  logic        restart_clear;
  logic        win_start;
  logic        win_end;
  logic [31:0] phase_step;
  logic        pred_valid;
  logic [31:0] period;
  logic [31:0] drift_word;
  logic        ev_sleep_restart;

  clk_ctrl u_clk (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .scan_clk      (1'b0),
    .clk_sel       (1'b0),
    .test_mode     (1'b0),
    .rst_core_n    (rst_core_n),
    .aresetn       (rst_core_n),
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

  sleep_cnt u_sleep (
    .clk           (clk_sleep_int),
    .rst           (sleep_rst),
    .rst_n_in      (rst_sleep_n),
    .restart_clear (restart_clear),
    .gray          (sleep_gray),
    .restart       (sleep_restart)
  );

  drift dut (
    .clk              (clk_core),
    .rst              (core_rst),
    .n_half           (1'b0),
    .win_cfg          (win_cfg),
    .ref_w0           (12'd0),
    .sleep_gray       (sleep_gray),
    .sleep_restart    (sleep_restart),
    .restart_clear    (restart_clear),
    .win_start        (win_start),
    .win_end          (win_end),
    .ref_reported     (1'b0),
    .ref_peak         (8'd0),
    .phase_step       (phase_step),
    .pred_valid       (pred_valid),
    .period           (period),
    .drift_word       (drift_word),
    .ev_sleep_restart (ev_sleep_restart)
  );

  int passed;
  int failed;

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("%0t ERROR %s", $time, what);
    end
  endtask

  function automatic logic [23:0] gray_to_binary(logic [23:0] gray);
    logic [23:0] binary;
    binary[23] = gray[23];
    for (int i = 22; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // Counter as the sleep domain must hold it: cleared at each edge that its
  // synchronised reset reaches, counting otherwise.
  longint model_count;
  bit     clear_edge;
  bit     cleared_since_assertion;
  longint edge_time;
  int     restart_edges;

  always @(posedge clk_sleep_int) begin
    edge_time = longint'($time);
    clear_edge = (sleep_rst !== 1'b0);
    if (clear_edge) begin
      model_count = 0;
      cleared_since_assertion = 1'b1;
    end else begin
      model_count = (model_count + 1) & 64'hFF_FFFF;
    end
    restart_edges = (sleep_restart === 1'b1) ? restart_edges + 1 : 0;
  end

  // Every change of the bus comes at a clk_sleep edge and is one Gray step,
  // or the clear to zero at an edge that the counter's reset reached while
  // the restart flag had been high for two edges or more.
  bit          watching;
  logic [23:0] bus_before;
  int          bus_steps;
  int          bus_clears;

  always @(sleep_gray) begin
    if (watching && !$isunknown(bus_before)) begin
      if (longint'($time) - edge_time > 1) begin
        check(1'b0, $sformatf("sleep count changed from %06h to %06h %0d units after a clk_sleep edge",
                              bus_before, sleep_gray, longint'($time) - edge_time));
      end else if (sleep_gray == 24'd0 && clear_edge) begin
        bus_clears++;
        check(restart_edges >= 3, $sformatf("sleep count cleared with the restart flag high for %0d edges",
                                            restart_edges - 1));
      end else begin
        bus_steps++;
        check($countones(sleep_gray ^ bus_before) == 1
              && gray_to_binary(sleep_gray) == gray_to_binary(bus_before) + 24'd1,
              $sformatf("sleep count went from %06h to %06h", bus_before, sleep_gray));
      end
      check(sleep_gray === 24'(model_count ^ (model_count >> 1)),
            $sformatf("sleep count %06h, expected Gray of %0d", sleep_gray, model_count));
    end
    bus_before = sleep_gray;
  end

  // reference predictor
  longint ref_start;
  bit     ref_start_known;
  bit     ref_measured;
  bit     restart_pending;
  longint assertion_time;
  int     restart_toggles;

  // d x 52429 needs 65 bits; only bits 46:15 are kept, so the low 47 bits of d suffice
  function automatic longint phase_of(longint d);
    longint low;
    low = d & ((64'd1 << 47) - 1);
    return ((low * 52429) >> 15) & 64'hFFFF_FFFF;
  endfunction

  function automatic longint signed48(longint value);
    value = value & ((64'd1 << 48) - 1);
    if (value[47]) value = value - (64'd1 << 48);
    return value;
  endfunction

  // Start a window now and check its prediction. A start that sees the
  // restart takes the restarted counter's value: zero while the counter's
  // reset has not reached it yet.
  task automatic start_window(bit measure, string what);
    longint count;
    longint since_assertion;
    bit     seen;
    bit     valid;
    longint drift;
    win_cfg.meas_en = measure;
    @(negedge clk_core);
    count = model_count;
    since_assertion = (longint'($time) - assertion_time) / 10;
    win_start = 1'b1;
    @(negedge clk_core);
    win_start = 1'b0;
    repeat (200) @(negedge clk_core);
    seen = (ev_sleep_restart !== restart_toggles[0]);
    if (seen) restart_toggles++;
    if (restart_pending && since_assertion >= 6) begin
      check(seen, $sformatf("%s: start %0d core cycles after the sleep reset did not raise the restart",
                            what, since_assertion));
    end
    if (!restart_pending) begin
      check(!seen, $sformatf("%s: restart raised without a sleep reset", what));
    end
    if (seen) begin
      restart_pending = 1'b0;
      ref_measured = 1'b0;
      valid = 1'b0;
      drift = 0;
      if (!cleared_since_assertion) count = 0;
    end else begin
      valid = ref_start_known && ref_measured;
      drift = valid ? signed48(((count - ref_start) & 64'hFF_FFFF) * (longint'(period) - NOMINAL)) : 0;
    end
    $display("  %s: sleep count %0d, restart %0d, valid %0d, sleep cycles %0d, drift %0d",
             what, count, seen, valid, valid ? ((count - ref_start) & 64'hFF_FFFF) : 0, drift >>> 16);
    check(pred_valid === valid, $sformatf("%s: pred_valid %0d, expected %0d", what, pred_valid, valid));
    check(drift_word === 32'(drift >>> 16) && phase_step === 32'(phase_of(drift)),
          $sformatf("%s: drift %08h and phase step %08h, expected %08h and %08h for %0d sleep cycles",
                    what, drift_word, phase_step, 32'(drift >>> 16), 32'(phase_of(drift)),
                    (count - ref_start) & 64'hFF_FFFF));
    ref_start = count;
    ref_start_known = 1'b1;
  endtask

  // End a window once the counter has counted enough edges for a measurement.
  // A measured period must be the sleep clock's, whatever the reset did.
  task automatic end_window(bit measure, string what);
    longint edges;
    edges = 0;
    while (edges < (1 << MEASURE_LOG2) + 3) begin
      @(posedge clk_sleep_int);
      edges = clear_edge ? 0 : edges + 1;
    end
    repeat (100) @(negedge clk_core);
    win_end = 1'b1;
    @(negedge clk_core);
    win_end = 1'b0;
    repeat (20) @(negedge clk_core);
    if (measure) begin
      ref_measured = 1'b1;
      check(period >= 32'((SLEEP_CYCLES << 16) - (1 << 15)) && period <= 32'((SLEEP_CYCLES << 16) + (1 << 15)),
            $sformatf("%s: period %08h, expected %08h within one core cycle over two periods",
                      what, period, 32'(SLEEP_CYCLES << 16)));
    end
  endtask

  // sleep reset, asserted at a core falling edge
  task automatic assert_sleep_reset();
    @(negedge clk_core);
    rst_sleep_n = 1'b0;
    assertion_time = longint'($time);
    cleared_since_assertion = 1'b0;
    restart_pending = 1'b1;
  endtask

  task automatic release_sleep_reset(int low_edges);
    repeat (low_edges) @(posedge clk_sleep);
    repeat (100) @(negedge clk_core);
    rst_sleep_n = 1'b1;
  endtask

  // wait a number of sleep edges, then move to the middle of a sleep period
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk_sleep);
    repeat (100) @(negedge clk_core);
  endtask

  // Windows after a scenario: the first takes the restart if it is still
  // pending, and the last must predict from a start after the restart.
  task automatic follow_up(string what);
    wait_edges(3);
    start_window(1'b1, {what, ", next window"});
    end_window(1'b1, {what, ", next window"});
    wait_edges(3);
    start_window(1'b0, {what, ", window after"});
    end_window(1'b0, {what, ", window after"});
  endtask

  initial begin
    passed = 0;
    failed = 0;
    watching = 1'b0;
    bus_steps = 0;
    bus_clears = 0;
    model_count = 0;
    restart_edges = 0;
    ref_start_known = 1'b0;
    ref_measured = 1'b0;
    restart_toggles = 0;
    win_cfg = '0;
    win_cfg.drift_en = 1'b1;
    win_cfg.meas_log2 = 3'(MEASURE_LOG2);
    win_start = 1'b0;
    win_end = 1'b0;

    // power-up with both resets low
    rst_core_n = 1'b0;
    rst_sleep_n = 1'b0;
    assertion_time = 0;
    cleared_since_assertion = 1'b0;
    restart_pending = 1'b1;
    repeat (3) @(posedge clk_sleep);
    repeat (20) @(posedge clk_lo);
    rst_core_n = 1'b1;
    rst_sleep_n = 1'b1;
    wait (core_rst === 1'b0);
    watching = 1'b1;
    $display("power-up: windows from a pending restart");
    wait_edges(6);
    start_window(1'b1, "power-up window");
    end_window(1'b1, "power-up window");

    $display("count run up to 1000 before the first sleep reset");
    while (model_count < 1000) @(posedge clk_sleep);
    repeat (100) @(negedge clk_core);
    start_window(1'b0, "window at 1000");
    end_window(1'b0, "window at 1000");
    while (model_count < 1000 + 40) @(posedge clk_sleep);
    repeat (100) @(negedge clk_core);

    // starts within the first core cycles of an assertion
    for (int cycles = 1; cycles <= 8; cycles++) begin
      string what;
      what = $sformatf("start %0d core cycles after the assertion", cycles);
      $display("%s", what);
      assert_sleep_reset();
      repeat (cycles - 1) @(negedge clk_core);
      fork
        release_sleep_reset(3);
      join_none
      start_window(1'b1, what);
      end_window(1'b1, what);
      follow_up(what);
      wait_edges(20);
    end

    // a start after the clear, while the reset is still held
    $display("start while the counter is held at zero");
    assert_sleep_reset();
    wait_edges(3);
    start_window(1'b1, "start during the reset");
    fork
      release_sleep_reset(2);
    join_none
    end_window(1'b1, "start during the reset");
    follow_up("start during the reset");
    wait_edges(20);

    // starts from the release on
    for (int edges = 0; edges <= 6; edges++) begin
      string what;
      what = $sformatf("start %0d sleep edges after the release", edges);
      $display("%s", what);
      assert_sleep_reset();
      release_sleep_reset(3);
      if (edges > 0) begin
        wait_edges(edges);
      end else begin
        repeat (20) @(negedge clk_core);
      end
      start_window(1'b1, what);
      end_window(1'b1, what);
      follow_up(what);
      wait_edges(20);
    end

    // a reset in the middle of a measurement
    $display("sleep reset during a measurement");
    wait_edges(1);
    start_window(1'b1, "window across a reset");
    wait_edges(1);
    assert_sleep_reset();
    fork
      release_sleep_reset(3);
    join_none
    end_window(1'b1, "window across a reset");
    follow_up("window across a reset");

    $display("sleep count: %0d Gray steps and %0d clears seen", bus_steps, bus_clears);
    check(bus_steps > 1000 && bus_clears >= 16, "too few changes of the sleep count seen");
    $display("sleep_crossing_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "FAIL sleep_crossing_tb");
    end
    $finish;
  end

endmodule
