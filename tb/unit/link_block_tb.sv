// Register link races at the block's ports
`timescale 1ps / 1fs

module link_block_tb;

  localparam real HI_PERIOD    = 813.802;
  localparam real LO_PERIOD    = 1627.604;
  localparam real AXI_PERIOD   = 1627.604;
  // The sleep clock runs at 37,510 clk_hi cycles, off the reset estimate of PERIOD, so that a measurement moves it.
  localparam real SLEEP_PERIOD = 30525713.0;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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

  localparam logic [31:0] CMD_COMMIT = 32'd1;
  localparam logic [31:0] CMD_START  = 32'd2;
  localparam logic [31:0] CMD_END    = 32'd4;

  localparam logic [11:0] SET_A = 12'h111;
  localparam logic [11:0] SET_B = 12'h222;

  // sources, each selected source can stop low
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic aclk = 1'b0;
  logic clk_sleep = 1'b0;
  bit   hi_on = 1'b1;
  bit   lo_on = 1'b1;
  bit   always_on = 1'b1;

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

  initial begin
    fork
      run_clock(clk_hi, HI_PERIOD, 90.0, hi_on);
      run_clock(clk_lo, LO_PERIOD * 1.000041, 333.0, lo_on);
      run_clock(aclk, AXI_PERIOD * 0.999983, 500.0, always_on);
      run_clock(clk_sleep, SLEEP_PERIOD, 700.0, always_on);
    join_none
  end

  // block
  logic        clk_sel = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        rst_sleep_n = 1'b0;
  logic [31:0] re_data = '0;
  logic        re_valid = 1'b0;
  logic [11:0] re_index = '0;
  logic        re_sos = 1'b0;
  logic [63:0] rpt_data;
  logic        rpt_valid;
  logic        rpt_ready = 1'b1;
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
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

  // AXI master; beat_taken marks the edge that accepts a write or a read
  event    beat_taken;
  realtime beat_time;
  int      answer_cycles;
  int      write_cycles;
  int      read_cycles;

  // Answer-time bounds of core accesses in aclk cycles, from the accepting
  // edge to the edge that samples the response, at full and half rate. They
  // allow for edges that coincide and for every synchroniser settling one edge
  // late. Stopped covers a stop of clk_core or rst_core_n at any time between
  // the two edges, and shared an access that overlaps one of the other
  // channel, which waits for it.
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

  always @(negedge hi_on or negedge lo_on or negedge rst_core_n) stops++;

  function automatic bit clock_running();
    return rst_core_n === 1'b1 && (clk_sel ? lo_on : hi_on);
  endfunction

  function automatic int answer_bound(bit stopped, bit shared, bit half);
    if (shared) return stopped ? SHARED_STOPPED : SHARED_RUNNING;
    if (stopped) return half ? STOPPED_HALF : STOPPED_FULL;
    return half ? RUNNING_HALF : RUNNING_FULL;
  endfunction

  task automatic note_answer(bit stopped, bit shared, bit half, int cycles, string what);
    int group;
    group = shared ? 2 : int'(stopped);
    if (cycles > worst_class[group][half]) worst_class[group][half] = cycles;
    check(cycles <= answer_bound(stopped, shared, half),
          $sformatf("%s answered after %0d aclk cycles (%s rate, clk_core %s%s)", what, cycles, half ? "half" : "full",
                    stopped ? "stopped" : "running", shared ? ", behind the other channel" : ""));
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int stops_before;
    int cycles;
    bit stopped;
    bit core;
    bit shared;
    bit half;
    core = (address == ADDR_CMD && data[2:0] != 3'd0);
    @(negedge aclk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    do @(posedge aclk); while (!(awready && wready));
    -> beat_taken;
    beat_time = $realtime;
    stops_before = stops;
    stopped = !clock_running();
    half = clk_sel;
    if (core) in_flight++;
    shared = (in_flight > 1);
    @(negedge aclk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    cycles = 0;
    while (bvalid !== 1'b1) begin
      @(posedge aclk);
      cycles++;
      if (in_flight > 1) shared = 1'b1;
      if (cycles > 400) begin
        check(1'b0, $sformatf("write to %h not answered", address));
        break;
      end
    end
    response = bresp;
    answer_cycles = cycles;
    write_cycles = cycles;
    if (core) begin
      in_flight--;
      note_answer(stopped || stops != stops_before, shared, half, cycles, $sformatf("CMD write %h", data));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int stops_before;
    int cycles;
    bit stopped;
    bit shared;
    bit half;
    @(negedge aclk);
    araddr = address;
    arvalid = 1'b1;
    do @(posedge aclk); while (!arready);
    -> beat_taken;
    beat_time = $realtime;
    stops_before = stops;
    stopped = !clock_running();
    half = clk_sel;
    if (address[11]) in_flight++;
    shared = (in_flight > 1);
    @(negedge aclk);
    arvalid = 1'b0;
    cycles = 0;
    while (rvalid !== 1'b1) begin
      @(posedge aclk);
      cycles++;
      if (in_flight > 1) shared = 1'b1;
      if (cycles > 400) begin
        check(1'b0, $sformatf("read of %h not answered", address));
        break;
      end
    end
    data = rdata;
    response = rresp;
    answer_cycles = cycles;
    read_cycles = cycles;
    if (address[11]) begin
      in_flight--;
      note_answer(stopped || stops != stops_before, shared, half, cycles, $sformatf("PS_WINDOW read %h", address));
    end
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [1:0] response;
    axi_write(address, data, response);
    check(response === OKAY, $sformatf("%s answered %b", what, response));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    axi_read(ADDR_STATUS, status, response);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 200);
    check(status[0] === 1'b1, "CORE_READY did not return");
  endtask

  task automatic aclk_cycles(int count);
    repeat (count) @(posedge aclk);
  endtask

  // working set of one TRP, with n_id telling set A from set B
  task automatic program_set(logic [11:0] n_id);
    write_okay(12'h100, 32'h0000_0001, "TRP_CTRL(0)");
    write_okay(12'h104, {20'd0, n_id}, "TRP_SEQ(0)");
    write_okay(12'h108, 32'h0001_0000, "TRP_BAND(0)");
    write_okay(ADDR_WINDOW_CFG, 32'd0, "WINDOW_CFG");
  endtask

  function automatic logic [11:0] working_n_id();
    return dut.u_regs.u_core.trp_cfg[0].n_id;
  endfunction

  task automatic end_window();
    logic [31:0] status;
    logic [1:0] response;
    int polls;
    read_status(status);
    if (status[2] === 1'b1) begin
      axi_write(ADDR_CMD, CMD_END, response);
      check(response === OKAY, "END of a running window refused");
    end
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[2] !== 1'b0 && polls < 3000);
    check(status[2] === 1'b0, "window did not end");
  endtask

  function automatic logic [31:0] store_word(int address, int word);
    return {8'(address), 4'(word), 4'h7, 8'(address * 5 + word), 8'hA0 | 8'(word)};
  endfunction

  // profile-store reads and commands racing a core reset
  task automatic run_core_reset_races();
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] status;
    logic [11:0] address;
    int          stale;
    int          refused;
    int          answered;

    $display("link_block_tb: profile-store reads and commits racing rst_core_n");
    for (int a = 0; a < 256; a++) begin
      dut.u_cmp.u_store.u_macro.mem[a] = {store_word(a, 3), store_word(a, 2), store_word(a, 1), store_word(a, 0)};
    end
    write_okay(ADDR_PS_REGION, 32'd0, "PS_REGION");
    stale = 0;
    refused = 0;
    answered = 0;
    for (int round = 0; round < 64; round++) begin
      int delay;
      clk_sel = round[0];
      aclk_cycles(30);
      wait_core_ready();
      delay = 2 + (round / 2) % 16;
      address = 12'h800 | 12'($urandom_range(0, 511) * 4);
      fork
        axi_read(address, data, response);
        begin
          @(beat_taken);
          aclk_cycles(delay);
          #(real'($urandom_range(0, 1627)));
          rst_core_n = 1'b0;
        end
      join
      if (response === OKAY) begin
        answered++;
        if (data !== store_word(int'(address[10:4]), int'(address[3:2]))) begin
          stale++;
          check(1'b0, $sformatf("PS_WINDOW %h racing rst_core_n %0d cycles after acceptance: OKAY with %h, word %h",
                                address, delay, data, store_word(int'(address[10:4]), int'(address[3:2]))));
        end
      end else begin
        check(response === SLVERR, $sformatf("PS_WINDOW read racing rst_core_n answered %b", response));
        refused++;
      end
      #(LO_PERIOD * 6.0);
      rst_core_n = 1'b1;
    end
    $display("link_block_tb: reads racing rst_core_n: %0d OKAY, %0d SLVERR, %0d OKAY with a wrong word",
             answered, refused, stale);

    // commits of a valid set racing a core reset
    stale = 0;
    refused = 0;
    answered = 0;
    for (int round = 0; round < 48; round++) begin
      int delay;
      clk_sel = round[0];
      aclk_cycles(30);
      wait_core_ready();
      program_set(SET_A + 12'(round));
      write_okay(ADDR_STATUS_CLR, 32'h0000_FF00, "STATUS_CLR");
      delay = 2 + (round / 2) % 24;
      fork
        axi_write(ADDR_CMD, CMD_COMMIT, response);
        begin
          @(beat_taken);
          aclk_cycles(delay);
          #(real'($urandom_range(0, 1627)));
          rst_core_n = 1'b0;
        end
      join
      #(LO_PERIOD * 6.0);
      rst_core_n = 1'b1;
      wait_core_ready();
      if (response === OKAY) begin
        answered++;
        check(working_n_id() === SET_A + 12'(round), "COMMIT racing rst_core_n answered OKAY without loading");
      end else begin
        refused++;
      end
      read_status(status);
      if (status[9] === 1'b1) stale++;
      check(status[9] === 1'b0, $sformatf("COMMIT of a valid set racing rst_core_n %0d cycles after acceptance set COMMIT_REFUSED",
                                          delay));
      axi_write(ADDR_CMD, CMD_START, response);
      check(response === SLVERR, "START after a core reset without a commit accepted");
    end
    $display("link_block_tb: commits racing rst_core_n: %0d OKAY, %0d SLVERR, %0d with COMMIT_REFUSED set",
             answered, refused, stale);
  endtask

  // commands racing a stop of the selected clock
  task automatic stop_and_restart(int delay);
    @(beat_taken);
    aclk_cycles(delay);
    #(real'($urandom_range(0, 1627)));
    if (clk_sel) lo_on = 1'b0; else hi_on = 1'b0;
    fork
      begin : ready_fall
        wait (dut.u_regs.u_bus.core_ready === 1'b0);
      end
      begin
        aclk_cycles(300);
        check(1'b0, "CORE_READY did not fall with clk_core stopped");
        disable ready_fall;
      end
    join_any
    disable fork;
    #50000.0;
    lo_on = 1'b1;
    hi_on = 1'b1;
  endtask

  task automatic run_clock_stop_races();
    logic [1:0]  response;
    logic [31:0] status;
    int          split;
    int          outcome_okay;
    int          outcome_refused;
    int          worst_answer;

    $display("link_block_tb: COMMIT and START racing a stop of clk_core");
    worst_answer = 0;
    split = 0;
    outcome_okay = 0;
    outcome_refused = 0;
    for (int round = 0; round < 112; round++) begin
      int  delay;
      bit  is_commit;
      clk_sel = round[0];
      is_commit = round[1];
      delay = (round / 4) % 28;
      aclk_cycles(30);
      wait_core_ready();
      end_window();

      // set A committed, the shadows then B for a COMMIT
      program_set(SET_A);
      write_okay(ADDR_CMD, CMD_COMMIT, "COMMIT of set A");
      if (is_commit) write_okay(12'h104, {20'd0, SET_B}, "TRP_SEQ(0) of set B");
      fork
        axi_write(ADDR_CMD, is_commit ? CMD_COMMIT : CMD_START, response);
        stop_and_restart(delay);
      join
      if (answer_cycles > worst_answer) worst_answer = answer_cycles;
      aclk_cycles(40);
      wait_core_ready();
      aclk_cycles(20);
      if (response === OKAY) outcome_okay++; else outcome_refused++;
      if (is_commit) begin
        if (response === OKAY && working_n_id() !== SET_B || response !== OKAY && working_n_id() !== SET_A) begin
          split++;
          check(1'b0, $sformatf("COMMIT with clk_core stopped %0d cycles after acceptance (clk_sel %0d) answered %b with working set %h",
                                delay, clk_sel, response, working_n_id()));
        end
      end else begin
        read_status(status);
        if (status[2] !== (response === OKAY)) begin
          split++;
          check(1'b0, $sformatf("START with clk_core stopped %0d cycles after acceptance (clk_sel %0d) answered %b with WINDOW_ACTIVE %b",
                                delay, clk_sel, response, status[2]));
        end
      end
    end
    $display("link_block_tb: commands across a stop: %0d OKAY, %0d SLVERR, %0d with the effect and the answer apart",
             outcome_okay, outcome_refused, split);
    $display("link_block_tb: commands across a stop answered within %0d aclk cycles of acceptance", worst_answer);
    end_window();
  endtask

  // Stop clk_core right after each of the last edges before the answer of a
  // COMMIT or a PS_WINDOW read, at each activity phase and restart phase.
  // Edges are counted from the one that shows the request to the sequencer,
  // and skip 0 stops after the answer edge, skip -1 does not stop.
  localparam int COMMIT_EDGES = 16;
  localparam int READ_EDGES   = 7;

  task automatic stop_after_edges(int edges, int skip, real restart_delay);
    do begin
      @(posedge dut.clk_core);
      #1.0;
    end while (dut.u_regs.u_core.request_seen !== 1'b1);
    repeat (edges - skip) @(posedge dut.clk_core);
    #1.0;
    check(dut.u_regs.u_core.answer === (skip == 0),
          $sformatf("sweep stop %0d edges before the answer found answer %b", skip, dut.u_regs.u_core.answer));
    if (clk_sel) lo_on = 1'b0; else hi_on = 1'b0;
    wait (dut.u_regs.u_bus.core_ready === 1'b0);
    #(50000.0 + restart_delay);
    lo_on = 1'b1;
    hi_on = 1'b1;
  endtask

  task automatic run_stop_sweep();
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [31:0] data;
    int          worst [2][2][2];
    int          worst_shared [2][2];
    int          rounds;

    $display("link_block_tb: stop of clk_core swept through the last edges before the answer");
    worst = '{default: 0};
    worst_shared = '{default: 0};
    rounds = 0;
    program_set(SET_A);
    for (int rate = 0; rate < 2; rate++) begin
      clk_sel = rate[0];
      aclk_cycles(30);
      wait_core_ready();
      end_window();
      for (int phase = 0; phase < 8; phase++) begin
        for (int kind = 0; kind < 4; kind++) begin
          for (int activity_phase = 0; activity_phase < 4; activity_phase++) begin
            for (int skip = -1; skip <= ((kind < 2) ? 6 : -1); skip++) begin
              bit stopped;
              aclk_cycles(10);
              wait_core_ready();
              aclk_cycles(10);

              // align the access with the core's activity toggle
              do begin
                @(posedge dut.clk_core);
                #1.0;
              end while (dut.u_regs.u_core.activity_count != 2'(activity_phase));
              stopped = (skip >= 0);
              case (kind)
                0: begin
                  fork
                    axi_write(ADDR_CMD, CMD_COMMIT, response);
                    if (stopped) stop_after_edges(COMMIT_EDGES, skip, AXI_PERIOD * phase / 8.0);
                  join
                  if (write_cycles > worst[rate][0][stopped]) worst[rate][0][stopped] = write_cycles;
                end
                1: begin
                  fork
                    axi_read(12'h800 | 12'(16 * phase + 4 * activity_phase), data, response);
                    if (stopped) stop_after_edges(READ_EDGES, skip, AXI_PERIOD * phase / 8.0);
                  join
                  if (read_cycles > worst[rate][1][stopped]) worst[rate][1][stopped] = read_cycles;
                end
                // a read accepted with a COMMIT waits for it
                2: begin
                  fork
                    axi_write(ADDR_CMD, CMD_COMMIT, response);
                    axi_read(12'h800 | 12'(16 * phase + 4 * activity_phase), data, read_response);
                  join
                  if (read_cycles > worst_shared[rate][1]) worst_shared[rate][1] = read_cycles;
                end
                // a COMMIT accepted one edge after a read waits for it
                default: begin
                  fork
                    axi_read(12'h800 | 12'(16 * phase + 4 * activity_phase), data, read_response);
                    begin
                      @(posedge aclk);
                      axi_write(ADDR_CMD, CMD_COMMIT, response);
                    end
                  join
                  if (write_cycles > worst_shared[rate][0]) worst_shared[rate][0] = write_cycles;
                end
              endcase
              rounds++;
            end
          end
        end
      end
    end
    $display("link_block_tb: %0d sweep rounds", rounds);
    for (int rate = 0; rate < 2; rate++) begin
      $display("link_block_tb: %s rate, COMMIT answered within %0d aclk cycles running and %0d stopped, PS_WINDOW within %0d running and %0d stopped",
               rate ? "half" : "full", worst[rate][0][0], worst[rate][0][1], worst[rate][1][0], worst[rate][1][1]);
      $display("link_block_tb: %s rate, COMMIT behind a read answered within %0d aclk cycles, PS_WINDOW behind a COMMIT within %0d",
               rate ? "half" : "full", worst_shared[rate][0], worst_shared[rate][1]);
    end
  endtask

  // Stop clk_core right after each of the last edges before a COMMIT's or a
  // START's answer, and restart it 0 to 20 aclk cycles after CORE_READY falls,
  // while the link's own wait after the loss may still run. The command must
  // be answered, OKAY with its effect or SLVERR without it.
  localparam int START_EDGES = 5;

  task automatic stop_early_restart(int edges, int skip, int restart_cycles);
    do begin
      @(posedge dut.clk_core);
      #1.0;
    end while (dut.u_regs.u_core.request_seen !== 1'b1);
    repeat (edges - skip) @(posedge dut.clk_core);
    #1.0;
    if (clk_sel) lo_on = 1'b0; else hi_on = 1'b0;
    wait (dut.u_regs.u_bus.core_ready === 1'b0);
    aclk_cycles(restart_cycles);
    #(real'($urandom_range(0, 1627)));
    lo_on = 1'b1;
    hi_on = 1'b1;
  endtask

  task automatic run_early_restart_races();
    logic [1:0]  response;
    logic [31:0] status;
    int          rounds;
    int          split;
    int          outcome_okay;

    $display("link_block_tb: COMMIT and START with clk_core restarted soon after CORE_READY falls");
    rounds = 0;
    split = 0;
    outcome_okay = 0;
    for (int rate = 0; rate < 2; rate++) begin
      for (int is_commit = 0; is_commit < 2; is_commit++) begin
        int edges;
        edges = is_commit ? COMMIT_EDGES : START_EDGES;
        for (int skip = 1; skip <= edges; skip++) begin
          for (int restart_cycles = 0; restart_cycles <= 20; restart_cycles += 2) begin
            clk_sel = rate[0];
            aclk_cycles(30);
            wait_core_ready();
            end_window();
            program_set(SET_A);
            write_okay(ADDR_CMD, CMD_COMMIT, "COMMIT of set A");
            if (is_commit) write_okay(12'h104, {20'd0, SET_B}, "TRP_SEQ(0) of set B");
            aclk_cycles(10);
            fork
              axi_write(ADDR_CMD, is_commit ? CMD_COMMIT : CMD_START, response);
              stop_early_restart(edges, skip, restart_cycles);
            join
            aclk_cycles(40);
            wait_core_ready();
            aclk_cycles(20);
            rounds++;
            if (response === OKAY) outcome_okay++;
            if (is_commit) begin
              if (response === OKAY && working_n_id() !== SET_B || response !== OKAY && working_n_id() !== SET_A) begin
                split++;
                check(1'b0, $sformatf("COMMIT stopped %0d edges before its answer and restarted %0d cycles after CORE_READY fell (%s rate) answered %b with working set %h",
                                      skip, restart_cycles, rate ? "half" : "full", response, working_n_id()));
              end
            end else begin
              read_status(status);
              if (status[2] !== (response === OKAY)) begin
                split++;
                check(1'b0, $sformatf("START stopped %0d edges before its answer and restarted %0d cycles after CORE_READY fell (%s rate) answered %b with WINDOW_ACTIVE %b",
                                      skip, restart_cycles, rate ? "half" : "full", response, status[2]));
              end
            end
          end
        end
      end
    end
    $display("link_block_tb: %0d early restarts: %0d OKAY, %0d with the effect and the answer apart", rounds, outcome_okay,
             split);
    end_window();
  endtask

  // core-fed registers across aresetn alone
  task automatic run_axi_reset_reads();
    logic [31:0] core_values [7];
    logic [31:0] data;
    logic [1:0]  response;
    logic [11:0] addresses [7];
    int          wrong;

    $display("link_block_tb: core-fed registers across aresetn alone");
    addresses = '{ADDR_WINDOW_COUNT, ADDR_MAX_PROFILE, ADDR_PERIOD, ADDR_STATUS, ADDR_REPORT_DROPS,
                  ADDR_PHASE_STEP, ADDR_DRIFT};
    clk_sel = 1'b1;
    aclk_cycles(30);
    wait_core_ready();
    program_set(SET_A);
    write_okay(ADDR_CMD, CMD_COMMIT, "COMMIT before the windows");
    for (int window = 0; window < 2; window++) begin
      write_okay(ADDR_CMD, CMD_START, "START");
      aclk_cycles(50);
      end_window();
    end
    aclk_cycles(40);
    for (int i = 0; i < 7; i++) begin
      axi_read(addresses[i], core_values[i], response);
    end
    core_values[3] &= 32'h0000_000F;
    check(core_values[0] === 32'd2, $sformatf("WINDOW_COUNT %0d after two windows", core_values[0]));
    check(core_values[3][1] === 1'b1, "CLK_LO_ACTIVE low at half rate");
    wrong = 0;
    for (int round = 0; round < 12; round++) begin
      int low_edges;
      low_edges = 2 + round % 7;
      @(negedge aclk);
      #(real'($urandom_range(0, 700)));
      aresetn = 1'b0;
      aclk_cycles(low_edges);
      #(real'($urandom_range(100, 1500)));
      aresetn = 1'b1;
      for (int i = 0; i < 7; i++) begin
        int first;
        first = (i + round) % 7;
        axi_read(addresses[first], data, response);
        if (addresses[first] == ADDR_STATUS) data &= 32'h0000_000F;
        if (response !== OKAY || data !== core_values[first]) begin
          wrong++;
          check(1'b0, $sformatf("read of %h after aresetn (low %0d edges) answered %b with %h, core value %h",
                                addresses[first], low_edges, response, data, core_values[first]));
        end
      end
    end
    $display("link_block_tb: %0d reads of core-fed registers after aresetn gave a value other than the core's", wrong);
  endtask

  // RE port and report monitor
  // REs and rpt_ready change at the falling edge of the selected clock, and reports are taken at its rising edge.
  // A report at full rate can come and go between two aclk edges, so releases are counted at rpt_valid itself.
  logic        core_clock;
  logic [63:0] reports [$];
  int          releases = 0;

  assign core_clock = clk_sel ? clk_lo : clk_hi;

  always @(posedge core_clock) begin
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) reports.push_back(rpt_data);
  end

  always @(posedge rpt_valid) releases++;

  task automatic send_re(bit sos, int index);
    @(negedge core_clock);
    re_valid = 1'b1;
    re_sos = sos;
    re_index = 12'(index);
    re_data = $urandom() & 32'h0FFF_0FFF;
  endtask

  task automatic idle_re();
    @(negedge core_clock);
    re_valid = 1'b0;
    re_sos = 1'b0;
    re_index = '0;
    re_data = '0;
  endtask

  task automatic set_report_ready(bit ready);
    @(negedge core_clock);
    rpt_ready = ready;
  endtask

  // TRP 0, or TRPs 0 and 1, with drift correction (gain shift 6) and one-period measurement
  task automatic program_window(bit two_trps);
    for (int t = 0; t < 2; t++) begin
      logic [11:0] base;
      base = 12'(12'h100 + 16 * t);
      write_okay(base, (t == 0 || two_trps) ? {18'd0, 2'(t), 4'd0, 4'(t), 1'b0, 2'(t), 1'b1} : 32'd0,
                 $sformatf("TRP_CTRL(%0d)", t));
      write_okay(base + 12'h4, 32'(100 + 100 * t), $sformatf("TRP_SEQ(%0d)", t));
      write_okay(base + 12'h8, {7'd0, 9'd100, 4'd0, 12'd100}, $sformatf("TRP_BAND(%0d)", t));
      write_okay(base + 12'hC, 32'd0, $sformatf("TRP_WIN(%0d)", t));
    end
    write_okay(ADDR_WINDOW_CFG, 32'd0, "WINDOW_CFG");
    write_okay(ADDR_DRIFT_CFG, 32'h0000_00C3, "DRIFT_CFG");
  endtask

  // The core's own values are read from the hierarchy, because no port shows them ahead of the held status word.
  function automatic logic [31:0] core_value(logic [11:0] address);
    case (address)
      ADDR_WINDOW_COUNT: return {16'd0, dut.core_status.window_count};
      ADDR_MAX_PROFILE:  return {16'd0, dut.core_status.max_profile};
      ADDR_REPORT_DROPS: return {16'd0, dut.core_status.report_drops};
      ADDR_PERIOD:       return dut.core_status.period;
      ADDR_PHASE_STEP:   return dut.core_status.phase_step;
      ADDR_DRIFT:        return dut.core_status.drift;
      default:           return {28'd0, dut.core_status.prediction_invalid, dut.core_status.window_active, clk_sel,
                                 1'b1};
    endcase
  endfunction

  function automatic string field_name(logic [11:0] address);
    case (address)
      ADDR_WINDOW_COUNT: return "WINDOW_COUNT";
      ADDR_MAX_PROFILE:  return "MAX_PROFILE";
      ADDR_REPORT_DROPS: return "REPORT_DROPS";
      ADDR_PERIOD:       return "PERIOD";
      ADDR_PHASE_STEP:   return "PHASE_STEP";
      ADDR_DRIFT:        return "DRIFT";
      default:           return "STATUS[3:0]";
    endcase
  endfunction

  int stale_reads = 0;

  task automatic check_read(string name, logic [11:0] address, logic [31:0] data, logic [1:0] response,
                            logic [31:0] expected, int accept_edge);
    bit ok;
    if (address == ADDR_STATUS) data &= 32'h0000_000F;
    ok = (response === OKAY && data === expected);
    if (!ok) stale_reads++;
    check(ok, $sformatf("%s: %s accepted at edge %0d after aresetn answered %b with %h, core %h", name,
                        field_name(address), accept_edge, response, data, expected));
  endtask

  // core values that change while aresetn alone is low
  task automatic run_reset_during_windows();
    logic [11:0] addresses [7];
    logic [31:0] at_assertion [7];
    logic [31:0] data;
    logic [1:0]  response;
    int          changed [7];
    int          order [$];
    int          first_choice [13];
    int          windows_done;
    int          queued;
    int          drops;
    int          profile_cycles;
    int          taken;

    $display("link_block_tb: core values that change while aresetn is low");
    addresses = '{ADDR_WINDOW_COUNT, ADDR_STATUS, ADDR_MAX_PROFILE, ADDR_REPORT_DROPS, ADDR_PERIOD,
                  ADDR_PHASE_STEP, ADDR_DRIFT};
    changed = '{default: 0};

    // The first beat reads WINDOW_COUNT, except in windows 7, 8, 9 and 12, where it reads PERIOD, REPORT_DROPS,
    // MAX_PROFILE and STATUS if the core changed them while aresetn was low.
    first_choice = '{default: 0};
    first_choice[7] = 4;
    first_choice[8] = 3;
    first_choice[9] = 2;
    first_choice[12] = 1;

    // clear the counters and the drift predictor at half rate
    clk_sel = 1'b1;
    aclk_cycles(30);
    wait_core_ready();
    rst_core_n = 1'b0;
    #(LO_PERIOD * 6.0);
    rst_core_n = 1'b1;
    aclk_cycles(30);
    wait_core_ready();
    set_report_ready(1'b1);
    reports.delete();
    windows_done = 0;
    queued = 0;
    drops = 0;
    profile_cycles = 0;
    taken = 0;

    // Windows 1 to 8 run at half rate with TRPs 0 and 1 and windows 9 to 12 at full rate with TRP 0. Reports
    // are held from window 4 to window 8, so the queue is full at window 8 and both its reports are dropped. A
    // held report hides the later releases at the port, so those windows take aresetn after END. Windows 1, 7
    // and 9 wait 2.5 sleep periods before their symbol, so that a period measurement completes and PERIOD takes
    // it at the release while aresetn is low.
    for (int window = 1; window <= 12; window++) begin
      bit    half;
      bit    hold;
      bit    after_end;
      bit    measure;
      int    trps;
      int    accepted;
      int    releases_before;
      int    assert_edges;
      int    low_edges;
      int    waited;
      int    accept_edge;
      int    first;
      real   first_edge;
      real   aclk_period;
      string name;

      half = (window <= 8);
      hold = (window >= 4 && window <= 8);
      measure = (window == 1 || window == 7 || window == 9);
      after_end = (measure || hold);
      trps = half ? 2 : 1;
      name = $sformatf("window %0d (%s rate)", window, half ? "half" : "full");

      // drain the held reports and change the rate
      if (window == 9) begin
        set_report_ready(1'b1);
        aclk_cycles(100);
        check(reports.size() == taken + queued,
              $sformatf("%0d reports after rpt_ready rose, expected %0d", reports.size() - taken, queued));
        taken = reports.size();
        queued = 0;
        clk_sel = 1'b0;
        aclk_cycles(30);
        wait_core_ready();
      end
      if (window == 4) set_report_ready(1'b0);

      // COMMIT, START, one symbol of REs, END
      program_window(half);
      write_okay(ADDR_CMD, CMD_COMMIT | CMD_START, $sformatf("%s: COMMIT and START", name));
      if (measure) #(SLEEP_PERIOD * 2.5);
      releases_before = releases;
      send_re(1'b1, 100);
      for (int k = 100 + (half ? 1 : 2); k < 1300; k += (half ? 1 : 2)) send_re(1'b0, k);
      idle_re();
      write_okay(ADDR_CMD, CMD_END, $sformatf("%s: END", name));

      // wait for the release of the reports
      if (!after_end) begin
        waited = 0;
        while (releases == releases_before && waited < 20000) begin
          @(posedge aclk);
          waited++;
        end
        check(releases != releases_before, $sformatf("%s: no report within %0d aclk cycles of END", name, waited));
      end

      // assert aresetn before the count steps
      assert_edges = $urandom_range(1, 8);
      aclk_cycles(assert_edges);
      #(real'($urandom_range(0, 1500)));
      for (int i = 0; i < 7; i++) at_assertion[i] = core_value(addresses[i]);
      aresetn = 1'b0;
      check(at_assertion[0] == 32'(windows_done),
            $sformatf("%s: WINDOW_COUNT stepped to %0d before aresetn fell", name, at_assertion[0]));

      // hold it until well after the step
      waited = 0;
      while (core_value(ADDR_WINDOW_COUNT) == at_assertion[0] && waited < 30000) begin
        @(posedge aclk);
        waited++;
      end
      check(core_value(ADDR_WINDOW_COUNT) != at_assertion[0],
            $sformatf("%s: the core's window count did not step within %0d aclk cycles of aresetn", name, waited));
      low_edges = waited + $urandom_range(200, 2000);
      aclk_cycles(low_edges - waited);
      #(real'($urandom_range(100, 1500)));
      for (int i = 0; i < 7; i++) begin
        if (core_value(addresses[i]) !== at_assertion[i]) changed[i]++;
      end

      // the core's counts against the interface
      windows_done++;
      accepted = (trps < 8 - queued) ? trps : 8 - queued;
      drops += trps - accepted;
      if (hold) queued += accepted;
      if (!half) profile_cycles = 7719; else if (profile_cycles == 0) profile_cycles = 4135;
      check(core_value(ADDR_WINDOW_COUNT) == 32'(windows_done),
            $sformatf("%s: core window count %0d", name, core_value(ADDR_WINDOW_COUNT)));
      check(core_value(ADDR_MAX_PROFILE) == 32'(profile_cycles),
            $sformatf("%s: core MAX_PROFILE %0d, expected %0d", name, core_value(ADDR_MAX_PROFILE), profile_cycles));
      check(core_value(ADDR_REPORT_DROPS) == 32'(drops),
            $sformatf("%s: core REPORT_DROPS %0d, expected %0d", name, core_value(ADDR_REPORT_DROPS), drops));
      check(core_value(ADDR_STATUS) == {29'd0, half, 1'b1} || core_value(ADDR_STATUS) == {28'd1, 1'b0, half, 1'b1},
            $sformatf("%s: core STATUS[3:0] %h", name, core_value(ADDR_STATUS)));
      if (window == 1) begin
        check(core_value(ADDR_PERIOD) != 32'h927C_0000,
              $sformatf("%s: PERIOD %h did not take the measurement", name, core_value(ADDR_PERIOD)));
      end

      // release, with the first read presented after the first edge
      first = first_choice[window];
      if (core_value(addresses[first]) === at_assertion[first]) first = 0;
      aresetn = 1'b1;
      @(posedge aclk);
      first_edge = $realtime;
      accept_edge = 1;
      @(negedge aclk);
      araddr = addresses[first];
      arvalid = 1'b1;
      do begin
        @(posedge aclk);
        accept_edge++;
        if (accept_edge == 2) aclk_period = $realtime - first_edge;
      end while (arready !== 1'b1 && accept_edge < 40);
      @(negedge aclk);
      arvalid = 1'b0;
      waited = 0;
      while (rvalid !== 1'b1 && waited < 40) begin
        @(posedge aclk);
        waited++;
      end
      check(accept_edge == 5, $sformatf("%s: first read accepted at edge %0d after aresetn", name, accept_edge));
      check_read(name, addresses[first], rdata, rvalid === 1'b1 ? rresp : 2'bxx, core_value(addresses[first]),
                 accept_edge);

      // WINDOW_COUNT, then the other fields, changed ones first, each followed by WINDOW_COUNT
      order.delete();
      if (first != 0) order.push_back(0);
      for (int i = 1; i < 7; i++) begin
        if (i != first && core_value(addresses[i]) !== at_assertion[i]) order.push_back(i);
      end
      for (int i = 1; i < 7; i++) begin
        if (i != first && core_value(addresses[i]) === at_assertion[i]) order.push_back(i);
      end
      foreach (order[i]) begin
        for (int pair = 0; pair < (order[i] == 0 ? 1 : 2); pair++) begin
          logic [11:0] address;
          address = (pair == 0) ? addresses[order[i]] : ADDR_WINDOW_COUNT;
          axi_read(address, data, response);
          check_read(name, address, data, response, core_value(address),
                     $rtoi((beat_time - first_edge) / aclk_period + 0.5) + 1);
        end
      end

      // reports of the window
      if (!hold) begin
        aclk_cycles(10);
        check(reports.size() == taken + trps, $sformatf("%s: %0d reports, expected %0d", name, reports.size() - taken,
                                                        trps));
        taken = reports.size();
      end
      $display("link_block_tb: %s: aresetn low from %0d aclk edges after %s for %0d edges, first read %s, PERIOD %h, DRIFT %h",
               name, assert_edges, after_end ? "END" : "the release", low_edges, field_name(addresses[first]),
               core_value(ADDR_PERIOD), core_value(ADDR_DRIFT));
    end

    // one profile in every report
    foreach (reports[i]) begin
      check(reports[i][39:32] == 8'd1, $sformatf("report %0d has %0d profiles", i, reports[i][39:32]));
    end
    $display("link_block_tb: %0d reports taken, %0d dropped", reports.size(), drops);
    $display("link_block_tb: windows in which the core changed a value while aresetn was low: %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d",
             field_name(addresses[0]), changed[0], field_name(addresses[1]), changed[1], field_name(addresses[2]),
             changed[2], field_name(addresses[3]), changed[3], field_name(addresses[4]), changed[4],
             field_name(addresses[5]), changed[5], field_name(addresses[6]), changed[6]);
    $display("link_block_tb: %0d reads after aresetn gave a value other than the core's", stale_reads);
  endtask

  // aresetn while clk_core is stopped
  // CORE_READY must fall within 21 aclk cycles of the last clk_core edge and stay low through an AXI reset.
  localparam real ACLK_PERIOD = AXI_PERIOD * 0.999983;
  localparam real READY_FALL  = 21.0;

  realtime core_edge_time = 0.0;
  realtime ready_fall_time = 0.0;
  realtime ready_rise_time = 0.0;
  int      stopped_reads = 0;
  int      stopped_late_reads = 0;
  int      stopped_ready_reads = 0;

  function automatic string after_release(realtime accepted, realtime release_time);
    if (release_time == 0.0) return "";
    return $sformatf(", %.1f after the release", (accepted - release_time) / ACLK_PERIOD);
  endfunction

  // Reads taken within 21 aclk cycles of the last edge may still see CORE_READY high.
  task automatic check_stopped_status(string name, logic [31:0] data, logic [1:0] response, realtime accepted,
                                      realtime last_edge, realtime release_time);
    real since_edge;
    since_edge = (accepted - last_edge) / ACLK_PERIOD;
    stopped_reads++;
    if (since_edge > READY_FALL) begin
      stopped_late_reads++;
      if (data[0] !== 1'b0) stopped_ready_reads++;
      check(response === OKAY && data[0] === 1'b0,
            $sformatf("%s: STATUS read accepted %.1f aclk cycles after the last clk_core edge%s answered %b with CORE_READY %b",
                      name, since_edge, after_release(accepted, release_time), response, data[0]));
    end
  endtask

  task automatic run_stopped_axi_reset();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  write_response;
    int          resets [2][2];
    int          both_stops;
    int          writes;
    int          refused;
    int          early_writes;
    int          case_number;
    real         worst_fall;
    real         worst_recovery;

    $display("link_block_tb: aresetn pulsed while clk_core is stopped");
    resets = '{default: 0};
    both_stops = 0;
    writes = 0;
    refused = 0;
    early_writes = 0;
    case_number = 0;
    worst_fall = 0.0;
    worst_recovery = 0.0;
    for (int rate = 0; rate < 2; rate++) begin
      for (int round = 0; round < 18; round++) begin
        bit      is_short;
        bit      both;
        bit      with_write;
        int      pattern;
        int      delay;
        int      reads_before;
        real     low_time;
        real     fall;
        real     recovery;
        realtime last_edge;
        realtime assert_time;
        realtime release_time;
        realtime restart_time;
        string   name;

        // two long cases to one short, with and without a START and a stop of both clocks
        is_short = (round % 3 == 2);
        pattern = is_short ? round / 3 : round / 3 * 2 + round % 3;
        with_write = is_short || pattern[0];
        both = is_short ? pattern[0] : pattern[1];
        delay = is_short ? $urandom_range(1, 15) : $urandom_range(100, 1100);
        case_number++;
        name = $sformatf("%s rate, %s case %0d", rate ? "half" : "full", is_short ? "short" : "long", case_number);

        // no window in progress and no sticky bit set
        clk_sel = rate[0];
        aclk_cycles(30);
        wait_core_ready();
        end_window();
        aclk_cycles(20);
        write_okay(ADDR_STATUS_CLR, 32'h0000_FF00, "STATUS_CLR");
        read_status(status);
        check(status[15:8] === 8'd0, $sformatf("%s: sticky bits %h before the stop", name, status[15:8]));

        // stop right after a rising edge, so that the clock stays low
        #(real'($urandom_range(0, 1627)));
        @(posedge dut.clk_core);
        last_edge = $realtime;
        #1.0;
        if (both || !clk_sel) hi_on = 1'b0;
        if (both || clk_sel) lo_on = 1'b0;
        if (both) both_stops++;
        assert_time = last_edge + (real'(delay) + real'($urandom_range(0, 999)) / 1000.0) * ACLK_PERIOD;

        // poll STATUS until shortly before the reset
        reads_before = stopped_reads;
        while ($realtime + 12.0 * ACLK_PERIOD < assert_time) begin
          axi_read(ADDR_STATUS, data, response);
          check_stopped_status(name, data, response, beat_time, last_edge, 0.0);
        end
        #(assert_time - $realtime);
        if (!is_short) begin
          fall = (ready_fall_time - last_edge) / ACLK_PERIOD;
          if (fall > worst_fall) worst_fall = fall;
          check(dut.u_regs.u_bus.core_ready === 1'b0 && ready_fall_time > last_edge && fall <= READY_FALL,
                $sformatf("%s: CORE_READY %b, last fall %.1f aclk cycles after the last clk_core edge",
                          name, dut.u_regs.u_bus.core_ready, fall));
        end

        // two aclk edges and 0 to 8 ns low
        aresetn = 1'b0;
        aclk_cycles(2);
        #(real'($urandom_range(0, 8000)));
        low_time = ($realtime - assert_time) / ACLK_PERIOD;
        aresetn = 1'b1;
        release_time = $realtime;

        // STATUS reads, and a START, presented at the release
        write_response = 2'bxx;
        fork
          begin
            int      accept_edge;
            int      waited;
            realtime accepted;
            araddr = ADDR_STATUS;
            arvalid = 1'b1;
            accept_edge = 0;
            do begin
              @(posedge aclk);
              accept_edge++;
            end while (arready !== 1'b1 && accept_edge < 40);
            accepted = $realtime;
            @(negedge aclk);
            arvalid = 1'b0;
            waited = 0;
            while (rvalid !== 1'b1 && waited < 40) begin
              @(posedge aclk);
              waited++;
            end
            check(accept_edge == 5, $sformatf("%s: STATUS read at the release accepted at edge %0d", name, accept_edge));
            check_stopped_status(name, rdata, rvalid === 1'b1 ? rresp : 2'bxx, accepted, last_edge, release_time);
            while ($realtime < release_time + 60.0 * ACLK_PERIOD) begin
              axi_read(ADDR_STATUS, data, response);
              check_stopped_status(name, data, response, beat_time, last_edge, release_time);
            end
          end
          if (with_write) begin
            int      accept_edge;
            int      cycles;
            realtime accepted;
            awaddr = ADDR_CMD;
            awvalid = 1'b1;
            wdata = CMD_START;
            wstrb = 4'hF;
            wvalid = 1'b1;
            accept_edge = 0;
            do begin
              @(posedge aclk);
              accept_edge++;
            end while (!(awready === 1'b1 && wready === 1'b1) && accept_edge < 40);
            accepted = $realtime;
            @(negedge aclk);
            awvalid = 1'b0;
            wvalid = 1'b0;
            cycles = 0;
            while (bvalid !== 1'b1) begin
              @(posedge aclk);
              cycles++;
              if (cycles > 400) begin
                check(1'b0, $sformatf("%s: START at the release not answered", name));
                break;
              end
            end
            write_response = bresp;
            writes++;
            if (bresp === SLVERR) refused++;
            if ((accepted - last_edge) / ACLK_PERIOD <= READY_FALL) early_writes++;
            check(accept_edge == 5, $sformatf("%s: START at the release accepted at edge %0d", name, accept_edge));
            note_answer(1'b1, 1'b0, clk_sel, cycles, $sformatf("%s: START at the release", name));

            // clk_core is stopped at acceptance, so the answer is SLVERR also before the stop is declared
            check(bresp === SLVERR, $sformatf("%s: START accepted %.1f aclk cycles after the last clk_core edge answered %b",
                                              name, (accepted - last_edge) / ACLK_PERIOD, bresp));
          end
        join
        check(core_edge_time == last_edge, $sformatf("%s: clk_core rose %.1f aclk cycles after the stop", name,
                                                     (core_edge_time - last_edge) / ACLK_PERIOD));

        // restart both clocks and wait for CORE_READY
        restart_time = $realtime;
        lo_on = 1'b1;
        hi_on = 1'b1;
        wait_core_ready();
        recovery = (ready_rise_time - restart_time) / ACLK_PERIOD;
        if (recovery > worst_recovery) worst_recovery = recovery;

        // a COMMIT and a profile-store read served again
        program_set(SET_A + 12'(case_number));
        axi_write(ADDR_CMD, CMD_COMMIT, response);
        check(response === OKAY, $sformatf("%s: COMMIT after the restart answered %b", name, response));
        aclk_cycles(10);
        check(working_n_id() === SET_A + 12'(case_number),
              $sformatf("%s: working set %h after the COMMIT", name, working_n_id()));
        axi_read(12'h800 | 12'($urandom_range(0, 511) * 4), data, response);
        check(response === OKAY, $sformatf("%s: PS_WINDOW read after the restart answered %b", name, response));

        // the refused START left no sticky bit and no window
        read_status(status);
        check(status[15:8] === 8'd0, $sformatf("%s: sticky bits %h after the recovery", name, status[15:8]));
        check(status[2] === 1'b0, $sformatf("%s: WINDOW_ACTIVE set after a START answered %b", name, write_response));
        resets[rate][is_short]++;
        $display("link_block_tb: %s: %s stopped, aresetn %0d aclk cycles after the last edge for %.1f, %0d STATUS reads%s, CORE_READY back %.1f cycles after the restart",
                 name, both ? "clk_hi and clk_lo" : (clk_sel ? "clk_lo" : "clk_hi"), delay, low_time,
                 stopped_reads - reads_before, with_write ? $sformatf(", START answered %b", write_response) : "",
                 recovery);
      end
    end
    $display("link_block_tb: aresetn with clk_core stopped: %0d long and %0d short at full rate, %0d long and %0d short at half rate, %0d with both clocks stopped",
             resets[0][0], resets[0][1], resets[1][0], resets[1][1], both_stops);
    $display("link_block_tb: %0d STATUS reads of a stopped core, %0d accepted after the detection time, %0d of those with CORE_READY 1",
             stopped_reads, stopped_late_reads, stopped_ready_reads);
    $display("link_block_tb: %0d START writes at the release, %0d answered SLVERR, %0d accepted within %.0f aclk cycles of the last edge",
             writes, refused, early_writes, READY_FALL);
    $display("link_block_tb: CORE_READY fell at most %.1f aclk cycles after the last clk_core edge (bound %.0f), and returned at most %.1f cycles after the restart",
             worst_fall, READY_FALL, worst_recovery);
  endtask

  initial begin
    #(LO_PERIOD * 10.0);
    rst_core_n = 1'b1;
    rst_sleep_n = 1'b1;
    #(AXI_PERIOD * 2.3);
    aresetn = 1'b1;
    aclk_cycles(40);
    wait_core_ready();
    run_core_reset_races();
    run_clock_stop_races();
    run_stop_sweep();
    run_axi_reset_reads();
    run_early_restart_races();
    run_reset_during_windows();
    run_stopped_axi_reset();
    $display("link_block_tb: core accesses with clk_core running answered within %0d aclk cycles at full rate (bound %0d), %0d at half rate (bound %0d)",
             worst_class[0][0], RUNNING_FULL, worst_class[0][1], RUNNING_HALF);
    $display("link_block_tb: core accesses with clk_core stopped answered within %0d aclk cycles at full rate (bound %0d), %0d at half rate (bound %0d)",
             worst_class[1][0], STOPPED_FULL, worst_class[1][1], STOPPED_HALF);
    $display("link_block_tb: core accesses behind the other channel answered within %0d aclk cycles at full rate, %0d at half rate (bounds %0d running, %0d stopped)",
             worst_class[2][0], worst_class[2][1], SHARED_RUNNING, SHARED_STOPPED);
    $display("link_block_tb: %0d checks", checks);
    $display("link_block_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "link_block_tb failed");
    end
    $finish;
  end

  // Edge monitors follow the initial blocks, so that the earlier parts keep their random sequences.
  always @(posedge dut.clk_core) core_edge_time = $realtime;
  always @(negedge dut.u_regs.u_bus.core_ready) ready_fall_time = $realtime;
  always @(posedge dut.u_regs.u_bus.core_ready) ready_rise_time = $realtime;

endmodule
