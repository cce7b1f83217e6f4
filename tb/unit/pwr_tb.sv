// Power unit testbench

module pwr_tb;
  import ibiza_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic rst;
  logic rst_core_n;

  always #5 clk = ~clk;

  // unit under test
  logic                   test_mode;
  logic                   scan_en;
  logic                   n_half;
  trp_cfg_t [NUM_TRP-1:0] trp_cfg;
  win_cfg_t               win_cfg;
  logic                   win_start;
  logic                   pred_valid;
  logic                   tap_valid;
  logic                   tap_last;
  logic [7:0]             tap_tau;
  logic [15:0]            tap_re;
  logic [15:0]            tap_im;
  logic [4:0]             tap_exp;
  logic [2:0]             tap_trp;
  logic                   acc_done;
  logic                   eow_start;
  logic                   win_abort;
  logic                   eow_commit;
  logic                   eow_done;
  logic                   cmp_valid;
  logic [2:0]             cmp_trp;
  logic [7:0]             cmp_tau;
  logic [31:0]            cmp_value;
  logic                   cmp_has;
  logic                   cmp_idle;
  logic                   ref_reported;
  logic [7:0]             ref_peak;
  logic [63:0]            rpt_data;
  logic                   rpt_valid;
  logic                   rpt_ready;
  logic                   ev_report_drop;
  logic [15:0]            report_drops;
  logic                   window_empty;

  pwr dut (.*);

  // reference state
  longint unsigned ref_acc [NUM_TRP][256];
  bit              ref_has [NUM_TRP];
  int              ref_exp [NUM_TRP];
  int              ref_count [NUM_TRP];
  logic [63:0]     expected_reports [$];
  int              expected_drops;
  int              drop_events;
  int              errors;
  int              checks;
  int              max_tail;
  int              dump;

  // contribution of one tap power, as the specification states it
  function automatic longint unsigned contribution(longint unsigned power, int e, int acc_e);
    longint unsigned value;
    int shift;
    if (e >= acc_e) begin
      shift = 2 * (e - acc_e);
      if (shift >= 4) begin
        if (shift - 4 >= 32) begin
          value = (power != 0) ? 64'hFFFF_FFFF_FFFF : 0;
        end else begin
          value = power << (shift - 4);
        end
      end else begin
        value = power >> (4 - shift);
      end
      if (value > 64'hFFFF_FFFF) value = 64'hFFFF_FFFF;
    end else begin
      shift = 4 + 2 * (acc_e - e);
      value = (shift >= 32) ? 0 : (power >> shift);
    end
    return value;
  endfunction

  function automatic longint unsigned tap_power(logic [15:0] re, logic [15:0] im);
    longint signed a;
    longint signed b;
    a = longint'($signed(re));
    b = longint'($signed(im));
    return longint'(a * a + b * b);
  endfunction

  // clear per-window reference state
  task automatic start_window();
    if (dump != 0) begin
      $fwrite(dump, "window %0d %0d %0d %0d", n_half, win_cfg.thr_shift, win_cfg.ref_trp, pred_valid);
      for (int t = 0; t < NUM_TRP; t++) $fwrite(dump, " %0d", trp_cfg[t].comb);
      $fwrite(dump, "\n");
    end
    for (int t = 0; t < NUM_TRP; t++) begin
      ref_has[t]   = 0;
      ref_exp[t]   = 0;
      ref_count[t] = 0;
    end
    @(negedge clk);
    win_start = 1'b1;
    @(negedge clk);
    win_start = 1'b0;
    checks++;
    if (window_empty !== 1'b1) begin
      errors++;
      $error("window_empty %b after the window start", window_empty);
    end
  endtask

  // stream one profile; gap_percent sets the chance of idle cycles between taps
  task automatic send_profile(int trp, int e, int gap_percent, int amplitude, int spike = -1, int spike2 = -1);
    bit first;
    int tail;
    longint unsigned c;
    first = !ref_has[trp];
    if (first) begin
      ref_has[trp] = 1;
      ref_exp[trp] = e;
    end
    if (ref_count[trp] < 255) ref_count[trp]++;
    if (dump != 0) $fdisplay(dump, "profile %0d %0d", trp, e);
    for (int tau = 0; tau < 256; tau++) begin
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
        tap_valid = 1'b0;
        repeat ($urandom_range(7)) @(negedge clk);
      end
      @(negedge clk);
      tap_valid = 1'b1;
      tap_last  = (tau == 255);
      tap_tau   = 8'(tau);
      tap_trp   = 3'(trp);
      tap_exp   = 5'(e);
      if (amplitude == 0) begin
        tap_re = 16'd1000;
        tap_im = 16'hFC18;
      end else if (tau == spike || tau == spike2) begin
        tap_re = 16'h7FFF;
        tap_im = 16'h8000;
      end else if (spike >= 0) begin
        tap_re = 16'($signed($urandom_range(2 * amplitude)) - amplitude);
        tap_im = 16'($signed($urandom_range(2 * amplitude)) - amplitude);
      end else case ($urandom_range(9))
        0: begin
          tap_re = 16'h8000;
          tap_im = 16'h8000;
        end
        1: begin
          tap_re = 16'h0;
          tap_im = 16'h0;
        end
        default: begin
          tap_re = 16'($signed($urandom_range(2 * amplitude)) - amplitude);
          tap_im = 16'($signed($urandom_range(2 * amplitude)) - amplitude);
        end
      endcase
      if (dump != 0) $fdisplay(dump, "tap %0d %0d", $signed(tap_re), $signed(tap_im));
      c = contribution(tap_power(tap_re, tap_im), e, ref_exp[trp]);
      if (first) begin
        ref_acc[trp][tau] = c;
      end else begin
        ref_acc[trp][tau] = ref_acc[trp][tau] + c;
        if (ref_acc[trp][tau] > 64'hFFFF_FFFF) ref_acc[trp][tau] = 64'hFFFF_FFFF;
      end
    end
    @(negedge clk);
    tap_valid = 1'b0;
    tap_last  = 1'b0;
    tail = 1;
    while (!acc_done) begin
      @(negedge clk);
      tail++;
      if (tail > 100) begin
        $error("acc_done missing for TRP %0d", trp);
        errors++;
        break;
      end
    end
    if (tail > max_tail) max_tail = tail;
  endtask

  // expected reports of the window
  task automatic expect_reports(output int dropped);
    dropped = 0;
    for (int t = 0; t < NUM_TRP; t++) begin
      longint unsigned peak;
      longint unsigned threshold;
      int w;
      int peak_tau;
      int first_tau;
      if (!ref_has[t]) continue;
      w = (n_half && trp_cfg[t].comb == 2'd3) ? 170 : 256;
      peak = 0;
      peak_tau = 0;
      for (int tau = 0; tau < w; tau++) begin
        if (ref_acc[t][tau] > peak) begin
          peak = ref_acc[t][tau];
          peak_tau = tau;
        end
      end
      threshold = peak >> win_cfg.thr_shift;
      first_tau = 0;
      for (int tau = 255; tau >= 0; tau--) begin
        if (ref_acc[t][tau] >= threshold) first_tau = tau;
      end
      if (expected_reports.size() < 8) begin
        expected_reports.push_back({3'(t), pred_valid, 4'(ref_exp[t]), 8'(first_tau), 8'(peak_tau),
                                    8'(ref_count[t]), 32'(peak)});
      end else begin
        dropped++;
      end
    end
  endtask

  // compression stream model and check
  int          cmp_index;
  int          cmp_busy;
  bit          in_eow;

  assign cmp_idle = (cmp_busy == 0);

  always @(negedge clk) begin
    if (cmp_busy > 0) cmp_busy <= cmp_busy - 1;
    if (cmp_valid) begin
      int t;
      int tau;
      logic [31:0] want;
      if (dump != 0) $fdisplay(dump, "stream %0d %0d %0d %0d", cmp_trp, cmp_tau, cmp_value, cmp_has);
      t   = cmp_index / 256;
      tau = cmp_index % 256;
      want = ref_has[t] ? 32'(ref_acc[t][tau]) : 32'd0;
      checks++;
      if (!in_eow || cmp_trp != 3'(t) || cmp_tau != 8'(tau) || cmp_value !== want || cmp_has !== ref_has[t]) begin
        errors++;
        if (errors < 20) begin
          $error("cmp stream %0d: got trp %0d tau %0d value %h has %0d, want trp %0d tau %0d value %h has %0d",
                 cmp_index, cmp_trp, cmp_tau, cmp_value, cmp_has, t, tau, want, ref_has[t]);
        end
      end
      cmp_index++;
      cmp_busy <= 6;
    end
  end

  // report consumer
  int  ready_percent;
  int  reports_seen;

  always @(negedge clk) begin
    rpt_ready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (rpt_valid && rpt_ready) begin
      logic [63:0] want;
      reports_seen++;
      if (dump != 0) $fdisplay(dump, "report %h", rpt_data);
      checks++;
      if (expected_reports.size() == 0) begin
        errors++;
        $error("unexpected report %h", rpt_data);
      end else begin
        want = expected_reports.pop_front();
        if (rpt_data !== want) begin
          errors++;
          $error("report: got %h, want %h", rpt_data, want);
        end
      end
    end
  end

  // codes of pwr's report steps and release, in the order of its state type
  localparam logic [3:0] S_PEAK       = 4'd1;
  localparam logic [3:0] S_PEAK_WAIT  = 4'd2;
  localparam logic [3:0] S_FIRST      = 4'd3;
  localparam logic [3:0] S_FIRST_WAIT = 4'd4;
  localparam logic [3:0] S_REPORT     = 4'd5;
  localparam logic [3:0] S_NEXT       = 4'd8;
  localparam logic [3:0] S_COMMIT     = 4'd9;

  // release of the window's reports
  // Until the release no tap may reach the compression and the drop count may not move, and when the queue held
  // no report at eow_start, rpt_valid must stay low. The window's drops must be counted at the release edge.
  bit          release_watch;
  bit          queue_was_empty;
  int          releases;
  int          release_cycle;
  int          window_drops;
  int          drops_at_start;
  logic        drop_event_at_start;

  always @(posedge clk) begin
    if (release_watch) begin
      release_cycle++;
      if (releases == 0) begin
        checks++;
        if (cmp_valid || (queue_was_empty && rpt_valid) || report_drops != 16'(drops_at_start)
            || ev_report_drop != drop_event_at_start) begin
          errors++;
          $error("before the release: cmp_valid %b, rpt_valid %b, report_drops %0d (was %0d), ev %b (was %b)",
                 cmp_valid, rpt_valid, report_drops, drops_at_start, ev_report_drop, drop_event_at_start);
        end
      end else if (releases == 1 && release_cycle == 1) begin
        checks++;
        if (report_drops != 16'(drops_at_start + window_drops)
            || ev_report_drop != (drop_event_at_start ^ (window_drops != 0))) begin
          errors++;
          $error("one cycle after the release: report_drops %0d ev %b, want %0d and %b", report_drops,
                 ev_report_drop, drops_at_start + window_drops, drop_event_at_start ^ (window_drops != 0));
        end
      end
      if (eow_commit) begin
        releases++;
        release_cycle = 0;
      end
    end
  end

  task automatic watch_release(int dropped, bit empty);
    queue_was_empty     = empty;
    releases            = 0;
    release_cycle       = 0;
    window_drops        = dropped;
    drops_at_start      = int'(report_drops);
    drop_event_at_start = ev_report_drop;
    release_watch       = 1'b1;
  endtask

  // end of window, with the report queue state checked after
  task automatic end_window(int ref_trp_sel);
    int cycles;
    int dropped;
    bit empty_before;
    empty_before = (expected_reports.size() == 0);
    expect_reports(dropped);
    watch_release(dropped, empty_before);
    expected_drops += dropped;
    if (dropped != 0) drop_events++;
    cmp_index = 0;
    in_eow = 1;
    @(negedge clk);
    eow_start = 1'b1;
    @(negedge clk);
    eow_start = 1'b0;
    cycles = 1;
    while (!eow_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $error("eow_done missing");
        errors++;
        break;
      end
    end
    release_watch = 1'b0;
    in_eow = 0;
    checks++;
    if (releases != 1) begin
      errors++;
      $error("%0d releases in the end-of-window steps", releases);
    end
    if (dump != 0) $fdisplay(dump, "eow %0d %0d %0d", ref_reported, ref_peak, report_drops);
    checks++;
    if (window_empty !== !(ref_has.or())) begin
      errors++;
      $error("window_empty %b at eow_done, want %b", window_empty, !(ref_has.or()));
    end
    if (cmp_index != 8 * 256 || !cmp_idle) begin
      errors++;
      $error("eow_done after %0d taps, cmp_idle %0d", cmp_index, cmp_idle);
    end
    if (ref_reported !== ref_has[ref_trp_sel]) begin
      errors++;
      $error("ref_reported %0d, want %0d", ref_reported, ref_has[ref_trp_sel]);
    end else if (ref_has[ref_trp_sel]) begin
      int w;
      int peak_tau;
      longint unsigned peak;
      w = (n_half && trp_cfg[ref_trp_sel].comb == 2'd3) ? 170 : 256;
      peak = 0;
      peak_tau = 0;
      for (int tau = 0; tau < w; tau++) begin
        if (ref_acc[ref_trp_sel][tau] > peak) begin
          peak = ref_acc[ref_trp_sel][tau];
          peak_tau = tau;
        end
      end
      if (ref_peak !== 8'(peak_tau)) begin
        errors++;
        $error("ref_peak %0d, want %0d", ref_peak, peak_tau);
      end
    end
    $display("end of window: %0d cycles from eow_start to eow_done", cycles);
  endtask

  task automatic drain_reports();
    int cycles;
    ready_percent = 60;
    cycles = 0;
    while (expected_reports.size() != 0 && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (4) @(negedge clk);
    checks++;
    if (expected_reports.size() != 0 || rpt_valid) begin
      errors++;
      $error("report queue: %0d reports missing, rpt_valid %0d", expected_reports.size(), rpt_valid);
    end
  endtask

  // End-of-window steps aborted in one state of one TRP, before the release. None of the window's reports may
  // ever be visible, no tap may reach the compression and no drop may be counted; the reports committed before
  // the window stay in the queue as they were.
  task automatic aborted_end(logic [3:0] state, int trp, bit hold = 1'b0);
    int cycles;
    int earlier;
    earlier = expected_reports.size();
    watch_release(0, earlier == 0);
    cmp_index = 0;
    in_eow = 1;
    @(negedge clk);
    eow_start = 1'b1;
    @(negedge clk);
    eow_start = 1'b0;
    cycles = 1;
    while (!(dut.eow_state == state && dut.eow_trp == 3'(trp))) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $error("end-of-window state %0d of TRP %0d not reached", state, trp);
        errors++;
        break;
      end
    end
    win_abort = 1'b1;
    @(negedge clk);
    win_abort = 1'b0;
    repeat (300) begin
      checks++;
      if (dut.eow_state != 4'd0 || dut.token_valid != 3'd0 || dut.push_report || eow_commit || cmp_valid
          || eow_done || (earlier == 0 && rpt_valid)) begin
        errors++;
        $error("after the abort: state %0d, tokens %b, push %b, eow_commit %b, cmp_valid %b, eow_done %b, rpt_valid %b",
               dut.eow_state, dut.token_valid, dut.push_report, eow_commit, cmp_valid, eow_done, rpt_valid);
        break;
      end
      @(negedge clk);
    end
    release_watch = 1'b0;
    in_eow = 0;
    checks++;
    if (releases > 1 || (releases == 1 && state != S_COMMIT)) begin
      errors++;
      $error("release before the abort in state %0d", state);
    end
    $display("abort in state %0d of TRP %0d, %0d cycles after eow_start: %0d taps streamed, %0d earlier reports",
             state, trp, cycles, cmp_index, earlier);
    check_drops();
    if (!hold) drain_reports();
  endtask

  task automatic check_drops();
    checks++;
    if (report_drops != 16'(expected_drops) || ev_report_drop != drop_events[0]) begin
      errors++;
      $error("report_drops %0d ev %0d, want %0d and %0d", report_drops, ev_report_drop, expected_drops,
             drop_events[0]);
    end
  endtask

  // Take exactly count reports from the queue, then hold it.
  task automatic take_reports(int count);
    int target;
    target = reports_seen + count;
    ready_percent = 100;
    wait (reports_seen == target);
    ready_percent = 0;
    repeat (2) @(negedge clk);
  endtask

  task automatic three_trps();
    start_window();
    send_profile(0, 5, 10, 20000);
    send_profile(2, 6, 10, 20000);
    send_profile(5, 7, 10, 20000);
  endtask

  logic [3:0] abort_states [10] = '{S_NEXT, S_PEAK, S_NEXT, S_PEAK_WAIT, S_FIRST, S_FIRST_WAIT, S_REPORT, S_REPORT,
                                    S_NEXT, S_COMMIT};
  int         abort_trps [10]   = '{0, 0, 1, 2, 2, 5, 0, 5, 7, 7};

  initial begin
    string dump_name;
    dump = 0;
    if ($value$plusargs("dump=%s", dump_name)) dump = $fopen(dump_name, "w");
    errors = 0;
    checks = 0;
    max_tail = 0;
    expected_drops = 0;
    drop_events = 0;
    release_watch = 1'b0;
    reports_seen = 0;
    cmp_busy = 0;
    cmp_index = 0;
    in_eow = 0;
    ready_percent = 50;
    test_mode = 1'b0;
    scan_en = 1'b0;
    n_half = 1'b0;
    trp_cfg = '0;
    win_cfg = '0;
    win_start = 1'b0;
    pred_valid = 1'b0;
    tap_valid = 1'b0;
    tap_last = 1'b0;
    tap_tau = '0;
    tap_re = '0;
    tap_im = '0;
    tap_exp = '0;
    tap_trp = '0;
    eow_start = 1'b0;
    win_abort = 1'b0;
    rst = 1'b1;
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk);
    checks++;
    if (rpt_valid !== 1'b0) begin
      errors++;
      $error("rpt_valid not low in reset");
    end
    rst_core_n = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // window 1: full rate, four TRPs, exponents above and below the first
    $display("window 1: full rate, TRPs 0 2 3 5");
    win_cfg.thr_shift = 4'd3;
    win_cfg.ref_trp = 3'd2;
    pred_valid = 1'b1;
    start_window();
    send_profile(0, 9, 0, 32767);
    send_profile(2, 10, 20, 4000);
    send_profile(3, 12, 5, 30000);
    send_profile(2, 12, 30, 4000);
    send_profile(2, 8, 10, 32767);
    send_profile(5, 4, 50, 100);
    send_profile(0, 29, 10, 32767);
    send_profile(3, 1, 10, 32767);
    send_profile(5, 19, 10, 50);
    send_profile(0, 0, 10, 32767);
    end_window(2);
    drain_reports();
    check_drops();

    // window 2: half rate, every TRP, comb 12 on TRPs 1 and 6
    $display("window 2: half rate, eight TRPs, queue filled");
    n_half = 1'b1;
    trp_cfg[1].comb = 2'd3;
    trp_cfg[6].comb = 2'd3;
    trp_cfg[4].comb = 2'd2;
    win_cfg.thr_shift = 4'd0;
    win_cfg.ref_trp = 3'd6;
    pred_valid = 1'b0;
    start_window();
    for (int t = 0; t < NUM_TRP; t++) begin
      send_profile(t, 6 + t, 15, 1000 * (t + 1));
      send_profile(t, 5 + t, 0, 1000 * (t + 1));
    end
    send_profile(1, 9, 5, 3000, 170, 201);
    send_profile(6, 14, 5, 3000, 169, 250);
    send_profile(4, 12, 5, 3000, 170, 171);
    send_profile(3, 6, 5, 0);
    ready_percent = 0;
    end_window(6);
    repeat (10) @(negedge clk);
    check_drops();

    // window 3: queue still full, three reports dropped
    $display("window 3: three reports dropped");
    n_half = 1'b0;
    win_cfg.thr_shift = 4'd15;
    win_cfg.ref_trp = 3'd7;
    start_window();
    send_profile(1, 3, 10, 20000);
    send_profile(4, 3, 10, 20000);
    send_profile(7, 3, 10, 20000);
    end_window(7);
    repeat (4) @(negedge clk);
    check_drops();
    drain_reports();

    // window 4: saturation of the sum and of the profile count
    $display("window 4: saturation, 260 profiles of one TRP");
    win_cfg.thr_shift = 4'd1;
    win_cfg.ref_trp = 3'd4;
    pred_valid = 1'b1;
    start_window();
    send_profile(4, 2, 0, 32767);
    for (int i = 0; i < 259; i++) begin
      send_profile(4, 2 + (i % 20), (i % 3) * 10, 32767);
    end
    send_profile(6, 15, 0, 32767);
    send_profile(6, 0, 0, 32767);
    send_profile(2, 5, 0, 0);
    send_profile(2, 5, 0, 0);
    end_window(4);
    drain_reports();
    check_drops();

    // window 5: gaps of every length up to twelve between group boundaries
    $display("window 5: gap sweep");
    win_cfg.ref_trp = 3'd0;
    start_window();
    for (int i = 0; i < 24; i++) begin
      send_profile(i % 8, 7, 40 + i, 5000);
    end
    end_window(0);
    drain_reports();
    check_drops();

    if (dump != 0) $fclose(dump);
    dump = 0;

    // windows 6 to 15: the report steps aborted in each state, outside the record
    $display("windows 6 to 15: end-of-window steps aborted before the release");
    win_cfg.thr_shift = 4'd2;
    win_cfg.ref_trp = 3'd2;
    foreach (abort_states[i]) begin
      three_trps();
      aborted_end(abort_states[i], abort_trps[i]);
    end

    // windows 16 to 19: aborts behind released reports, which then come out unchanged
    $display("windows 16 to 19: aborts behind three released reports");
    ready_percent = 0;
    three_trps();
    end_window(2);
    check_drops();
    three_trps();
    aborted_end(S_FIRST, 0, 1'b1);
    three_trps();
    aborted_end(S_REPORT, 5, 1'b1);
    three_trps();
    aborted_end(S_COMMIT, 7, 1'b1);
    drain_reports();

    // windows 20 to 27: a full queue, with drops counted at the release and never for an aborted window
    $display("windows 20 to 27: drops at a full queue");
    ready_percent = 0;
    start_window();
    for (int t = 0; t < NUM_TRP; t++) begin
      send_profile(t, 6, 10, 5000);
    end
    end_window(2);
    check_drops();
    three_trps();
    aborted_end(S_REPORT, 5, 1'b1);
    take_reports(2);
    three_trps();
    end_window(2);
    check_drops();
    three_trps();
    aborted_end(S_COMMIT, 7, 1'b1);
    take_reports(1);
    three_trps();
    aborted_end(S_FIRST_WAIT, 5, 1'b1);
    three_trps();
    end_window(2);
    check_drops();
    drain_reports();
    check_drops();

    // window 28: a whole window after the aborts
    $display("window 28: after the aborts");
    start_window();
    send_profile(1, 4, 10, 9000);
    send_profile(6, 4, 10, 9000);
    end_window(2);
    drain_reports();
    check_drops();

    $display("FIGURE pwr_tail_cycles %0d", max_tail);
    $display("pwr_tb: %0d checks, %0d reports, %0d errors", checks, reports_seen, errors);
    if (errors == 0) begin
      $display("PASS pwr_tb");
    end else begin
      $error("FAIL pwr_tb");
    end
    $finish;
  end

endmodule
