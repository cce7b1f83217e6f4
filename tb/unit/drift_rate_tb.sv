// Rate correction testbench
module drift_rate_tb;
  import ibiza_pkg::*;

  localparam int BASE_TAP = 100;
  localparam int GAIN     = 2;

  // full-rate core clock, one clk_hi cycle every 10 time units
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Sleep clock with its period in clk_hi cycles taken at each rising edge.
  // Its edges stay two units off the core clock's.
  logic   clk_sleep = 1'b0;
  longint sleep_cycles = 37540;
  longint edge_times [$];

  initial begin
    #2;
    forever begin
      longint half;
      half = sleep_cycles * 5;
      clk_sleep = 1'b1;
      #(half);
      clk_sleep = 1'b0;
      #(half);
    end
  end

  always @(posedge clk_sleep) edge_times.push_back(longint'($time));

  // units under test
  logic        rst;
  logic        sleep_rst;
  logic        n_half;
  win_cfg_t    win_cfg;
  logic [11:0] ref_w0;
  logic [23:0] sleep_gray;
  logic        sleep_restart;
  logic        restart_clear;
  logic        win_start;
  logic        win_end;
  logic        ref_reported;
  logic [7:0]  ref_peak;
  logic [31:0] phase_step;
  logic        pred_valid;
  logic [31:0] period;
  logic [31:0] drift_word;
  logic        ev_sleep_restart;

  sleep_cnt u_sleep (
    .clk           (clk_sleep),
    .rst           (sleep_rst),
    .rst_n_in      (~sleep_rst),
    .restart_clear (restart_clear),
    .gray          (sleep_gray),
    .restart       (sleep_restart)
  );

  drift dut (.*);

  int passed;
  int failed;

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR %s", what);
    end
  endtask

  // One window: start 500 core cycles after a sleep edge, then place the
  // reference peak where a path that arrives early by the true drift lands
  // after the predicted rotation.
  int start_edge = -1;

  task automatic window(bit measure, int periods, longint next_cycles, output real error);
    int     edge_index;
    longint true_drift;
    real    rotation;
    int     peak;
    win_cfg.meas_en = measure;
    sleep_cycles = next_cycles;
    @(posedge clk_sleep);
    repeat (500) @(negedge clk);
    edge_index = edge_times.size() - 1;
    win_start = 1'b1;
    @(negedge clk);
    win_start = 1'b0;
    repeat (200) @(negedge clk);

    // true drift over the sleep periods since the previous start, in clk_hi cycles
    true_drift = 0;
    if (start_edge >= 0) begin
      true_drift = (edge_times[edge_index] - edge_times[start_edge]) / 10 - 37500 * (edge_index - start_edge);
    end
    rotation = real'(signed'(phase_step)) * 4096.0 / 4294967296.0;
    peak = BASE_TAP + int'(rotation - real'(true_drift) / 10.0);
    $display("  start after %0d sleep periods: valid %0d, drift %0d clk_hi cycles, rotation %.2f samples, true drift %0d, peak at tap %0d",
             edge_index - start_edge, pred_valid, signed'(drift_word), rotation, true_drift, peak);
    start_edge = edge_index;

    repeat (periods) @(posedge clk_sleep);
    repeat (300) @(negedge clk);
    ref_reported = 1'b1;
    ref_peak = 8'(peak);
    win_end = 1'b1;
    @(negedge clk);
    win_end = 1'b0;
    ref_reported = 1'b0;
    repeat (20) @(negedge clk);
    error = real'(period) / 65536.0 - real'(sleep_cycles);
    $display("  end: period estimate %.2f, sleep period %0d, error %+.1f clk_hi cycles",
             real'(period) / 65536.0, sleep_cycles, error);
  endtask

  initial begin
    real errors [$];
    real error;
    passed = 0;
    failed = 0;
    n_half = 1'b0;
    win_cfg = '0;
    win_cfg.drift_en = 1'b1;
    win_cfg.meas_log2 = 3'd1;
    win_cfg.gain_shift = 5'(GAIN);
    ref_w0 = '0;
    win_start = 1'b0;
    win_end = 1'b0;
    ref_reported = 1'b0;
    ref_peak = '0;
    rst = 1'b1;
    sleep_rst = 1'b1;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk_sleep);
    sleep_rst = 1'b0;

    $display("window 0: period measured over two sleep periods of %0d clk_hi cycles", sleep_cycles);
    window(1'b1, 3, 37540, error);
    check(error == 0.0, $sformatf("measured period off by %.2f clk_hi cycles", error));

    // Three sleep periods separate the starts, so the drift stays well inside
    // the window. The clock slows from the start of window 2 on, so window 3
    // follows three slower periods.
    $display("windows 1 and 2: drift correction on, reference TRP 0, gain shift %0d", GAIN);
    window(1'b0, 2, 37540, error);
    check(error == 0.0, $sformatf("window 1 moved a matching estimate by %.2f", error));
    window(1'b0, 2, 37580, error);
    errors.push_back(error);
    $display("windows 3 to 6: the sleep clock has slowed to %0d clk_hi cycles", sleep_cycles);
    for (int i = 3; i <= 6; i++) begin
      window(1'b0, 2, 37580, error);
      errors.push_back(error);
    end
    $display("error of the period estimate after windows 2 to 6: %p", errors);
    check(errors[0] == -40.0 && errors[1] == -10.0,
          $sformatf("errors %+.1f and %+.1f after windows 2 and 3, expected -40.0 and -10.0", errors[0], errors[1]));

    // p_ref follows every reported peak, so later windows answer the change of the residual only
    for (int i = 1; i < errors.size(); i++) begin
      check(errors[i] < 0.0 && errors[i] > errors[0],
            $sformatf("error %+.1f after window %0d, outside (%+.1f, 0)", errors[i], i + 2, errors[0]));
    end

    $display("drift_rate_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "FAIL drift_rate_tb");
    end
    $finish;
  end

endmodule
