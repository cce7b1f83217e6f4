// Drift predictor and sleep counter testbench
module drift_tb;
  import ibiza_pkg::*;

  localparam longint NOMINAL = 64'd37500 << 16;

  // core clock: edges on multiples of 5 time units, period 10 or 20
  logic clk = 1'b0;
  bit   core_slow = 1'b0;

  always begin
    #5;
    if (core_slow) #5;
    clk = ~clk;
  end

  // sleep clock: edges two units off the core grid, so the two never meet
  typedef enum int {
    SLEEP_LONG,
    SLEEP_SHORT,
    SLEEP_FAST
  } sleep_mode_t;

  logic        clk_sleep = 1'b0;
  sleep_mode_t sleep_mode = SLEEP_LONG;

  function automatic longint sleep_period();
    case (sleep_mode)
      SLEEP_LONG:  return 375015;
      SLEEP_SHORT: return 374985;
      default:     return 375225;
    endcase
  endfunction

  initial begin
    #2;
    forever begin
      clk_sleep = 1'b1;
      case (sleep_mode)
        SLEEP_LONG:  #187505;
        SLEEP_SHORT: #187495;
        default:     #187610;
      endcase
      clk_sleep = 1'b0;
      case (sleep_mode)
        SLEEP_LONG:  #187510;
        SLEEP_SHORT: #187490;
        default:     #187615;
      endcase
    end
  end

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

  int errors;
  int checks;
  int dump;

  task automatic check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  function automatic logic [23:0] gray_to_binary(logic [23:0] gray);
    logic [23:0] binary;
    binary[23] = gray[23];
    for (int i = 22; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // sleep counter: one Gray bit per clock, counting up by one
  logic [23:0] gray_before;
  bit          gray_known;

  always @(posedge clk_sleep) begin
    #1;
    if (sleep_rst) begin
      check(sleep_gray == 24'd0 && sleep_restart == 1'b1, "sleep counter not cleared in reset");
      gray_known = 0;
    end else if (gray_known) begin
      check($countones(sleep_gray ^ gray_before) == 1, "more than one Gray bit changed");
      check(gray_to_binary(sleep_gray) == gray_to_binary(gray_before) + 24'd1, "Gray count did not advance by one");
    end else begin
      gray_known = 1;
    end
    gray_before = sleep_gray;
  end

  // sleep counter changes as the core sees them
  logic [23:0] seen_1;
  logic [23:0] seen_2;
  logic [23:0] seen_last;
  longint      core_cycle;
  longint      tick_cycles [$];
  bit          tick_record;

  always @(posedge clk) begin
    core_cycle++;
    seen_1    <= sleep_gray;
    seen_2    <= seen_1;
    seen_last <= seen_2;
    if (tick_record && seen_2 !== seen_last) begin
      // the sleep reset's clear to zero restarts the measurement
      if (seen_2 === 24'd0 && sleep_restart) begin
        tick_cycles.delete();
      end else begin
        tick_cycles.push_back(core_cycle);
      end
    end
  end

  // reference predictor
  longint ref_period;
  bit     ref_start_known;
  longint ref_start;
  bit     ref_measured;
  bit     ref_position_known;
  longint ref_position;
  bit     ref_valid;
  longint ref_drift;
  longint ref_phase;
  int     ref_restart_toggles;
  bit     sleep_was_reset;

  function automatic longint signed_bits(longint value, int bits);
    longint mask;
    mask = (bits == 64) ? -1 : ((64'd1 << bits) - 1);
    value = value & mask;
    if (value[bits-1]) value = value - (64'd1 << bits);
    return value;
  endfunction

  // d x 52429 needs 65 bits; only bits 46:15 are kept, so the low 47 bits of d suffice
  function automatic longint phase_of(longint d);
    longint low;
    longint product;
    low = d & ((64'd1 << 47) - 1);
    product = low * 52429;
    return (product >> 15) & 64'hFFFF_FFFF;
  endfunction

  function automatic void model_start(longint count, bit restart, bit enable);
    if (restart) begin
      ref_start_known = 0;
      ref_measured = 0;
    end
    ref_valid = enable && ref_start_known && ref_measured && !restart;
    if (ref_valid) begin
      ref_drift = signed_bits(((count - ref_start) & 64'hFF_FFFF) * (ref_period - NOMINAL), 48);
      ref_phase = phase_of(ref_drift);
    end else begin
      ref_drift = 0;
      ref_phase = 0;
    end
    ref_start = count;
    ref_start_known = 1;
  endfunction

  function automatic void model_end(bit half, int gain, bit reported, int w0, int peak, bit meas_ok, longint cycles,
                                    int m);
    longint position;
    longint residual;
    if (meas_ok) begin
      ref_period = ((cycles * (half ? 2 : 1)) << (16 - m)) & 64'hFFFF_FFFF;
      ref_measured = 1;
    end
    if (reported) begin
      position = (longint'(w0) + longint'(peak)) * (half ? 20 : 10);
      if (ref_valid && ref_position_known) begin
        residual = signed_bits(position - ref_position, 20);
        ref_period = (ref_period - ((residual <<< 16) >>> gain)) & 64'hFFFF_FFFF;
      end
      ref_position = position;
      ref_position_known = 1;
    end
  endfunction

  // Start a window in the middle of a sleep period. With flip_after set, n_half changes that many cycles after
  // win_end, and the end steps must still use the rate that the window started with.
  int start_latency_max;

  task automatic window(bit half, bit drift_en, bit meas_en, int m, int gain, int periods, bit reported,
                        int w0, int peak, bit at_once = 0, int flip_after = -1);
    longint count;
    bit     restart;
    bit     meas_ok;
    longint cycles;
    int     latency;
    n_half = half;
    core_slow = half;
    win_cfg.drift_en   = drift_en;
    win_cfg.meas_en    = meas_en;
    win_cfg.meas_log2  = 3'(m);
    win_cfg.gain_shift = 5'(gain);
    ref_w0 = 12'(w0);
    if (!at_once) begin
      @(posedge clk_sleep);
      repeat (500) @(negedge clk);
    end
    count = longint'(gray_to_binary(sleep_gray));
    restart = sleep_was_reset;

    // a start during the sleep reset takes the restarted counter's value
    if (restart && sleep_rst) count = 0;
    sleep_was_reset = 0;
    model_start(count, restart, drift_en);
    if (restart) ref_restart_toggles++;
    tick_cycles.delete();
    tick_record = 1;
    win_start = 1'b1;
    @(negedge clk);
    win_start = 1'b0;
    latency = 1;
    while ((phase_step !== 32'(ref_phase) || drift_word !== 32'(ref_drift >>> 16)) && latency < 1000) begin
      @(negedge clk);
      latency++;
    end
    if (latency > start_latency_max) start_latency_max = latency;
    repeat (200) @(negedge clk);
    $display("  window start: sleep count %0d, restart %0d, valid %0d, drift %0d, phase step %08h after %0d cycles",
             count, restart, ref_valid, ref_drift, ref_phase, latency);
    if (dump != 0) begin
      $fdisplay(dump, "start %0d %0d %0d", count, restart, drift_en);
      $fdisplay(dump, "prediction %0d %0d %0d", pred_valid, phase_step, drift_word);
    end
    check(pred_valid === ref_valid, $sformatf("pred_valid %0d, want %0d", pred_valid, ref_valid));
    check(phase_step === 32'(ref_phase), $sformatf("phase_step %08h, want %08h", phase_step, 32'(ref_phase)));
    check(drift_word === 32'(ref_drift >>> 16), $sformatf("drift_word %08h, want %08h", drift_word, 32'(ref_drift >>> 16)));
    check(ev_sleep_restart === ref_restart_toggles[0], "ev_sleep_restart did not follow the restart");

    // window body
    repeat (periods) @(posedge clk_sleep);
    repeat (300) @(negedge clk);
    tick_record = 0;
    meas_ok = meas_en && (tick_cycles.size() > (1 << m));
    cycles = meas_ok ? tick_cycles[1 << m] - tick_cycles[0] : 0;
    ref_reported = reported;
    ref_peak = 8'(peak);
    win_end = 1'b1;
    @(negedge clk);
    win_end = 1'b0;
    ref_reported = 1'b0;
    if (flip_after >= 0) begin
      repeat (flip_after) @(negedge clk);
      n_half = ~half;
    end
    model_end(half, gain, reported, w0, peak, meas_ok, cycles, m);
    repeat (20) @(negedge clk);
    $display("  window end: measured %0d (%0d core cycles), period %08h", meas_ok, cycles, ref_period);
    if (dump != 0) begin
      $fdisplay(dump, "end %0d %0d %0d %0d %0d %0d %0d %0d", half, gain, reported, w0, peak, meas_ok, cycles, m);
      $fdisplay(dump, "period %0d", period);
    end
    check(period === 32'(ref_period), $sformatf("period %08h, want %08h", period, 32'(ref_period)));
    if (meas_ok) begin
      longint ideal;
      ideal = (sleep_period() << m) / (half ? 20 : 10);
      check(cycles >= ideal - 1 && cycles <= ideal + 1, $sformatf("measured %0d cycles, ideal %0d", cycles, ideal));
    end
  endtask

  // reset of the sleep domain between windows
  task automatic sleep_reset();
    @(negedge clk_sleep);
    sleep_rst = 1'b1;
    repeat (3) @(negedge clk_sleep);
    sleep_rst = 1'b0;
    sleep_was_reset = 1;
  endtask

  // multiplier against a direct product
  logic        mul_start;
  logic [47:0] mul_a;
  logic [23:0] mul_b;
  logic [4:0]  mul_steps;
  logic        mul_done;
  logic [47:0] mul_product;

  drift_mul u_mul_check (
    .clk          (clk),
    .rst          (rst),
    .start        (mul_start),
    .multiplicand (mul_a),
    .multiplier   (mul_b),
    .steps        (mul_steps),
    .done         (mul_done),
    .product      (mul_product)
  );

  task automatic multiply_check(longint a, longint b, int steps);
    longint want;
    int cycles;
    mul_a = 48'(a);
    mul_b = 24'(b);
    mul_steps = 5'(steps);
    mul_start = 1'b1;
    @(negedge clk);
    mul_start = 1'b0;
    cycles = 0;
    while (!mul_done && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    want = (longint'(mul_a) * longint'(mul_b)) & 64'hFFFF_FFFF_FFFF;
    check(mul_done && mul_product === 48'(want),
          $sformatf("multiply %h x %h: got %h, want %h", mul_a, mul_b, mul_product, 48'(want)));
  endtask

  initial begin
    string dump_name;
    dump = 0;
    if ($value$plusargs("dump=%s", dump_name)) dump = $fopen(dump_name, "w");
    errors = 0;
    checks = 0;
    core_cycle = 0;
    tick_record = 0;
    gray_known = 0;
    start_latency_max = 0;
    ref_period = NOMINAL;
    ref_start_known = 0;
    ref_measured = 0;
    ref_position_known = 0;
    ref_restart_toggles = 0;
    sleep_was_reset = 1;
    n_half = 1'b0;
    win_cfg = '0;
    ref_w0 = '0;
    win_start = 1'b0;
    win_end = 1'b0;
    ref_reported = 1'b0;
    ref_peak = '0;
    mul_start = 1'b0;
    mul_a = '0;
    mul_b = '0;
    mul_steps = '0;
    rst = 1'b1;
    sleep_rst = 1'b1;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);
    check(period === 32'h927C_0000, "period not at its reset value");
    check(pred_valid === 1'b0 && phase_step === '0, "prediction not clear after reset");
    check(sleep_restart === 1'b1 && sleep_gray === '0, "sleep outputs not at their reset values while the sleep domain is in reset");

    $display("window 0: started while the sleep domain is still in reset");
    fork
      begin
        repeat (3) @(negedge clk_sleep);
        sleep_rst = 1'b0;
      end
    join_none
    window(0, 1, 1, 0, 2, 6, 0, 0, 0, 1);

    $display("multiplier: random operands");
    for (int i = 0; i < 200; i++) begin
      multiply_check({$urandom(), $urandom()}, longint'($urandom()), 24);
      multiply_check({$urandom(), $urandom()}, 52429, 16);
    end
    multiply_check(64'hFFFF_FFFF_FFFF, 64'hFF_FFFF, 24);
    multiply_check(64'h8000_0000_0000, 52429, 16);

    $display("window 1: first start after power-up, measurement over 4 periods");
    window(0, 1, 1, 2, 2, 6, 1, 1000, 50);
    check(restart_clear === 1'b0 && sleep_restart === 1'b0, "restart flag not cleared by the request");

    $display("window 2: valid prediction, slow sleep clock measured over 2 periods at half rate");
    sleep_mode = SLEEP_SHORT;
    window(1, 1, 1, 1, 3, 4, 1, 1000, 52);

    $display("window 3: correction only");
    window(0, 1, 0, 0, 0, 1, 1, 1010, 30);

    $display("window 4: correction with a large residual and no reference report after");
    window(1, 1, 0, 0, 17, 1, 1, 4095, 255);
    window(0, 1, 1, 0, 5, 3, 0, 0, 0);

    $display("window 5: drift correction disabled");
    window(0, 0, 1, 3, 0, 10, 1, 7, 9);

    $display("window 6: measurement of 1 period with a fast sleep clock");
    sleep_mode = SLEEP_FAST;
    window(0, 1, 1, 0, 1, 3, 1, 100, 100);

    $display("window 7: sleep reset before the start");
    sleep_reset();
    window(0, 1, 1, 0, 1, 3, 1, 100, 101);
    check(restart_clear === 1'b0 && sleep_restart === 1'b0, "restart flag not cleared by the request");

    $display("window 7b: a second start before the restart flag has drained");
    sleep_reset();
    window(0, 1, 1, 0, 1, 0, 1, 100, 101);
    window(0, 1, 1, 0, 1, 3, 1, 100, 101);

    $display("window 8: measured again, valid");
    window(1, 1, 0, 0, 1, 2, 1, 100, 99);

    $display("window 9: sleep reset with no measurement after it");
    sleep_reset();
    window(0, 1, 0, 0, 1, 2, 1, 100, 101);
    window(0, 1, 0, 0, 1, 2, 1, 100, 101);

    $display("window 10: sleep reset asserted mid-period, window started before the next sleep edge");
    @(posedge clk_sleep);
    #10;
    sleep_rst = 1'b1;
    sleep_was_reset = 1;
    fork
      begin
        repeat (3) @(negedge clk_sleep);
        sleep_rst = 1'b0;
      end
    join_none
    repeat (500) @(negedge clk);
    window(0, 1, 1, 0, 1, 6, 1, 100, 101, 1);
    window(0, 1, 0, 0, 1, 2, 1, 100, 101);

    $display("windows 11 to 15: n_half changes 0 to 3 cycles after win_end");
    for (int delay = 0; delay < 4; delay++) begin
      window(delay % 2, 1, 0, 0, 2, 2, 1, 300 + 7 * delay, 40 + 13 * delay, 0, delay);
    end
    window(0, 1, 0, 0, 2, 2, 1, 300, 60);

    $display("core reset: the predictor forgets its start and measurement");
    @(negedge clk);
    rst = 1'b1;
    repeat (6) @(negedge clk);
    rst = 1'b0;
    if (dump != 0) $fdisplay(dump, "reset");
    ref_period = NOMINAL;
    ref_start_known = 0;
    ref_measured = 0;
    ref_position_known = 0;
    ref_restart_toggles = 0;
    window(0, 1, 1, 1, 1, 4, 1, 200, 0);
    window(0, 1, 1, 1, 1, 4, 1, 200, 3);

    $display("FIGURE drift_start_cycles %0d", start_latency_max);
    if (dump != 0) $fclose(dump);
    $display("drift_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS drift_tb");
    end else begin
      $error("FAIL drift_tb");
    end
    $finish;
  end

endmodule
