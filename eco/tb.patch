Release 1.1 testbench: EMPTY_WINDOW.

The top-level bench gains the runs empty_window and reported, which
design.json lists, reads STATUS bit 15 among the sticky bits, and takes the
folder of the case files from +cases, so that a run from another folder reads
the cases of this release. The unit bench of the registers drives the empty
level with the window-done event, and the unit bench of pwr checks
window_empty.
Apply with patch -p1 from the top of the repository.

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -65,14 +65,17 @@
    * - ``+period_ns=P``
      - 0.813802
      - period of clk_hi. Sign-off adds it to every run
+   * - ``+cases=DIR``
+     - tests/cases
+     - the folder of the case files, for a run from another folder
 
 Runs
 ----
 
 The times are wall-clock seconds of one run each on the development machine,
-measured against the full RTL. All ten runs take about 21 s together. The
-sign-off's bench check of the ten runs, with the early sleep windows in
-rst_sleep, gave 20.8 s of simulation and the time of rst_sleep.
+measured against the full RTL. All twelve runs take about 26 s together. The
+sign-off's bench check of release 1.0's ten runs, with the early sleep windows
+in rst_sleep, gave 20.8 s of simulation and the time of rst_sleep.
 
 .. list-table::
    :header-rows: 1
@@ -166,6 +169,23 @@
        its count and has TRP 7 in two symbols that start an odd number of
        cycles apart, on a band in the upper half of the grid
      - 0.2 s
+   * - empty_window
+     - The empty case at half rate: no report, invalid store words and
+       EMPTY_WINDOW set once the status lag has passed. W1C of the other
+       sticky bits, and of bit 15 without byte 1, keep it, and its own W1C
+       clears it. A window ended before its first symbol sets it too, and a
+       window aborted by clk_sel leaves it and WINDOW_DONE at 0. After a
+       second power-up, the empty case three times: the W1C of window 2 is
+       written within the status lag (see below), and EMPTY_WINDOW must be
+       set again after it. A W1C after the lag clears it and leaves
+       WINDOW_DONE, a core reset keeps it and aresetn clears it
+     - 1.5 s
+   * - reported
+     - The eight and half cases and eight bench-made windows, one for each
+       TRP alone, all of which report, leave EMPTY_WINDOW at 0. After the
+       empty case has set it, eight leaves it set until its W1C, and a
+       window after the W1C leaves it at 0
+     - 3.2 s
 
 How the bench drives the block
 ------------------------------
@@ -202,6 +222,14 @@
 it has passed both are read again, because a window whose drift is 0 can match
 the previous window's values early.
 
+A W1C within the status lag needs a clear that acts after the core has set a
+bit and before the held word has brought it to aclk, which the ports do not
+show. The empty_window run makes it by timing: window 1 of the empty case
+gives the cycles from the window's end to WINDOW_DONE at aclk, and in window
+2 the bench writes the W1C after the end and stops aclk after the edge that
+takes it, for twice those cycles and 1,000 more. The clear then acts at the
+first edge after the restart, while the core's set still waits for aclk.
+
 Bench-made windows use one TRP on a single path over 170 PRBs, scrambled with
 its Gold sequence so that the descrambled comb is a clean delay. The peak must
 then be at the path's tap, and the profile count must equal the number of
@@ -216,8 +244,8 @@
 for behaviour that the design plan states and that leaves no trace at the
 ports. The sign-off allows its bench no reach into the design, and its design
 check fails a bind into a unit, so the file is not among the bench files of
-``design.json``. ``make bench-checks`` runs the ten runs on the RTL with the
-checks in the project's simulator (about 15 s), and the unit benches of
+``design.json``. ``make bench-checks`` runs the twelve runs on the RTL with
+the checks in the project's simulator (about 20 s), and the unit benches of
 ``re_buf`` and ``pwr`` are built with them too. Both are part of ``make
 test``.
 
@@ -273,7 +301,8 @@
 to bind a check to: the second settle cycle after START, and whether an event
 reaches STATUS as a toggle or as a pulse. The last shows only as a sticky bit
 that is set again after a W1C written within the status lag, which the
-interface allows.
+interface allows. The empty_window run writes such a W1C for EMPTY_WINDOW
+only, and no run writes one in the same aclk cycle as the set arrives.
 
 The bound checks are not part of the sign-off's bench, so the sign-off's
 bench, gate simulation and mutant check run without them. The three mutants
diff -ruN a/tb/tb_ibiza_prs.sv b/tb/tb_ibiza_prs.sv
--- a/tb/tb_ibiza_prs.sv
+++ b/tb/tb_ibiza_prs.sv
@@ -187,6 +187,7 @@
   localparam int PREDICTION_CYCLES = 120;
 
   string test_name = "workload";
+  string cases_dir = "tests/cases";
   bit    test_ready = 1'b0;
   int    errors = 0;
   int unsigned random_state = 32'h1234_5678;
@@ -419,7 +420,7 @@
     string case_settings[string];
 
     function automatic string case_path(string name, string file);
-      return {"tests/cases/", name, "/", file};
+      return {cases_dir, "/", name, "/", file};
     endfunction
 
     // next line that holds data, without comments
@@ -1630,7 +1631,7 @@
       delta_s = -1;
       file = $fopen(case_path("drift", "candidates.txt"), "r");
       if (file == 0)
-        fatal("cannot open tests/cases/drift/candidates.txt");
+        fatal($sformatf("cannot open %s", case_path("drift", "candidates.txt")));
       while (next_line(file, line)) begin
         if ($sscanf(line, "%h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4]) != 5)
           fatal($sformatf("bad line in candidates.txt: %s", line));
@@ -1828,7 +1829,7 @@
       // reset values
       expect_reg(REG_ID, ID_VALUE, '1, "ID");
       expect_reg(REG_CMD, 32'd0, '1, "CMD");
-      expect_reg(REG_STATUS, 32'd1, 32'h0000_7F07, "STATUS after power-up");
+      expect_reg(REG_STATUS, 32'd1, 32'h0000_FF07, "STATUS after power-up");
       expect_reg(REG_WINDOW_CFG, 32'd0, MASK_WINDOW_CFG, "WINDOW_CFG");
       expect_reg(REG_DRIFT_CFG, 32'd0, MASK_DRIFT_CFG, "DRIFT_CFG");
       expect_reg(REG_PS_REGION, 32'd0, MASK_PS_REGION, "PS_REGION");
@@ -2240,6 +2241,243 @@
     endtask
 
     // ------------------------------------------------------------------
+    // empty windows
+
+    // windows completed since the core reset, which set the store region and tag
+    int windows_run = 0;
+
+    task automatic run_case_at(string name);
+      int first;
+      first = reports.size();
+      start_case(name);
+      finish_case(name);
+      check_case(name, first, 1'(windows_run % 2), windows_run % 8);
+      windows_run++;
+    endtask
+
+    // EMPTY_WINDOW once the status lag has passed after WINDOW_DONE was seen
+    task automatic expect_empty_window(bit expected, string what);
+      logic [31:0] status;
+      wait_bus_cycles(16);
+      read_status(status);
+      if (status[ST_EMPTY_WINDOW] !== expected)
+        fail($sformatf("%s: EMPTY_WINDOW is %b after the status lag, expected %b (STATUS %08h)", what,
+                       status[ST_EMPTY_WINDOW], expected, status));
+      else
+        note($sformatf("%s: EMPTY_WINDOW %b", what, expected));
+    endtask
+
+    task automatic expect_case_empty(string what);
+      if (case_value("empty_window") == "")
+        fatal($sformatf("%s: the case gives no empty_window", what));
+      expect_empty_window(case_number("empty_window") != 0, what);
+    endtask
+
+    // Start the empty case, stream it and return once its count has ended it.
+    task automatic start_empty_case(output longint start_cycle, output longint end_cycle);
+      start_case("empty");
+      start_cycle = core_cycle;
+      stream_case("empty");
+      end_cycle = start_cycle + case_number("window_end_cycle") + 4;
+      wait (core_cycle >= end_cycle);
+    endtask
+
+    // Write a W1C and stop aclk after the edge that accepts it, so that the
+    // clear acts at the first edge after the restart, once the core has run
+    // for the given cycles.
+    task automatic clear_with_bus_stopped(logic [31:0] bits, longint core_cycles, string what);
+      longint accepted;
+      logic [1:0] response;
+      accepted = u_axi.write_edge;
+      fork
+        u_axi.write(REG_STATUS_CLR, bits, 4'hF, response);
+        begin
+          wait (u_axi.write_edge != accepted);
+          @(posedge aclk);
+          #(aclk_period / 4.0);
+          aclk_running = 1'b0;
+          note($sformatf("%s: aclk stopped after the edge that takes the W1C", what));
+          wait_core_cycles(core_cycles);
+          aclk_delay = random_fraction() * aclk_period;
+          aclk_running = 1'b1;
+          note($sformatf("%s: aclk restarted after %0d core cycles", what, core_cycles));
+        end
+      join
+      check(response === RESP_OKAY, $sformatf("%s: W1C answered %b", what, response));
+    endtask
+
+    task automatic run_empty_window();
+      int first;
+      logic [31:0] count_before;
+
+      power_up(1'b1);
+      hi_running = 1'b0;
+      ready_mode = 1;
+      windows_run = 0;
+      expect_reg(REG_STATUS, 32'd0, 32'd1 << ST_EMPTY_WINDOW, "EMPTY_WINDOW after power-up");
+
+      // the empty case: no report, invalid store words, EMPTY_WINDOW set
+      run_case_at("empty");
+      expect_case_empty("empty");
+      expect_reg(REG_WINDOW_COUNT, 32'd1, 32'hFFFF, "WINDOW_COUNT after the empty window");
+
+      // W1C of the other bits or without byte 1 keeps it, its own W1C clears it
+      write_reg(REG_STATUS_CLR, STICKY_MASK & ~(32'd1 << ST_EMPTY_WINDOW));
+      write_reg(REG_STATUS_CLR, 32'd1 << ST_EMPTY_WINDOW, 4'b1101);
+      expect_empty_window(1'b1, "after W1C of the other bits");
+      write_reg(REG_STATUS_CLR, 32'd1 << ST_EMPTY_WINDOW);
+      expect_empty_window(1'b0, "after its W1C");
+
+      // a window ended before its first symbol has no profile either
+      first = reports.size();
+      command(CMD_START, RESP_OKAY, "start");
+      command(CMD_END, RESP_OKAY, "end before the first symbol");
+      wait_window_done(8 * 8192, "window without a symbol");
+      windows_run++;
+      expect_empty_window(1'b1, "window without a symbol");
+      check(reports.size() == first, "a report came from a window without a symbol");
+      clear_sticky();
+
+      // an aborted window completes no end-of-window steps
+      read_reg(REG_WINDOW_COUNT, count_before);
+      command(CMD_START, RESP_OKAY, "start");
+      start_clocks(1'b1, 1'b0, 1'b0, 1'b0);
+      wait_lo_cycles(2);
+      random_phase();
+      clk_sel = 1'b0;
+      wait_lo_cycles(6);
+      rate_half = 1'b0;
+      wait_status(ST_CLK_ABORT, 1'b1, 80, "CLK_ABORT");
+      wait_status(ST_WINDOW_ACTIVE, 1'b0, 80, "window aborted");
+      wait_core_cycles(20000);
+      check(reports.size() == first, "a report came from an aborted window");
+      expect_reg(REG_WINDOW_COUNT, count_before, 32'hFFFF, "WINDOW_COUNT after an abort");
+      expect_reg(REG_STATUS, 32'd0, (32'd1 << ST_WINDOW_DONE) | (32'd1 << ST_EMPTY_WINDOW),
+                 "WINDOW_DONE and EMPTY_WINDOW after an abort");
+    endtask
+
+    task automatic run_reported();
+      int first;
+
+      power_up(1'b1);
+      hi_running = 1'b0;
+      ready_mode = 1;
+      windows_run = 0;
+
+      // windows that report leave EMPTY_WINDOW at 0
+      run_case_at("eight");
+      expect_case_empty("eight");
+      run_case_at("half");
+      expect_case_empty("half");
+
+      // one window for each TRP alone, so that every TRP's profile counts
+      for (int t = 0; t < 8; t++) begin
+        string what;
+        what = $sformatf("TRP %0d alone", t);
+        clear_trps();
+        window_slot0 = 3;
+        window_l0 = 5;
+        single_trp(t, 5, 0, 1, 40, 140.0);
+        program_window();
+        command(CMD_COMMIT, RESP_OKAY, {what, " commit"});
+        first = reports.size();
+        short_window(1, 0, 10, what);
+        windows_run++;
+        check_single_paths(first, 1, what);
+        check(reports.size() > first && reports[first][63:61] == 3'(t), $sformatf("%s: no report of TRP %0d", what, t));
+        expect_empty_window(1'b0, what);
+      end
+
+      // and leave it set after an empty window until its W1C
+      run_case_at("empty");
+      expect_case_empty("empty");
+      run_case_at("eight");
+      expect_empty_window(1'b1, "eight after the empty window");
+      write_reg(REG_STATUS_CLR, 32'd1 << ST_EMPTY_WINDOW);
+      expect_empty_window(1'b0, "after its W1C");
+      clear_trps();
+      window_slot0 = 3;
+      window_l0 = 5;
+      single_trp(0, 5, 0, 1, 40, 140.0);
+      program_window();
+      command(CMD_COMMIT, RESP_OKAY, "commit");
+      first = reports.size();
+      short_window(1, 0, 10, "bench-made window after the W1C");
+      windows_run++;
+      check_single_paths(first, 1, "bench-made window after the W1C");
+      expect_empty_window(1'b0, "bench-made window after the W1C");
+    endtask
+
+    task automatic run_empty_clear();
+      longint start_cycle;
+      longint end_cycle;
+      longint done_cycles;
+      logic [31:0] status;
+
+      power_up(1'b1);
+      hi_running = 1'b0;
+      ready_mode = 1;
+      windows_run = 0;
+
+      // window 1 sets EMPTY_WINDOW and gives the time from its end to WINDOW_DONE at aclk
+      start_empty_case(start_cycle, end_cycle);
+      forever begin
+        read_status(status);
+        if (status[ST_WINDOW_DONE] === 1'b1)
+          break;
+        if (core_cycle > start_cycle + case_number("done_by_cycle") + 20000) begin
+          fail($sformatf("window 1: no WINDOW_DONE by cycle %0d of the case", case_number("done_by_cycle")));
+          break;
+        end
+      end
+      done_cycles = core_cycle - end_cycle;
+      windows_run++;
+      note($sformatf("window 1: WINDOW_DONE seen %0d core cycles after the end", done_cycles));
+      expect_case_empty("window 1");
+      write_reg(REG_STATUS_CLR, 32'd1 << ST_WINDOW_DONE);
+
+      // Window 2: a W1C accepted after the window's end acts only once the
+      // core has finished the end-of-window steps, while the set is still on
+      // its way to aclk. It clears window 1's bit, and window 2 sets it again.
+      start_empty_case(start_cycle, end_cycle);
+      clear_with_bus_stopped(32'd1 << ST_EMPTY_WINDOW, 2 * done_cycles + 1000, "window 2");
+      windows_run++;
+      wait_bus_cycles(24);
+      read_status(status);
+      check(status[ST_WINDOW_DONE] === 1'b1, $sformatf("window 2: no WINDOW_DONE (STATUS %08h)", status));
+      check(status[ST_EMPTY_WINDOW] === 1'b1,
+            $sformatf("window 2: EMPTY_WINDOW lost to a W1C within the status lag (STATUS %08h)", status));
+
+      // a W1C after the lag clears it and leaves WINDOW_DONE
+      write_reg(REG_STATUS_CLR, 32'd1 << ST_EMPTY_WINDOW);
+      wait_bus_cycles(24);
+      read_status(status);
+      check(status[ST_EMPTY_WINDOW] === 1'b0 && status[ST_WINDOW_DONE] === 1'b1,
+            $sformatf("window 2: STATUS %08h after the W1C of EMPTY_WINDOW", status));
+      write_reg(REG_STATUS_CLR, 32'd1 << ST_WINDOW_DONE);
+
+      // a core reset keeps it, aresetn clears it
+      run_case_at("empty");
+      expect_case_empty("window 3");
+      core_reset_pulse("core reset");
+      wait_core_ready(200);
+      wait_bus_cycles(24);
+      read_status(status);
+      check(status[ST_EMPTY_WINDOW] === 1'b1, $sformatf("EMPTY_WINDOW cleared by a core reset (STATUS %08h)", status));
+      @(negedge bus_clock);
+      #(random_fraction() * aclk_period);
+      aresetn = 1'b0;
+      wait_bus_cycles(random_range(3, 10));
+      @(negedge bus_clock);
+      #(0.05 + random_fraction() * (aclk_period / 2.0 - 0.1));
+      aresetn = 1'b1;
+      wait_core_ready(200);
+      wait_bus_cycles(24);
+      read_status(status);
+      check((status & STICKY_MASK) == 0, $sformatf("sticky bits %08h after aresetn", status & STICKY_MASK));
+    endtask
+
+    // ------------------------------------------------------------------
     // run selection
 
     task automatic watchdog();
@@ -2266,6 +2504,11 @@
         "axi":        run_axi();
         "limits":     run_limits();
         "test_clock": run_test_clock();
+        "empty_window": begin
+          run_empty_window();
+          run_empty_clear();
+        end
+        "reported":     run_reported();
         default:      fatal($sformatf("unknown test %s", test_name));
       endcase
     endtask
@@ -2283,6 +2526,9 @@
 
     if ($value$plusargs("test=%s", test_name))
       ;
+    // the folder of the case files, for a run from another folder
+    if ($value$plusargs("cases=%s", cases_dir))
+      ;
     seed = 1;
     if ($value$plusargs("seed=%d", seed))
       ;
diff -ruN a/tb/tb_prs_pkg.sv b/tb/tb_prs_pkg.sv
--- a/tb/tb_prs_pkg.sv
+++ b/tb/tb_prs_pkg.sv
@@ -38,7 +38,8 @@
   localparam int ST_CLK_ABORT          = 12;
   localparam int ST_SLEEP_RESTART      = 13;
   localparam int ST_REPORT_DROP        = 14;
-  localparam logic [31:0] STICKY_MASK  = 32'h0000_7F00;
+  localparam int ST_EMPTY_WINDOW       = 15;
+  localparam logic [31:0] STICKY_MASK  = 32'h0000_FF00;
 
   // AXI responses
   localparam logic [1:0] RESP_OKAY   = 2'b00;
diff -ruN a/tb/unit/axi_regs_tb.sv b/tb/unit/axi_regs_tb.sv
--- a/tb/unit/axi_regs_tb.sv
+++ b/tb/unit/axi_regs_tb.sv
@@ -211,6 +211,7 @@
   logic [31:0] stub_drift = 32'h090A_0B0C;
   logic [15:0] stub_max_profile = 16'h1E18;
   logic        stub_prediction_invalid = 1'b0;
+  logic        stub_empty_window = 1'b0;
 
   always_comb begin
     core_status                    = '0;
@@ -222,6 +223,7 @@
     core_status.ev_clk_abort       = events[3];
     core_status.ev_sleep_restart   = events[4];
     core_status.ev_report_drop     = events[5];
+    core_status.ev_empty_window    = stub_empty_window;
     core_status.report_drops       = stub_report_drops;
     core_status.window_count       = stub_window_count;
     core_status.period             = stub_period;
@@ -716,7 +718,7 @@
     // sticky status, lag and W1C
     $display("axi_regs_tb: sticky status and STATUS_CLR");
     read_status(data);
-    check(data[14:8] === 7'd0, $sformatf("sticky bits %b after reset", data[14:8]));
+    check(data[15:8] === 8'd0, $sformatf("sticky bits %b after reset", data[15:8]));
     check(data[0] === 1'b1, "CORE_READY low with the core running");
     check(data[1] === 1'b0, "CLK_LO_ACTIVE at full rate");
     worst_lag = 0;
@@ -757,6 +759,47 @@
     aclk_cycles(12);
     wait_core_ready(100);
 
+    // EMPTY_WINDOW is the window-done event taken with the empty level. The
+    // level turns over two core cycles after the event, as when the next
+    // window starts, which must not change the outcome.
+    $display("axi_regs_tb: EMPTY_WINDOW with the window-done event");
+    for (int round = 0; round < 4; round++) begin
+      bit empty;
+      empty = (round % 2 == 0);
+      stub_empty_window = empty;
+      @(posedge clk_core);
+      #(1.0);
+      events[0] = ~events[0];
+      @(posedge clk_core);
+      @(posedge clk_core);
+      #(1.0);
+      stub_empty_window = !empty;
+      lag = 0;
+      while (dut.u_bus.sticky[0] !== 1'b1 && lag < 100) begin
+        @(posedge aclk_int);
+        lag++;
+      end
+      if (lag > worst_lag) worst_lag = lag;
+      check(dut.u_bus.sticky[7] === empty,
+            $sformatf("EMPTY_WINDOW %b in the cycle of WINDOW_DONE, expected %b", dut.u_bus.sticky[7], empty));
+      aclk_cycles(20);
+      read_status(data);
+      check(data[8] === 1'b1 && data[15] === empty,
+            $sformatf("WINDOW_DONE %b and EMPTY_WINDOW %b after an event with the empty level %b", data[8], data[15], empty));
+      if (empty) begin
+        axi_write(ADDR_STATUS_CLR, 32'h0000_8000, 4'b1101, OKAY);
+        read_status(data);
+        check(data[15] === 1'b1, "STATUS_CLR without byte 1 cleared EMPTY_WINDOW");
+        axi_write(ADDR_STATUS_CLR, 32'hFFFF_7FFF, 4'hF, OKAY);
+        read_status(data);
+        check(data[15] === 1'b1 && data[14:8] === 7'd0, $sformatf("STATUS_CLR of the other bits left %b", data[15:8]));
+      end
+      axi_write(ADDR_STATUS_CLR, 32'h0000_FF00, 4'hF, OKAY);
+      read_status(data);
+      check(data[15:8] === 8'd0, $sformatf("STATUS_CLR left %b", data[15:8]));
+    end
+    stub_empty_window = 1'b0;
+
     // leave an odd toggle behind, which no later reset may report as an event
     @(posedge clk_core);
     #(1.0);
@@ -1141,7 +1184,7 @@
       expect_read(ADDR_WINDOW_CFG, 32'd0, OKAY);
       expect_read(12'h100, 32'd0, OKAY);
       read_status(data);
-      check(data[14:8] === 7'd0, "sticky bits after aresetn");
+      check(data[15:8] === 8'd0, "sticky bits after aresetn");
       check(data[0] === 1'b1, "CORE_READY low after aresetn with the core running");
       shadow_trp = '0;
       shadow_win = '0;
diff -ruN a/tb/unit/pwr_tb.sv b/tb/unit/pwr_tb.sv
--- a/tb/unit/pwr_tb.sv
+++ b/tb/unit/pwr_tb.sv
@@ -40,6 +40,7 @@
   logic                   rpt_ready;
   logic                   ev_report_drop;
   logic [15:0]            report_drops;
+  logic                   window_empty;
 
   pwr dut (.*);
 
@@ -102,6 +103,11 @@
     win_start = 1'b1;
     @(negedge clk);
     win_start = 1'b0;
+    checks++;
+    if (window_empty !== 1'b1) begin
+      errors++;
+      $error("window_empty %b after the window start", window_empty);
+    end
   endtask
 
   // stream one profile; gap_percent sets the chance of idle cycles between taps
@@ -288,6 +294,10 @@
     in_eow = 0;
     if (dump != 0) $fdisplay(dump, "eow %0d %0d %0d", ref_reported, ref_peak, report_drops);
     checks++;
+    if (window_empty !== !(ref_has.or())) begin
+      errors++;
+      $error("window_empty %b at eow_done, want %b", window_empty, !(ref_has.or()));
+    end
     if (cmp_index != 8 * 256 || !cmp_idle) begin
       errors++;
       $error("eow_done after %0d taps, cmp_idle %0d", cmp_index, cmp_idle);
--- a/design.json
+++ b/design.json
@@ -73,7 +73,9 @@
       "+test=drift",
       "+test=axi",
       "+test=limits",
-      "+test=test_clock"
+      "+test=test_clock",
+      "+test=empty_window",
+      "+test=reported"
     ]
   },
   "spec": "doc/plan.rst",
