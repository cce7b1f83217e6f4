// Sleep count agreeing-samples testbench
`timescale 1ps / 1fs
module sleep_agree_tb;
  import ibiza_pkg::*;

  localparam realtime CORE_HALF    = 406.901;
  localparam longint  SLEEP_CYCLES = 37503;
  localparam longint  NOMINAL      = 64'd37500 << 16;
  localparam int      MEASURE_LOG2 = 1;
  localparam int      LOAD_EDGES   = 5;
  localparam int      ERROR_LINES  = 16;

  // measurement states of the drift predictor
  localparam int MEAS_WAIT  = 1;
  localparam int MEAS_COUNT = 2;
  localparam int MEAS_SCALE = 3;

  // Run clk_hi at 1228.8 MHz and the sleep clock at 37,503 clk_hi cycles
  // (32.765 kHz). The sleep period is a whole number of clk_hi cycles, so every
  // sleep edge falls a quarter cycle after a clk_hi edge.
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic aclk = 1'b0;
  logic clk_sleep = 1'b0;

  always #(CORE_HALF) clk_hi = ~clk_hi;
  always #(2 * CORE_HALF) clk_lo = ~clk_lo;

  initial begin
    #(CORE_HALF / 3);
    forever #(2 * CORE_HALF) aclk = ~aclk;
  end

  initial begin
    #(CORE_HALF / 2);
    forever begin
      clk_sleep = 1'b1;
      #(SLEEP_CYCLES * CORE_HALF);
      clk_sleep = 1'b0;
      #(SLEEP_CYCLES * CORE_HALF);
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
  logic [23:0] gray_in;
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
    .sleep_gray       (gray_in),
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
  int part_failed;

  // Print the first errors of each part of the run, and count the rest.
  task automatic error(string what);
    failed++;
    if (failed - part_failed <= ERROR_LINES) begin
      $display("%0t ERROR %s", $time, what);
    end
  endtask

  task automatic end_part();
    if (failed != part_failed) begin
      $display("  %0d checks failed in this part", failed - part_failed);
    end
    part_failed = failed;
  endtask

  task automatic begin_part(string title);
    end_part();
    $display("%s", title);
  endtask

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      error(what);
    end
  endtask

  function automatic longint gray_to_binary(logic [23:0] gray);
    logic [23:0] binary;
    binary[23] = gray[23];
    for (int i = 22; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return longint'(binary);
  endfunction

  function automatic logic [23:0] binary_to_gray(longint binary);
    return 24'(binary ^ (binary >> 1));
  endfunction

  // A sample caught while the bus changes. Where several bits change, it is a
  // bitwise mix of the two values, as a metastable first stage resolves. Where
  // one bit changes, every mix is one of the two values, so other bits are
  // flipped instead.
  function automatic logic [23:0] corrupt(logic [23:0] old_gray, logic [23:0] new_gray);
    logic [23:0] mask;
    logic [23:0] sample;
    do begin
      mask = 24'($urandom);
      if ($countones(old_gray ^ new_gray) >= 2) begin
        sample = (old_gray & mask) | (new_gray & ~mask);
      end else begin
        sample = new_gray ^ mask;
      end
    end while (sample == old_gray || sample == new_gray);
    return sample;
  endfunction

  // clk_core edges and clk_sleep edges
  longint core_edges = 0;
  longint sleep_edge = 0;
  bit     start_edge;

  always @(posedge clk_core) begin
    core_edges++;
    start_edge = win_start;
  end

  always @(posedge clk_sleep_int) begin
    sleep_edge = core_edges;
  end

  // Sleep count as the sleep domain holds it. Every change reaches the
  // synchroniser as one corrupted sample at the first clk_core edge after it,
  // and then as the new value.
  bit          watching;
  logic        injecting = 1'b0;
  logic [23:0] injected;
  longint      held;
  longint      held_before;
  longint      change_edge;
  bit          change_clear;
  int          bus_changes;
  int          steps_corrupted;
  int          clears_corrupted;

  assign gray_in = injecting ? injected : sleep_gray;

  always @(sleep_gray) begin
    if (watching) begin
      logic [23:0] old_gray;
      old_gray = binary_to_gray(held);
      held_before = held;
      held = gray_to_binary(sleep_gray);
      change_edge = core_edges;
      change_clear = (held == 0);
      bus_changes++;
      if (change_clear) begin
        check($countones(old_gray) >= 2,
              $sformatf("clear from %0d changes one bit, so no mix can be caught", held_before));
        clears_corrupted++;
      end else begin
        check(held == held_before + 1, $sformatf("sleep count stepped from %0d to %0d", held_before, held));
        steps_corrupted++;
      end
      injected = corrupt(old_gray, sleep_gray);
      injecting = 1'b1;
      if (change_clear) begin
        $display("  clear from %0d: Gray %06h to 000000, corrupted sample %06h", held_before, old_gray, injected);
      end
      @(posedge clk_core);
      @(negedge clk_core);
      injecting = 1'b0;
    end
  end

  // The core's count must be the value that the sleep domain holds, or the
  // one before it until LOAD_EDGES clk_core edges after a change. It steps by
  // one, or goes to 0 after a clear.
  longint count_last;
  int     state_last;
  int     changes_at_count;
  bit     core_cleared;
  int     loads;
  int     measure_starts;
  int     measure_ends;
  int     measure_restarts;

  always @(negedge clk_core) begin
    if (watching) begin
      longint count;
      longint edges;
      int     state;
      count = longint'(dut.sleep_count);
      edges = core_edges - change_edge;
      if (count != held && !(count == held_before && edges < LOAD_EDGES)) begin
        error($sformatf("core sleep count %0d, the sleep domain holds %0d and held %0d until %0d core edges ago",
                        count, held, held_before, edges));
      end
      if (count != count_last) begin
        loads++;
        if (count == 0 && change_clear) begin
          core_cleared = 1'b1;
          passed++;
        end else begin
          check(count == ((count_last + 1) & 64'hFF_FFFF),
                $sformatf("core sleep count went from %0d to %0d", count_last, count));
        end
      end
      count_last = count;

      // measurement start, end and restart
      state = int'(dut.meas_state);
      if (!start_edge) begin
        if (state_last == MEAS_WAIT && state == MEAS_COUNT) begin
          check(!change_clear && edges <= LOAD_EDGES + 1,
                $sformatf("measurement started %0d core edges after a %s", edges, change_clear ? "clear" : "step"));
          changes_at_count = bus_changes;
          measure_starts++;
        end
        if (state_last == MEAS_COUNT && state == MEAS_SCALE) begin
          check(!change_clear && edges <= LOAD_EDGES + 1 && bus_changes - changes_at_count == 1 << MEASURE_LOG2,
                $sformatf("measurement ended %0d core edges after a %s, %0d sleep steps after its start",
                          edges, change_clear ? "clear" : "step", bus_changes - changes_at_count));
          measure_ends++;
        end
        if (state_last == MEAS_COUNT && state == MEAS_WAIT) begin
          check(change_clear && edges <= LOAD_EDGES + 1,
                $sformatf("measurement restarted %0d core edges after a %s", edges, change_clear ? "clear" : "step"));
          measure_restarts++;
        end
      end
      state_last = state;
    end
  end

  // reference predictor
  longint ref_start;
  bit     ref_start_known;
  bit     ref_measured;
  bit     restart_pending;
  longint assertion_edge;
  int     restart_toggles;
  int     measured_windows;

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

  // Start a window at the next clk_core edge and check what it records and
  // predicts. A start that takes the restart before the core has seen the
  // clear records 0.
  task automatic start_window(bit measure, string what);
    longint count;
    longint edges;
    longint since_assertion;
    longint delta;
    longint drift;
    bit     cleared;
    bit     held_count;
    bit     seen;
    bit     valid;
    win_cfg.meas_en = measure;
    count = longint'(dut.sleep_count);
    edges = core_edges - change_edge;
    held_count = (count == held || (count == held_before && edges < LOAD_EDGES));
    since_assertion = core_edges - assertion_edge;
    cleared = core_cleared;
    delta = (count - ref_start) & 64'hFF_FFFF;
    if (ref_start_known) begin
      check(longint'(dut.start_count) == ref_start,
            $sformatf("%s: previous start count %0d, expected %0d", what, dut.start_count, ref_start));
    end
    win_start = 1'b1;
    @(negedge clk_core);
    win_start = 1'b0;
    check(held_count, $sformatf("%s: start took %0d, a value that the sleep domain did not hold", what, count));
    check(longint'(dut.start_count) == count,
          $sformatf("%s: start count %0d, the core's count was %0d", what, dut.start_count, count));
    check(longint'(dut.sleep_delta) == delta,
          $sformatf("%s: sleep delta %0d, expected %0d", what, dut.sleep_delta, delta));
    repeat (200) @(negedge clk_core);

    // restart and prediction
    seen = (ev_sleep_restart !== restart_toggles[0]);
    if (seen) restart_toggles++;
    if (restart_pending && since_assertion >= 6) begin
      check(seen, $sformatf("%s: start %0d core edges after the sleep reset did not raise the restart",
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
      if (!cleared) count = 0;
    end else begin
      valid = ref_start_known && ref_measured;
      drift = valid ? signed48(delta * (longint'(period) - NOMINAL)) : 0;
    end
    $display("  %s: start %0d core edges after a change, records %0d, restart %0d, valid %0d, delta %0d, drift %0d",
             what, edges + 1, count, seen, valid, delta, drift >>> 16);
    check(pred_valid === valid, $sformatf("%s: pred_valid %0d, expected %0d", what, pred_valid, valid));
    check(drift_word === 32'(drift >>> 16) && phase_step === 32'(phase_of(drift)),
          $sformatf("%s: drift %08h and phase step %08h, expected %08h and %08h for %0d sleep cycles",
                    what, drift_word, phase_step, 32'(drift >>> 16), 32'(phase_of(drift)), delta));
    ref_start = count;
    ref_start_known = 1'b1;
  endtask

  // Start a window at the clk_core edge that comes `offset` edges after the
  // next clk_sleep edge, 1 being the edge that samples the corrupted value.
  // Call it within a clk_sleep period of that edge.
  task automatic start_at_next_edge(int offset, bit measure, string what);
    longint target;
    @(negedge clk_core);
    target = sleep_edge + SLEEP_CYCLES + offset;
    while (core_edges < target - 1) @(negedge clk_core);
    start_window(measure, what);
    check(target - change_edge == offset,
          $sformatf("%s: start came %0d core edges after the change, intended %0d",
                    what, target - change_edge, offset));
  endtask

  // End a window once the counter has stepped enough for a measurement, and
  // check the measured period within one clk_core cycle over the measurement.
  task automatic end_window(bit measure, string what);
    longint edges;
    longint error_units;
    longint tolerance;
    tolerance = longint'(1) << (16 - MEASURE_LOG2);
    edges = 0;
    while (edges < (1 << MEASURE_LOG2) + 3) begin
      @(posedge clk_sleep_int);
      edges = (sleep_rst !== 1'b0) ? 0 : edges + 1;
    end
    repeat (100) @(negedge clk_core);
    win_end = 1'b1;
    @(negedge clk_core);
    win_end = 1'b0;
    repeat (20) @(negedge clk_core);
    if (measure) begin
      measured_windows++;
      ref_measured = 1'b1;
      error_units = longint'(period) - (SLEEP_CYCLES << 16);
      $display("  %s: period %0.4f clk_hi cycles", what, real'(period) / 65536.0);
      check(error_units >= -tolerance && error_units <= tolerance,
            $sformatf("%s: period %08h, expected %08h within one core cycle over the measurement",
                      what, period, 32'(SLEEP_CYCLES << 16)));
    end
  endtask

  // sleep reset, asserted at a core falling edge
  task automatic assert_sleep_reset();
    @(negedge clk_core);
    rst_sleep_n = 1'b0;
    assertion_edge = core_edges;
    core_cleared = 1'b0;
    restart_pending = 1'b1;
  endtask

  task automatic release_sleep_reset();
    @(negedge clk_core);
    rst_sleep_n = 1'b1;
  endtask

  // wait a number of sleep edges, then move to the middle of a sleep period
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk_sleep);
    repeat (100) @(negedge clk_core);
  endtask

  // Wait until a sleep reset asserted now clears a count whose Gray code has
  // four bits set or more, at the third edge, to vary the mixes.
  task automatic wait_for_mixed_clear();
    while ($countones(binary_to_gray(held + 2)) < 4) wait_edges(1);
  endtask

  // Windows after a restart: the first predicts from the restarted count with
  // the period measured after the reset, and so does the next.
  task automatic follow_up(string what);
    wait_edges(1);
    start_window(1'b1, {what, ", next window"});
    end_window(1'b1, {what, ", next window"});
    wait_edges(1);
    start_window(1'b0, {what, ", window after"});
    end_window(1'b0, {what, ", window after"});
  endtask

  initial begin
    passed = 0;
    failed = 0;
    part_failed = 0;
    watching = 1'b0;
    bus_changes = 0;
    steps_corrupted = 0;
    clears_corrupted = 0;
    loads = 0;
    measure_starts = 0;
    measure_ends = 0;
    measure_restarts = 0;
    ref_start = 0;
    ref_start_known = 1'b0;
    ref_measured = 1'b0;
    restart_toggles = 0;
    measured_windows = 0;
    win_cfg = '0;
    win_cfg.drift_en = 1'b1;
    win_cfg.meas_log2 = 3'(MEASURE_LOG2);
    win_start = 1'b0;
    win_end = 1'b0;

    // power-up with both resets low
    rst_core_n = 1'b0;
    rst_sleep_n = 1'b0;
    assertion_edge = 0;
    core_cleared = 1'b0;
    restart_pending = 1'b1;
    repeat (3) @(posedge clk_sleep);
    repeat (20) @(posedge clk_lo);
    rst_core_n = 1'b1;
    rst_sleep_n = 1'b1;
    wait (core_rst === 1'b0);
    @(negedge clk_core);
    held = gray_to_binary(sleep_gray);
    held_before = held;
    change_edge = core_edges;
    change_clear = 1'b1;
    core_cleared = 1'b1;
    count_last = longint'(dut.sleep_count);
    state_last = int'(dut.meas_state);
    watching = 1'b1;
    begin_part($sformatf("power-up: sleep count %0d, core count %0d", held, count_last));
    wait_edges(6);
    start_window(1'b1, "power-up window");
    end_window(1'b1, "power-up window");

    // starts around a corrupted step, each measuring across corrupted steps
    begin_part("windows started 0 to 7 core edges after a corrupted step");
    for (int offset = 0; offset <= 7; offset++) begin
      string what;
      what = $sformatf("start %0d after a step", offset);
      @(posedge clk_sleep);
      start_at_next_edge(offset, 1'b1, what);
      end_window(1'b1, what);
    end

    // starts around a corrupted clear, which takes the restart
    for (int offset = 0; offset <= 7; offset++) begin
      string what;
      what = $sformatf("start %0d after the clear", offset);
      begin_part($sformatf("sleep reset, window started %0d core edges after a corrupted clear", offset));
      wait_for_mixed_clear();
      assert_sleep_reset();
      wait (sleep_rst === 1'b1);
      start_at_next_edge(offset, 1'b1, what);
      release_sleep_reset();
      end_window(1'b1, what);
      follow_up(what);
    end

    // a corrupted clear in the middle of a measurement
    begin_part("sleep reset during a measurement");
    wait_for_mixed_clear();
    start_window(1'b1, "window across a reset");
    assert_sleep_reset();
    wait (sleep_rst === 1'b1);
    @(posedge clk_sleep);
    repeat (100) @(negedge clk_core);
    release_sleep_reset();
    end_window(1'b1, "window across a reset");
    follow_up("window across a reset");

    end_part();
    $display("sleep count: %0d corrupted steps and %0d corrupted clears, %0d loads of the core's count",
             steps_corrupted, clears_corrupted, loads);
    $display("measurements: %0d started, %0d ended, %0d restarted by a clear",
             measure_starts, measure_ends, measure_restarts);
    check(clears_corrupted == 9 && steps_corrupted >= 150, "too few corrupted changes of the sleep count");
    check(measure_ends == measured_windows && measure_restarts == 1,
          $sformatf("%0d windows measured", measured_windows));
    $display("sleep_agree_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "FAIL sleep_agree_tb");
    end
    $finish;
  end

endmodule
