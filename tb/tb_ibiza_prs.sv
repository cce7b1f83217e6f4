// Ibiza-PRS top-level testbench
`timescale 1ns/1ps

module tb_ibiza_prs;
  import tb_prs_pkg::*;

  // clock sources
  logic clk_hi;
  logic clk_lo;
  logic aclk;
  logic clk_sleep;
  logic scan_clk;

  bit  hi_running    = 1'b0;
  bit  lo_running    = 1'b0;
  bit  aclk_running  = 1'b0;
  bit  sleep_running = 1'b0;
  bit  scan_running  = 1'b0;
  real hi_period    = 0.813802;
  real lo_period    = 1.627604;
  real aclk_period  = 1.627604;
  real sleep_period = 30517.578;
  real scan_period  = 10.0;
  real hi_delay     = 0.0;
  real lo_delay     = 0.0;
  real aclk_delay   = 0.0;
  real sleep_delay  = 0.0;
  real scan_delay   = 0.0;

  tb_clock u_clk_hi    (.clk(clk_hi),    .running(hi_running),    .period(hi_period),    .start_delay(hi_delay));
  tb_clock u_clk_lo    (.clk(clk_lo),    .running(lo_running),    .period(lo_period),    .start_delay(lo_delay));
  tb_clock u_aclk      (.clk(aclk),      .running(aclk_running),  .period(aclk_period),  .start_delay(aclk_delay));
  tb_clock u_clk_sleep (.clk(clk_sleep), .running(sleep_running), .period(sleep_period), .start_delay(sleep_delay));
  tb_clock u_scan_clk  (.clk(scan_clk),  .running(scan_running),  .period(scan_period),  .start_delay(scan_delay));

  // inputs of the block
  logic        clk_sel     = 1'b0;
  logic        rst_core_n  = 1'b1;
  logic        aresetn     = 1'b1;
  logic        rst_sleep_n = 1'b1;
  logic [31:0] re_data     = '0;
  logic        re_valid    = 1'b0;
  logic [11:0] re_index    = '0;
  logic        re_sos      = 1'b0;
  logic        rpt_ready   = 1'b1;
  logic [15:0] scan_in     = '0;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;

  // Copy inputs to the block
  // The bench procedures run as class methods, and Verilator does not order the logic that reads a variable
  // after a write made in a class method. A gate between such an input and a flip-flop would then keep its old
  // value until the flip-flop's next clock edge, so this process of the module copies every change in the same
  // time step and the block reads the copies.
  logic        pin_clk_sel     = 1'b0;
  logic        pin_rst_core_n  = 1'b1;
  logic        pin_aresetn     = 1'b1;
  logic        pin_rst_sleep_n = 1'b1;
  logic [31:0] pin_re_data     = '0;
  logic        pin_re_valid    = 1'b0;
  logic [11:0] pin_re_index    = '0;
  logic        pin_re_sos      = 1'b0;
  logic        pin_test_mode   = 1'b0;

  initial begin
    forever begin
      @(clk_sel or rst_core_n or aresetn or rst_sleep_n or re_data or re_valid or re_index or re_sos or test_mode);
      pin_clk_sel     = clk_sel;
      pin_rst_core_n  = rst_core_n;
      pin_aresetn     = aresetn;
      pin_rst_sleep_n = rst_sleep_n;
      pin_re_data     = re_data;
      pin_re_valid    = re_valid;
      pin_re_index    = re_index;
      pin_re_sos      = re_sos;
      pin_test_mode   = test_mode;
    end
  end

  // outputs of the block
  logic [63:0] rpt_data;
  logic        rpt_valid;
  logic [15:0] scan_out;

  // AXI
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  // The bench follows the clock that it has selected. The block's own
  // clk_core is not visible at the ports.
  bit   rate_half = 1'b0;
  bit   selected_half = 1'b0;
  logic bus_clock;
  logic core_clock;

  initial begin
    forever begin
      @(rate_half);
      selected_half = rate_half;
    end
  end

  assign bus_clock  = pin_test_mode ? scan_clk : aclk;
  assign core_clock = pin_test_mode ? scan_clk : (selected_half ? clk_lo : clk_hi);

  ibiza_prs dut (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .clk_sel       (pin_clk_sel),
    .aclk          (aclk),
    .clk_sleep     (clk_sleep),
    .scan_clk      (scan_clk),
    .rst_core_n    (pin_rst_core_n),
    .aresetn       (pin_aresetn),
    .rst_sleep_n   (pin_rst_sleep_n),
    .re_data       (pin_re_data),
    .re_valid      (pin_re_valid),
    .re_index      (pin_re_index),
    .re_sos        (pin_re_sos),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (pin_test_mode)
  );

  tb_axi_master u_axi (
    .clk     (bus_clock),
    .aresetn (pin_aresetn),
    .awaddr  (s_axi_awaddr),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  // ------------------------------------------------------------------
  // bench state

  // bus cycles allowed from START to the window's DRIFT and PHASE_STEP
  localparam int PREDICTION_CYCLES = 120;

  string test_name = "workload";
  string cases_dir = "tests/cases";
  bit    test_ready = 1'b0;
  int    errors = 0;
  int unsigned random_state = 32'h1234_5678;

  longint      core_cycle = 0;
  longint      sleep_edges = 0;
  logic [63:0] reports[$];
  int          ready_mode = 0;           // 0 always, 1 random, 2 held low
  bit          rpt_valid_forbidden = 1'b0;
  bit          outputs_known = 1'b0;

  // ------------------------------------------------------------------
  // messages

  task automatic note(string text);
    $display("%0d ns  %s: %s", longint'($realtime), test_name, text);
  endtask

  task automatic fail(string text);
    errors++;
    $display("%0d ns  %s: ERROR %s", longint'($realtime), test_name, text);
  endtask

  task automatic fatal(string text);
    $display("%0d ns  %s: ERROR %s", longint'($realtime), test_name, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic check(bit condition, string text);
    if (!condition)
      fail(text);
  endtask

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(random32() % 1000000) / 1000000.0;
  endfunction

  // ------------------------------------------------------------------
  // monitors

  always @(posedge clk_sleep) sleep_edges++;

  // Reports are counted at the falling edge before the rising edge that takes
  // them, after rpt_ready has been set for that edge. rpt_valid changes only
  // after a rising edge, or at once with rst_core_n.
  always @(negedge core_clock) begin
    core_cycle++;
    case (ready_mode)
      0: rpt_ready = 1'b1;
      1: rpt_ready = (random32() % 4) != 0;
      default: rpt_ready = 1'b0;
    endcase
    if (outputs_known && $isunknown(rpt_valid))
      fail("rpt_valid is unknown");
    if (rpt_valid === 1'b1 && rpt_valid_forbidden)
      fail("rpt_valid high while no report may be queued");
    if (rpt_valid === 1'b1 && rpt_ready)
      reports.push_back(rpt_data);
  end

  // Bench procedures sit in a class so that the simulator compiles each of
  // them once instead of copying it into every caller.
  class bench_procedures;

    // ------------------------------------------------------------------
    // clocks and resets

    task automatic start_clocks(bit hi, bit lo, bit bus, bit sleep);
      hi_delay    = random_fraction() * hi_period;
      lo_delay    = random_fraction() * lo_period;
      aclk_delay  = random_fraction() * aclk_period;
      sleep_delay = random_fraction() * sleep_period;
      if (hi)
        hi_running = 1'b1;
      if (lo)
        lo_running = 1'b1;
      if (bus)
        aclk_running = 1'b1;
      if (sleep)
        sleep_running = 1'b1;
    endtask

    task automatic wait_lo_cycles(int count);
      repeat (count) @(posedge clk_lo);
    endtask

    task automatic wait_bus_cycles(int count);
      repeat (count) @(posedge bus_clock);
    endtask

    task automatic wait_core_cycles(longint count);
      repeat (count) @(negedge core_clock);
    endtask

    // wait a random time inside one cycle of clk_lo
    task automatic random_phase();
      #(random_fraction() * lo_period);
    endtask

    task automatic power_up(bit half);
      note($sformatf("power-up at %s rate", half ? "half" : "full"));
      clk_sel = half;
      rate_half = half;

      // Assert the resets after time zero, so that the synchronisers see a
      // falling edge; their models are edge-triggered, unlike the cells.
      #1;
      rst_sleep_n = 1'b0;

      // clk_sleep starts first and gives two edges in the sleep reset, which
      // flush the reset's delay registers before the release
      start_clocks(1'b0, 1'b0, 1'b0, 1'b1);
      wait_sleep_edges(2);
      #(random_fraction() * sleep_period);
      note("clk_sleep running");

      rst_core_n = 1'b0;
      aresetn = 1'b0;
      start_clocks(1'b1, 1'b1, 1'b1, 1'b0);
      wait_lo_cycles(12);
      aresetn = 1'b1;
      rst_sleep_n = 1'b1;
      random_phase();
      rst_core_n = 1'b1;
      wait_core_ready(200);
      outputs_known = 1'b1;
    endtask

    // The sleep counter runs from the fifth clk_sleep edge after its reset,
    // and a window that starts earlier sees a counter that has not started.
    task automatic wait_sleep_counter();
      bit hi;
      bit lo;
      hi = hi_running;
      lo = lo_running;
      hi_running = 1'b0;
      lo_running = 1'b0;
      repeat (6) @(posedge clk_sleep);
      start_clocks(hi, lo, 1'b0, 1'b0);
      wait_core_ready(400);
      note("sleep counter running");
    endtask

    // ------------------------------------------------------------------
    // register access

    task automatic write_reg(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      u_axi.write(address, data, strobe, response);
      if (response !== RESP_OKAY)
        fail($sformatf("write of %08h to 0x%03h answered %b, expected OKAY", data, address, response));
    endtask

    task automatic read_reg(logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      u_axi.read(address, data, response);
      if (response !== RESP_OKAY)
        fail($sformatf("read of 0x%03h answered %b, expected OKAY", address, response));
    endtask

    task automatic expect_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
      logic [31:0] data;
      read_reg(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s (0x%03h) reads %08h, expected %08h under mask %08h", name, address, data, expected, mask));
    endtask

    task automatic read_status(output logic [31:0] status);
      read_reg(REG_STATUS, status);
    endtask

    // Status bits from the core lag by up to 16 aclk cycles, so they are polled.
    task automatic wait_status(int bit_index, bit value, int bus_cycles, string what);
      logic [31:0] status;
      longint limit;
      limit = u_axi.edge_count + bus_cycles;
      forever begin
        read_status(status);
        if (status[bit_index] === value)
          return;
        if (u_axi.edge_count > limit) begin
          fail($sformatf("%s: STATUS bit %0d still %b after %0d bus cycles (STATUS %08h)",
                         what, bit_index, status[bit_index], bus_cycles, status));
          return;
        end
        wait_bus_cycles(4);
      end
    endtask

    task automatic wait_core_ready(int bus_cycles);
      wait_status(ST_CORE_READY, 1'b1, bus_cycles, "core ready");
    endtask

    task automatic clear_sticky();
      write_reg(REG_STATUS_CLR, STICKY_MASK);
    endtask

    task automatic expect_sticky(logic [31:0] expected, string what);
      logic [31:0] status;
      wait_bus_cycles(24);
      read_status(status);
      if ((status & STICKY_MASK) !== (expected & STICKY_MASK))
        fail($sformatf("%s: sticky status %04h, expected %04h", what, status & STICKY_MASK, expected & STICKY_MASK));
    endtask

    task automatic command(logic [31:0] bits, logic [1:0] expected, string what);
      logic [1:0] response;
      u_axi.write(REG_CMD, bits, 4'hF, response);
      if (response !== expected)
        fail($sformatf("%s: CMD %0h answered %b, expected %b", what, bits, response, expected));
      if (u_axi.response_cycles > 40)
        fail($sformatf("%s: CMD answered after %0d cycles, more than 40", what, u_axi.response_cycles));
    endtask

    // ------------------------------------------------------------------
    // case files

    string case_settings[string];

    function automatic string case_path(string name, string file);
      return {cases_dir, "/", name, "/", file};
    endfunction

    // next line that holds data, without comments
    function automatic bit next_line(int file, output string line);
      int status;
      forever begin
        line = "";
        status = $fgets(line, file);
        if (status == 0)
          return 1'b0;
        while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"
                                  || line[line.len() - 1] == " "))
          line = line.substr(0, line.len() - 2);
        if (line.len() == 0)
          continue;
        if (line.len() >= 2 && line.substr(0, 1) == "//")
          continue;
        return 1'b1;
      end
    endfunction

    task automatic load_case(string name);
      int file;
      string line;
      int split;
      case_settings.delete();
      file = $fopen(case_path(name, "case.txt"), "r");
      if (file == 0)
        fatal($sformatf("cannot open %s", case_path(name, "case.txt")));
      while (next_line(file, line)) begin
        split = -1;
        for (int i = 0; i < line.len(); i++)
          if (line[i] == "=" && split < 0)
            split = i;
        if (split > 0)
          case_settings[line.substr(0, split - 1)] = line.substr(split + 1, line.len() - 1);
      end
      $fclose(file);
      if (case_value("commit") == "refuse")
        note($sformatf("case %s: commit refused for %s", name, case_value("refuse_reason")));
      else
        note($sformatf("case %s: rate %s, %s symbols, end by %s", name, case_value("rate"),
                       case_value("symbols"), case_value("end")));
    endtask

    function automatic string case_value(string key);
      if (case_settings.exists(key))
        return case_settings[key];
      return "";
    endfunction

    function automatic longint case_number(string key, longint fallback = 0);
      longint value;
      if (case_settings.exists(key) && $sscanf(case_settings[key], "%d", value) == 1)
        return value;
      return fallback;
    endfunction

    function automatic bit case_half();
      return case_value("rate") == "half";
    endfunction

    // element i of a comma-separated list
    function automatic longint list_item(string text, int index);
      int item;
      int start;
      item = 0;
      start = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == ",") begin
          if (item == index)
            return longint'(text.substr(start, i - 1).atoi());
          item++;
          start = i + 1;
        end
      end
      return -1;
    endfunction

    task automatic write_setup(string name, string file_name = "setup.hex");
      int file;
      string line;
      logic [11:0] address;
      logic [31:0] data;
      int count;
      file = $fopen(case_path(name, file_name), "r");
      if (file == 0)
        fatal($sformatf("cannot open %s", case_path(name, file_name)));
      count = 0;
      while (next_line(file, line)) begin
        if ($sscanf(line, "%h %h", address, data) != 2)
          fatal($sformatf("bad line in %s: %s", file_name, line));
        write_reg(address, data);
        count++;
      end
      $fclose(file);
      note($sformatf("wrote %0d registers from %s/%s", count, name, file_name));
    endtask

    task automatic read_expected_reports(string name, output logic [63:0] expected[$],
                                         input string file_name = "rpt.hex");
      int file;
      string line;
      logic [63:0] word;
      expected.delete();
      file = $fopen(case_path(name, file_name), "r");
      if (file == 0)
        fatal($sformatf("cannot open %s", case_path(name, file_name)));
      while (next_line(file, line)) begin
        if ($sscanf(line, "%h", word) != 1)
          fatal($sformatf("bad line in rpt.hex: %s", line));
        expected.push_back(word);
      end
      $fclose(file);
    endtask

    // ------------------------------------------------------------------
    // RE input

    task automatic drive_re(bit valid, bit sos, logic [11:0] index, logic [31:0] data);
      @(negedge core_clock);
      re_valid = valid;
      re_sos   = valid && sos;
      re_index = index;
      re_data  = data;
    endtask

    task automatic idle_re(longint cycles);
      if (cycles <= 0)
        return;
      @(negedge core_clock);
      re_valid = 1'b0;
      re_sos   = 1'b0;
      repeat (cycles - 1) @(negedge core_clock);
    endtask

    // Stream re.hex with symbol i starting at cycle sos_cycles[i] after the
    // first, one RE a cycle. Returns once the last RE has been driven.
    task automatic stream_case(string name, string file_name = "re.hex");
      int file;
      string line;
      int symbol;
      int current;
      logic [11:0] index;
      logic [31:0] data;
      longint cycle;
      longint target;
      string sos_list;
      int count;

      sos_list = case_value("sos_cycles");
      file = $fopen(case_path(name, file_name), "r");
      if (file == 0)
        fatal($sformatf("cannot open %s", case_path(name, file_name)));
      current = -1;
      cycle = 0;
      count = 0;
      while (next_line(file, line)) begin
        if ($sscanf(line, "%h %h %h", symbol, index, data) != 3)
          fatal($sformatf("bad line in %s: %s", file_name, line));
        if (symbol != current) begin
          target = list_item(sos_list, symbol);
          if (target < 0)
            target = longint'(symbol) * case_number("sym_cycles", 43840);
          if (current >= 0 && target < cycle)
            fatal($sformatf("symbol %0d starts at cycle %0d, before the previous one ends", symbol, target));
          if (current >= 0)
            idle_re(target - cycle);
          cycle = target;
          drive_re(1'b1, 1'b1, index, data);
          current = symbol;
        end else begin
          drive_re(1'b1, 1'b0, index, data);
        end
        cycle++;
        count++;
      end
      $fclose(file);
      drive_re(1'b0, 1'b0, '0, '0);
      note($sformatf("streamed %0d REs of %0d symbols", count, current + 1));
    endtask

    // ------------------------------------------------------------------
    // reports and profile store

    function automatic string report_text(logic [63:0] word);
      return $sformatf("trp %0d valid %0d E %0d first %0d peak %0d profiles %0d P %08h",
                       word[63:61], word[60], word[59:56], word[55:48], word[47:40], word[39:32], word[31:0]);
    endfunction

    task automatic wait_reports(int count, longint core_cycles, string what);
      longint limit;
      limit = core_cycle + core_cycles;
      while (reports.size() < count && core_cycle < limit)
        @(negedge core_clock);
      if (reports.size() < count)
        fail($sformatf("%s: %0d reports after %0d cycles, expected %0d", what, reports.size(), core_cycles, count));
    endtask

    // compare reports[first ..] with the expected list
    task automatic compare_reports(int first, logic [63:0] expected[$], string what);
      int received;
      wait_reports(first + expected.size(), 2000, what);
      wait_core_cycles(200);
      received = reports.size() - first;
      if (received != expected.size())
        fail($sformatf("%s: %0d reports, expected %0d", what, received, expected.size()));
      for (int i = 0; i < expected.size() && i < received; i++) begin
        if (reports[first + i] !== expected[i])
          fail($sformatf("%s: report %0d is %016h (%s), expected %016h (%s)", what, i, reports[first + i],
                         report_text(reports[first + i]), expected[i], report_text(expected[i])));
      end
      if (received == expected.size())
        note($sformatf("%s: %0d reports match", what, received));
    endtask

    logic ps_region_now = 1'b0;
    bit   ps_region_known = 1'b0;

    task automatic read_store_word(logic [7:0] address, output logic [127:0] word, output bit ok);
      logic [31:0] data;
      logic [1:0] response;
      ok = 1'b1;
      if (!ps_region_known || address[7] !== ps_region_now) begin
        write_reg(REG_PS_REGION, {31'd0, address[7]});
        ps_region_now = address[7];
        ps_region_known = 1'b1;
      end
      for (int j = 0; j < 4; j++) begin
        u_axi.read(REG_PS_WINDOW | {1'b0, address[6:0], 2'(j), 2'b00}, data, response);
        word[32 * j +: 32] = data;
        if (response !== RESP_OKAY) begin
          fail($sformatf("profile-store read of word %02h part %0d answered %b", address, j, response));
          ok = 1'b0;
        end
        if (u_axi.response_cycles > 40)
          fail($sformatf("profile-store read answered after %0d cycles, more than 40", u_axi.response_cycles));
      end
    endtask

    // Compare every word of ps.hex. A later window of the same case writes the
    // other region and carries its own window count, given by region_flip and
    // window_tag.
    task automatic compare_store(string name, bit region_flip, int window_tag, string what,
                                 string file_name = "ps.hex");
      int file;
      string line;
      logic [7:0] address;
      logic [127:0] expected;
      logic [127:0] word;
      bit ok;
      int count;
      int wrong;
      file = $fopen(case_path(name, file_name), "r");
      if (file == 0)
        fatal($sformatf("cannot open %s", case_path(name, file_name)));
      count = 0;
      wrong = 0;
      while (next_line(file, line)) begin
        if ($sscanf(line, "%h %h", address, expected) != 2)
          fatal($sformatf("bad line in ps.hex: %s", line));
        address[7] ^= region_flip;
        if (window_tag >= 0)
          expected[127:125] = 3'(window_tag);
        read_store_word(address, word, ok);
        if (word !== expected) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("%s: profile-store word %02h is %032h, expected %032h", what, address, word, expected));
        end
        count++;
      end
      $fclose(file);
      if (wrong > 8)
        fail($sformatf("%s: %0d profile-store words differ in all", what, wrong));
      if (wrong == 0)
        note($sformatf("%s: %0d profile-store words match", what, count));
    endtask

    // ------------------------------------------------------------------
    // whole case windows

    task automatic wait_window_done(longint core_cycles, string what);
      longint limit;
      logic [31:0] status;
      limit = core_cycle + core_cycles;
      forever begin
        read_status(status);
        if (status[ST_WINDOW_DONE] === 1'b1)
          break;
        if (core_cycle > limit) begin
          fail($sformatf("%s: no WINDOW_DONE within %0d core cycles (STATUS %08h)", what, core_cycles, status));
          return;
        end
        wait_bus_cycles(64);
      end
      write_reg(REG_STATUS_CLR, 32'd1 << ST_WINDOW_DONE);
    endtask

    task automatic start_case(string name);
      load_case(name);
      if (case_half() != rate_half)
        fatal($sformatf("case %s needs the other rate", name));
      write_setup(name);
      command(CMD_COMMIT, RESP_OKAY, "commit");
      command(CMD_START, RESP_OKAY, "start");
    endtask

    // stream, end and wait for the end-of-window steps
    task automatic finish_case(string name, string file_name = "re.hex");
      longint start_cycle;
      longint end_cycle;
      start_cycle = core_cycle;
      fork
        stream_case(name, file_name);
        begin
          if (case_value("end") == "cmd") begin
            end_cycle = case_number("end_cycle");
            wait (core_cycle >= start_cycle + end_cycle);
            command(CMD_END, RESP_OKAY, "end");
          end
        end
      join
      wait_window_done(case_number("done_by_cycle", 400000) - (core_cycle - start_cycle) + 20000, name);
    endtask

    task automatic check_case(string name, int first_report, bit region_flip, int window_tag);
      logic [63:0] expected[$];
      read_expected_reports(name, expected);
      compare_reports(first_report, expected, name);
      compare_store(name, region_flip, window_tag, name);
    endtask

    task automatic run_case(string name);
      int first;
      first = reports.size();
      start_case(name);
      finish_case(name);
      check_case(name, first, 1'b0, -1);
    endtask

    // ------------------------------------------------------------------
    // bench-made windows

    trp_setup_t trps[8];
    int window_symbols;
    int window_threshold;
    int window_slot0;
    int window_l0;
    logic [31:0] drift_cfg_word;

    int          symbol_value[4096];
    bit          symbol_used[4096];

    task automatic clear_trps();
      for (int t = 0; t < 8; t++) begin
        trps[t] = '{enable: 1'b0, comb_code: 0, comb_offset: 0, l_start: 0, l_prs_code: 0, n_id: 0,
                    k_start: 0, n_prb: 0, w0: 0, delay: 0.0, amplitude: 0};
      end
      window_symbols = 0;
      window_threshold = 1;
      window_slot0 = 0;
      window_l0 = 0;
      drift_cfg_word = '0;
    endtask

    // one TRP on a clean single path, full band of the half-rate grid
    task automatic single_trp(int t, int l_start, int comb_code, int comb_offset, int w0, real delay);
      trps[t] = '{enable: 1'b1, comb_code: comb_code, comb_offset: comb_offset, l_start: l_start,
                  l_prs_code: 0, n_id: 37 + 101 * t, k_start: 0, n_prb: 170, w0: w0, delay: delay,
                  amplitude: 6000};
    endtask

    task automatic program_window();
      write_reg(REG_WINDOW_CFG, {8'd0, 4'(window_l0), 3'd0, 5'(window_slot0), 4'(window_threshold),
                                 8'(window_symbols)});
      write_reg(REG_DRIFT_CFG, drift_cfg_word);
      for (int t = 0; t < 8; t++) begin
        write_reg(trp_reg(t, 0), trp_ctrl_word(trps[t]));
        write_reg(trp_reg(t, 4), 32'(trps[t].n_id));
        write_reg(trp_reg(t, 8), trp_band_word(trps[t]));
        write_reg(trp_reg(t, 12), 32'(trps[t].w0));
      end
    endtask

    function automatic bit occupies(int t, int l);
      return ((l - trps[t].l_start + 14) % 14) < prs_length(trps[t].l_prs_code);
    endfunction

    // Build symbol i of the window: every TRP that occupies it gets its comb,
    // scrambled so that the descrambled comb is a single path at its delay.
    task automatic build_symbol(int i, bit half);
      int g;
      int n_s;
      int l;
      int size;
      int k_prime;
      int count;
      int n;
      int k;
      int a;
      int b;
      int signed_k;
      int value_i;
      int value_q;
      int real_part;
      int imag_part;
      real angle;
      logic [30:0] x1;
      logic [30:0] x2;
      bit gold_bits[];

      n = half ? 2048 : 4096;
      for (int j = 0; j < 4096; j++) begin
        symbol_value[j] = 0;
        symbol_used[j] = 1'b0;
      end
      g = 14 * window_slot0 + window_l0 + i;
      n_s = (g / 14) % 20;
      l = g % 14;
      for (int t = 0; t < 8; t++) begin
        if (!trps[t].enable || !occupies(t, l))
          continue;
        size = comb_size(trps[t].comb_code);
        k_prime = (trps[t].comb_offset + comb_pattern(size, (l - trps[t].l_start + 14) % 14)) % size;
        count = 12 * trps[t].n_prb / size;

        // Gold sequence
        gold_bits = new[2 * count];
        x1 = 31'd1;
        x2 = gold_init(trps[t].n_id, n_s, l);
        for (int step = 0; step < 1600 + 2 * count; step++) begin
          if (step >= 1600)
            gold_bits[step - 1600] = x1[0] ^ x2[0];
          x1 = {x1[3] ^ x1[0], x1[30:1]};
          x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
        end

        // comb REs
        for (int m = 0; m < count; m++) begin
          k = trps[t].k_start + m * size + k_prime;
          if (k >= n)
            continue;
          signed_k = (k < n / 2) ? k : k - n;
          angle = -2.0 * 3.14159265358979 * real'(signed_k) * trps[t].delay / real'(n);
          real_part = int'(real'(trps[t].amplitude) * $cos(angle));
          imag_part = int'(real'(trps[t].amplitude) * $sin(angle));
          a = gold_bits[2 * m] ? -1 : 1;
          b = gold_bits[2 * m + 1] ? -1 : 1;
          value_i = a * real_part - b * imag_part;
          value_q = a * imag_part + b * real_part;
          symbol_value[k] = {16'(value_q), 16'(value_i)};
          symbol_used[k] = 1'b1;
        end
      end
    endtask

    // Send the built symbol from the next cycle, one RE a cycle, and return the
    // number of cycles used. A symbol with no comb gets one zero RE for its re_sos.
    task automatic send_symbol(bit half, output int cycles);
      bit first;
      int n;
      n = half ? 2048 : 4096;
      first = 1'b1;
      cycles = 0;
      for (int k = 0; k < n; k++) begin
        if (symbol_used[k]) begin
          drive_re(1'b1, first, 12'(k), 32'(symbol_value[k]));
          first = 1'b0;
          cycles++;
        end
      end
      if (first) begin
        drive_re(1'b1, 1'b1, '0, '0);
        cycles++;
      end
      drive_re(1'b0, 1'b0, '0, '0);
      cycles++;
    endtask

    task automatic send_symbols(int count, longint spacing);
      int used;
      for (int i = 0; i < count; i++) begin
        build_symbol(i, rate_half);
        send_symbol(rate_half, used);
        if (i + 1 < count)
          idle_re(spacing - used);
      end
    endtask

    function automatic int expected_peak(int t);
      int n;
      n = rate_half ? 2048 : 4096;
      return ((int'(trps[t].delay) - trps[t].w0) % n + n) % n;
    endfunction

    // a bench-made window of one or more symbols, closed by END
    task automatic short_window(int symbols, longint spacing, longint end_wait, string what);
      command(CMD_START, RESP_OKAY, {what, " start"});
      send_symbols(symbols, spacing);
      wait_core_cycles(end_wait);
      command(CMD_END, RESP_OKAY, {what, " end"});
      wait_window_done(40 * 8192, what);
    endtask

    // every report of a bench-made window: TRP order, single-path peak, one
    // profile for each symbol that the TRP occupies
    task automatic check_single_paths(int first, int expected_count, string what, int tolerance = 0,
                                      int profiles = 1);
      int received;
      int peak;
      wait_reports(first + expected_count, 2000, what);
      wait_core_cycles(200);
      received = reports.size() - first;
      check(received == expected_count, $sformatf("%s: %0d reports, expected %0d", what, received, expected_count));
      for (int i = first; i < reports.size(); i++) begin
        peak = expected_peak(reports[i][63:61]);
        if (i > first && reports[i][63:61] <= reports[i - 1][63:61])
          fail($sformatf("%s: report of TRP %0d out of TRP order", what, reports[i][63:61]));
        if (reports[i][47:40] > peak + tolerance || reports[i][47:40] + tolerance < peak)
          fail($sformatf("%s: %s, expected peak at %0d", what, report_text(reports[i]), peak));
        else if (reports[i][39:32] != profiles)
          fail($sformatf("%s: %s, expected %0d profiles", what, report_text(reports[i]), profiles));
        else
          note($sformatf("%s: %s", what, report_text(reports[i])));
      end
    endtask

    // ------------------------------------------------------------------
    // drift arithmetic

    longint start_sleep_edges = 0;

    function automatic logic [47:0] drift_value(longint delta_s, logic [31:0] period);
      logic signed [95:0] product;
      product = 96'(signed'({40'd0, delta_s[23:0]})) * (96'(signed'({32'd0, period})) - 96'(NOMINAL_PERIOD));
      return product[47:0];
    endfunction

    function automatic logic [31:0] phase_value(logic [47:0] drift);
      logic signed [95:0] product;
      product = 96'(signed'(drift)) * 96'sd52429;
      product = product >>> 15;
      return product[31:0];
    endfunction

    // taps by which a phase step moves the profile
    function automatic real phase_shift_taps(logic [31:0] phase_step, bit half);
      real turns;
      turns = real'(signed'(phase_step)) / 4294967296.0;
      return turns * (half ? 2048.0 : 4096.0);
    endfunction

    function automatic logic [31:0] corrected_period(logic [31:0] period, longint residual, int gain_shift);
      longint r;
      longint correction;
      r = residual & 64'hF_FFFF;
      if (r >= 64'h8_0000)
        r -= 64'h10_0000;
      correction = (r <<< 16) >>> gain_shift;
      return 32'(longint'(period) - correction);
    endfunction

    // Check DRIFT and PHASE_STEP of the window just started against the period
    // estimate and the sleep cycles counted by the bench, which may differ by
    // one from the block's own count. The prediction is polled, because the
    // time that the block takes to compute it after START is not specified.
    // Returns the phase step.
    task automatic check_prediction(logic [31:0] period, longint delta_s, string what,
                                    output logic [31:0] phase_step);
      logic [31:0] drift_reg;
      logic [31:0] phase_reg;
      logic [47:0] drift;
      longint started;
      bit matched;
      started = u_axi.edge_count;
      matched = 1'b0;
      while (!matched && u_axi.edge_count - started < PREDICTION_CYCLES) begin
        read_reg(REG_DRIFT, drift_reg);
        read_reg(REG_PHASE_STEP, phase_reg);
        for (longint delta = delta_s - 1; delta <= delta_s + 1 && !matched; delta++) begin
          drift = drift_value(delta, period);
          if (drift[47:16] == drift_reg && phase_reg == phase_value(drift)) begin
            matched = 1'b1;
            note($sformatf("%s: %0d sleep cycles, drift %0d/65536 clk_hi cycles, phase step %08h, read %0d cycles after START",
                           what, delta, longint'(signed'(drift)), phase_reg, u_axi.edge_count - started));
          end
        end
      end
      if (!matched)
        fail($sformatf("%s: DRIFT %08h and PHASE_STEP %08h match no sleep count near %0d with PERIOD %08h (expected %08h and %08h)",
                       what, drift_reg, phase_reg, delta_s, period, drift_value(delta_s, period) >> 16,
                       phase_value(drift_value(delta_s, period))));
      else
        expect_final_prediction(drift_reg, phase_reg, what);
      phase_step = phase_reg;
    endtask

    // An early match may still be the previous window's values, so both
    // registers are read again once the bound after START has passed.
    task automatic expect_final_prediction(logic [31:0] drift_reg, logic [31:0] phase_reg, string what);
      logic [31:0] drift_final;
      logic [31:0] phase_final;
      if (u_axi.edge_count < start_edge + PREDICTION_CYCLES)
        wait_bus_cycles(int'(start_edge + PREDICTION_CYCLES - u_axi.edge_count));
      read_reg(REG_DRIFT, drift_final);
      read_reg(REG_PHASE_STEP, phase_final);
      check(drift_final === drift_reg && phase_final === phase_reg,
            $sformatf("%s: DRIFT %08h and PHASE_STEP %08h after %0d bus cycles, %08h and %08h read before",
                      what, drift_final, phase_final, PREDICTION_CYCLES, drift_reg, phase_reg));
    endtask

    // a new window start, with the sleep cycles since the last one
    longint start_edge = 0;

    task automatic start_measured(output longint delta_s);
      command(CMD_START, RESP_OKAY, "start");
      start_edge = u_axi.edge_count;
      delta_s = sleep_edges - start_sleep_edges;
      start_sleep_edges = sleep_edges;
    endtask

    // Wait at least the given sleep periods, and on until the sleep count
    // since the last start has an odd number of ones, because with an even
    // number an error that flips the top bit of the drift once for each one
    // would cancel. The count is read a nanosecond after each edge, once the
    // edge counter has taken it.
    task automatic wait_odd_sleep_count(int minimum);
      wait_sleep_edges(minimum);
      #1;
      while ($countones(sleep_edges - start_sleep_edges) % 2 == 0) begin
        wait_sleep_edges(1);
        #1;
      end
    endtask

    // Status from the core lags by up to 16 aclk cycles, so the first read
    // waits that long after the window start.
    task automatic expect_prediction(bit valid, string what);
      logic [31:0] status;
      logic [31:0] phase_reg;
      wait_bus_cycles(20);
      read_status(status);
      check(status[ST_PREDICTION_INVALID] === !valid,
            $sformatf("%s: PREDICTION_INVALID is %b, expected %b", what, status[ST_PREDICTION_INVALID], !valid));
      if (!valid) begin
        read_reg(REG_PHASE_STEP, phase_reg);
        check(phase_reg === 32'd0, $sformatf("%s: PHASE_STEP %08h without a valid prediction", what, phase_reg));
      end
    endtask

    task automatic expect_report_flag(int first, bit valid, string what);
      for (int i = first; i < reports.size(); i++)
        check(reports[i][60] === valid, $sformatf("%s: report of TRP %0d has prediction flag %b, expected %b",
                                                  what, reports[i][63:61], reports[i][60], valid));
    endtask

    // Compare peak and first arrival of each report with a reference report
    // moved by the given number of taps.
    task automatic check_moved(int first, logic [63:0] reference[$], real shift, int tolerance, string what);
      int expected_peak_tap;
      int expected_first_tap;
      int found;
      for (int i = 0; i < reference.size(); i++) begin
        found = -1;
        for (int j = first; j < reports.size(); j++)
          if (reports[j][63:61] == reference[i][63:61])
            found = j;
        if (found < 0) begin
          fail($sformatf("%s: no report of TRP %0d", what, reference[i][63:61]));
          continue;
        end
        expected_peak_tap = int'(real'(reference[i][47:40]) + shift);
        expected_first_tap = int'(real'(reference[i][55:48]) + shift);
        if (int'(reports[found][47:40]) > expected_peak_tap + tolerance
            || int'(reports[found][47:40]) < expected_peak_tap - tolerance
            || int'(reports[found][55:48]) > expected_first_tap + tolerance
            || int'(reports[found][55:48]) < expected_first_tap - tolerance)
          fail($sformatf("%s: %s, expected peak %0d and first arrival %0d within %0d", what,
                         report_text(reports[found]), expected_peak_tap, expected_first_tap, tolerance));
        else
          note($sformatf("%s: %s, moved %.2f taps", what, report_text(reports[found]), shift));
      end
    endtask

    function automatic int report_of(int first, int trp);
      for (int j = first; j < reports.size(); j++)
        if (reports[j][63:61] == trp)
          return j;
      return -1;
    endfunction

    task automatic stop_core_clocks();
      hi_running = 1'b0;
      lo_running = 1'b0;
      #(2.0 * lo_period);
    endtask

    task automatic restart_core_clocks(bit hi);
      start_clocks(hi, 1'b1, 1'b0, 1'b0);
      wait_core_ready(400);
    endtask

    task automatic wait_sleep_edges(int count);
      repeat (count) @(posedge clk_sleep);
    endtask

    // switch the rate with both clocks running
    task automatic switch_rate(bit half);
      bit restore_hi;
      restore_hi = !hi_running;
      if (restore_hi) begin
        start_clocks(1'b1, 1'b0, 1'b0, 1'b0);
        wait_lo_cycles(2);
      end
      random_phase();
      clk_sel = half;
      wait_lo_cycles(6);
      rate_half = half;
      wait_status(ST_CLK_LO_ACTIVE, half, 80, "rate switch");
      wait_core_ready(200);
      note($sformatf("switched to %s rate", half ? "half" : "full"));
    endtask

    task automatic report_figure(string rate, int limit);
      logic [31:0] cycles;
      read_reg(REG_MAX_PROFILE, cycles);
      $display("FIGURE profile_cycles_%s %0d", rate, cycles);
      check(cycles > 0, "MAX_PROFILE is 0 after a window with profiles");
      check(cycles <= limit, $sformatf("longest profile %0d cycles, limit %0d", cycles, limit));
    endtask

    task automatic expect_clean(int windows, string what);
      logic [31:0] status;
      wait_bus_cycles(24);
      read_status(status);
      check((status & 32'h0000_5E00) == 0,
            $sformatf("%s: error status bits set, STATUS %08h", what, status));
      expect_reg(REG_REPORT_DROPS, 0, 32'hFFFF, "REPORT_DROPS");
      expect_reg(REG_WINDOW_COUNT, 32'(windows), 32'hFFFF, "WINDOW_COUNT");
    endtask

    // ------------------------------------------------------------------
    // workload and half

    task automatic run_workload();
      power_up(1'b0);
      ready_mode = 1;
      run_case("workload");
      report_figure("full", int'(case_number("figure_limit", 8192)));
      expect_clean(1, "workload");
    endtask

    // clk_hi is stopped once the half rate runs, as in a low-power wake
    task automatic run_half();
      power_up(1'b1);
      hi_running = 1'b0;
      ready_mode = 1;
      run_case("half");
      report_figure("half", int'(case_number("figure_limit", 4352)));
      expect_clean(1, "half");
    endtask

    // ------------------------------------------------------------------
    // clock switch

    task automatic core_reset_pulse(string what);
      random_phase();
      rst_core_n = 1'b0;
      wait_lo_cycles(random_range(4, 10));
      random_phase();
      rst_core_n = 1'b1;
    endtask

    task automatic run_clkswitch();
      int resets[2];
      logic [1:0] response;

      // clk_lo slightly slow, so that its phase to clk_hi sweeps during the run
      lo_period = 1.627604 * 1.00037;
      power_up(1'b0);
      resets = '{0, 0};
      for (int s = 0; s < 200; s++) begin
        #(random_fraction() * 3.0 * lo_period);
        clk_sel = !clk_sel;
        if (s % 10 == 3 || s % 10 == 8) begin
          #(random_fraction() * 6.0 * lo_period);
          core_reset_pulse("switch");
          resets[clk_sel]++;
        end
        wait_lo_cycles(random_range(4, 16));
        rate_half = clk_sel;
        wait_status(ST_CLK_LO_ACTIVE, clk_sel, 80, $sformatf("switch %0d", s));
        wait_core_ready(200);
        if (s % 50 == 49)
          note($sformatf("%0d switches, %0d core resets at full rate and %0d at half", s + 1, resets[0], resets[1]));
      end

      // core reset at random phase alone, in both rates
      for (int r = 0; r < 8; r++) begin
        core_reset_pulse("reset");
        resets[clk_sel]++;
        wait_core_ready(200);
        u_axi.write(REG_CMD, 32'd0, 4'hF, response);
        check(response === RESP_OKAY, "empty command after a core reset not answered OKAY");
        if (r == 3)
          switch_rate(!clk_sel);
      end
      note($sformatf("core resets: %0d at full rate, %0d at half", resets[0], resets[1]));

      // a window still runs
      lo_period = 1.627604;
      if (rate_half)
        switch_rate(1'b0);
      run_case("last_symbol");
      switch_rate(1'b1);
      clear_trps();
      window_slot0 = 3;
      window_l0 = 5;
      single_trp(0, 5, 0, 1, 40, 140.0);
      program_window();
      command(CMD_COMMIT, RESP_OKAY, "commit");
      begin
        int first;
        first = reports.size();
        short_window(1, 0, 10, "half-rate window");
        check_single_paths(first, 1, "half-rate window");
      end
    endtask

    // ------------------------------------------------------------------
    // core reset

    task automatic run_rst_core();
      int first;
      logic [1:0] response;
      logic [31:0] data;
      real released;
      real ready_bound;
      longint start_cycle;
      longint reset_cycle;

      power_up(1'b0);
      start_case("last_symbol");
      first = reports.size();
      start_cycle = core_cycle;
      reset_cycle = list_item(case_value("sos_cycles"), 1) + random_range(200, 2000);
      fork
        stream_case("last_symbol");
        begin
          wait (core_cycle >= start_cycle + reset_cycle);

          // a profile-store read in flight when the reset hits
          fork
            u_axi.read(REG_PS_WINDOW, data, response);
            begin
              wait_bus_cycles(random_range(1, 3));
              random_phase();
              rst_core_n = 1'b0;
              rpt_valid_forbidden = 1'b1;
              note("core reset asserted during symbol 1 and a profile-store read");
            end
          join
          note($sformatf("read in flight answered %b after %0d cycles", response, u_axi.response_cycles));

          // during the reset
          wait_status(ST_CORE_READY, 1'b0, 40, "core in reset");
          u_axi.write(REG_CMD, 32'd0, 4'hF, response);
          check(response === RESP_SLVERR, $sformatf("CMD during core reset answered %b, expected SLVERR", response));
          u_axi.read(REG_PS_WINDOW | 12'h010, data, response);
          check(response === RESP_SLVERR,
                $sformatf("PS_WINDOW read during core reset answered %b, expected SLVERR", response));
          expect_reg(REG_ID, ID_VALUE, '1, "ID during core reset");
          wait_lo_cycles(random_range(4, 12));

          // first access after the release
          random_phase();
          rst_core_n = 1'b1;
          released = $realtime;
          u_axi.write(REG_CMD, 32'd0, 4'hF, response);
          check(response === RESP_SLVERR,
                $sformatf("first CMD after the core reset answered %b, expected SLVERR before CORE_READY", response));
          wait_core_ready(200);
          ready_bound = 10.0 * hi_period + 24.0 * aclk_period + 16.0 * aclk_period;
          note($sformatf("CORE_READY seen %.1f ns after the release", $realtime - released));
          check($realtime - released <= ready_bound,
                $sformatf("CORE_READY seen %.1f ns after the release, bound %.1f ns", $realtime - released, ready_bound));
          command(32'd0, RESP_OKAY, "empty command after CORE_READY");
          expect_reg(REG_STATUS, 32'd0, 32'd1 << ST_WINDOW_ACTIVE, "WINDOW_ACTIVE after core reset");
          expect_reg(REG_WINDOW_COUNT, 32'd0, 32'hFFFF, "WINDOW_COUNT after core reset");
          expect_reg(REG_REPORT_DROPS, 32'd0, 32'hFFFF, "REPORT_DROPS after core reset");
          expect_reg(REG_PERIOD, PERIOD_RESET, '1, "PERIOD after core reset");
          command(CMD_START, RESP_SLVERR, "start without a commit since the core reset");
        end
      join
      check(reports.size() == first, $sformatf("%0d reports from the interrupted window", reports.size() - first));

      // REs before a START are ignored
      for (int k = 0; k < 4096; k += 3)
        drive_re(1'b1, k == 0, 12'(k), random32());
      drive_re(1'b0, 1'b0, '0, '0);

      // the same window again
      rpt_valid_forbidden = 1'b0;
      command(CMD_COMMIT, RESP_OKAY, "commit after core reset");
      command(CMD_START, RESP_OKAY, "start after core reset");
      finish_case("last_symbol");
      check_case("last_symbol", first, 1'b0, -1);
    endtask

    // ------------------------------------------------------------------
    // AXI reset

    task automatic run_rst_axi();
      int first;
      int aw_edge;
      int w_edge;
      int ar_edge;
      logic [1:0] write_response;
      logic [1:0] read_response;
      logic [31:0] data;
      logic [31:0] status;
      longint start_cycle;
      longint reset_cycle;
      logic [63:0] expected[$];

      power_up(1'b0);
      start_case("last_symbol");
      first = reports.size();
      start_cycle = core_cycle;
      reset_cycle = list_item(case_value("sos_cycles"), 1) + random_range(200, 2000);
      fork
        stream_case("last_symbol");
        begin
          wait (core_cycle >= start_cycle + reset_cycle);
          read_status(status);
          note($sformatf("STATUS before the AXI reset %08h", status));

          // a write in flight when the reset hits
          fork
            u_axi.write(REG_WINDOW_CFG, 32'h0000_0000, 4'hF, write_response, 0, 2);
            begin
              @(negedge bus_clock);
              #(random_fraction() * aclk_period);
              aresetn = 1'b0;
              note("AXI reset asserted during symbol 1 and a write");
            end
          join
          check(u_axi.aborted, "the write in flight completed although aresetn was asserted first");

          // during the reset
          for (int c = 0; c < random_range(3, 10); c++) begin
            @(negedge bus_clock);
            #0.01;
            check(s_axi_awready !== 1'b1 && s_axi_wready !== 1'b1 && s_axi_arready !== 1'b1,
                  "AXI ready high while aresetn is low");
            check(s_axi_bvalid !== 1'b1 && s_axi_rvalid !== 1'b1, "AXI valid high while aresetn is low");
          end

          // release away from a rising edge, in either phase
          if (random32() % 2) begin
            @(negedge bus_clock);
          end else begin
            @(posedge bus_clock);
          end
          #(0.05 + random_fraction() * (aclk_period / 2.0 - 0.1));
          aresetn = 1'b1;
          u_axi.present_at_release(REG_WINDOW_CFG, 32'h0000_0205, REG_ID, aw_edge, w_edge, ar_edge,
                                   write_response, read_response, data);
          note($sformatf("after the release: AW taken at edge %0d, W at %0d, AR at %0d", aw_edge, w_edge, ar_edge));
          check(aw_edge == 5 && w_edge == 5 && ar_edge == 5,
                $sformatf("first transfer after aresetn taken at edges %0d/%0d/%0d, expected 5", aw_edge, w_edge, ar_edge));
          check(write_response === RESP_OKAY && read_response === RESP_OKAY && data === ID_VALUE,
                $sformatf("first transfer answered %b/%b with %08h", write_response, read_response, data));

          // shadow registers and sticky bits at their defaults, window still on
          ps_region_known = 1'b0;
          expect_reg(REG_WINDOW_CFG, 32'h0000_0205, MASK_WINDOW_CFG, "WINDOW_CFG written after the reset");
          expect_reg(REG_DRIFT_CFG, 32'd0, MASK_DRIFT_CFG, "DRIFT_CFG after AXI reset");
          expect_reg(REG_PS_REGION, 32'd0, MASK_PS_REGION, "PS_REGION after AXI reset");
          for (int t = 0; t < 8; t++) begin
            expect_reg(trp_reg(t, 0), 32'd0, MASK_TRP_CTRL, $sformatf("TRP_CTRL(%0d) after AXI reset", t));
            expect_reg(trp_reg(t, 4), 32'd0, MASK_TRP_SEQ, $sformatf("TRP_SEQ(%0d) after AXI reset", t));
            expect_reg(trp_reg(t, 8), 32'd0, MASK_TRP_BAND, $sformatf("TRP_BAND(%0d) after AXI reset", t));
            expect_reg(trp_reg(t, 12), 32'd0, MASK_TRP_WIN, $sformatf("TRP_WIN(%0d) after AXI reset", t));
          end
          read_status(status);
          check((status & STICKY_MASK) == 0, $sformatf("sticky bits %08h after AXI reset", status & STICKY_MASK));
          check(status[ST_WINDOW_ACTIVE] === 1'b1, "window no longer active after the AXI reset");
        end
      join

      // the window completes with its committed working set
      wait_window_done(case_number("done_by_cycle", 400000) + 20000, "window across the AXI reset");
      check_case("last_symbol", first, 1'b0, -1);
      expect_reg(REG_WINDOW_COUNT, 32'd1, 32'hFFFF, "WINDOW_COUNT after the window");

      // no commit came from the reset: a START without COMMIT runs the same set
      first = reports.size();
      command(CMD_START, RESP_OKAY, "start without a new commit");
      finish_case("last_symbol");
      read_expected_reports("last_symbol", expected);
      compare_reports(first, expected, "second window");
      compare_store("last_symbol", 1'b1, 1, "second window");
    endtask

    // ------------------------------------------------------------------
    // sleep reset

    task automatic sleep_window(int measure_periods, string what, output int first);
      first = reports.size();
      send_symbols(1, 0);
      if (measure_periods > 0)
        wait_sleep_edges(measure_periods);
      command(CMD_END, RESP_OKAY, {what, " end"});
      wait_window_done(8 * 8192, what);
      check_single_paths(first, 1, what, 1);
    endtask

    // A window that starts after a release of rst_sleep_n, before the first
    // clk_sleep edge or at one of the next three, finds the restart set. The
    // flag falls at the seventh edge after the release, and a window started
    // after that must not find it again. The core clocks are stopped while
    // the bench waits for clk_sleep.
    task automatic early_sleep_window(int edges, int reference);
      string what;
      int first;
      longint delta_s;
      longint release_edges;
      logic [31:0] status;

      what = $sformatf("window at sleep edge %0d", edges);
      stop_core_clocks();
      rst_sleep_n = 1'b0;
      wait_sleep_edges(2);

      // Release early in a sleep period, so that the window before the first edge starts in time.
      #((0.05 + 0.4 * random_fraction()) * sleep_period);
      rst_sleep_n = 1'b1;
      release_edges = sleep_edges;
      note($sformatf("sleep reset released, %s next", what));
      wait_sleep_edges(edges);
      restart_core_clocks(1'b0);
      start_measured(delta_s);
      check(sleep_edges == release_edges + edges,
            $sformatf("%s: START answered after %0d clk_sleep edges", what, sleep_edges - release_edges));
      wait_bus_cycles(20);
      read_status(status);
      check(status[ST_SLEEP_RESTART] === 1'b1,
            $sformatf("%s: SLEEP_RESTART is %b, expected 1", what, status[ST_SLEEP_RESTART]));
      expect_prediction(1'b0, what);
      clear_sticky();
      sleep_window(0, what, first);
      expect_report_flag(first, 1'b0, what);
      check(reports[first] === reports[reference],
            $sformatf("%s: report %016h differs from the unrotated report %016h",
                      what, reports[first], reports[reference]));

      // after the restart flag has fallen
      stop_core_clocks();
      wait_sleep_edges(int'(release_edges + 7 - sleep_edges));
      restart_core_clocks(1'b0);
      start_measured(delta_s);
      wait_bus_cycles(20);
      read_status(status);
      check(status[ST_SLEEP_RESTART] === 1'b0,
            $sformatf("window after the %s: SLEEP_RESTART is %b, expected 0", what, status[ST_SLEEP_RESTART]));
      sleep_window(0, {"window after the ", what}, first);
      expect_report_flag(first, 1'b0, {"window after the ", what});
    endtask

    task automatic run_rst_sleep();
      int first[7];
      longint delta_s;
      logic [31:0] period;
      logic [31:0] phase_step;
      logic [31:0] status;

      power_up(1'b1);
      hi_running = 1'b0;
      wait_sleep_counter();
      clear_trps();
      window_slot0 = 1;
      window_l0 = 2;
      single_trp(0, 2, 0, 0, 60, 90.0);
      drift_cfg_word = {17'd0, 3'd0, 2'd0, 5'd3, 3'd0, 1'b1, 1'b1};
      program_window();
      command(CMD_COMMIT, RESP_OKAY, "commit");

      // first window after power-up: no previous start, sleep domain was reset
      start_measured(delta_s);
      expect_prediction(1'b0, "window 1");
      read_status(status);
      check(status[ST_SLEEP_RESTART] === 1'b1, "SLEEP_RESTART not set by the power-up reset of the sleep domain");
      clear_sticky();
      sleep_window(3, "window 1", first[1]);
      expect_report_flag(first[1], 1'b0, "window 1");
      read_reg(REG_PERIOD, period);
      note($sformatf("PERIOD %08h after a measurement of one sleep period", period));
      check(period[16:0] == 0 && (period >= PERIOD_RESET - 32'h2_0000) && (period <= PERIOD_RESET + 32'h2_0000),
            $sformatf("PERIOD %08h, expected 2 x 18750 (+-1) clk_lo cycles in 1/65536 units", period));

      // valid prediction across a stop of the core clocks
      stop_core_clocks();
      wait_odd_sleep_count(6);
      restart_core_clocks(1'b0);
      start_measured(delta_s);
      expect_prediction(1'b1, "window 2");
      read_status(status);
      check(status[ST_SLEEP_RESTART] === 1'b0, "SLEEP_RESTART set at window 2 without a sleep reset");
      check_prediction(period, delta_s, "window 2", phase_step);
      sleep_window(3, "window 2", first[2]);
      expect_report_flag(first[2], 1'b1, "window 2");

      // windows that start within three clk_sleep edges of a release
      for (int edges = 0; edges <= 3; edges++)
        early_sleep_window(edges, first[1]);

      // sleep reset while the core clocks are stopped
      stop_core_clocks();
      wait_sleep_edges(2);
      #(random_fraction() * sleep_period);
      rst_sleep_n = 1'b0;
      note("sleep reset asserted with the core clocks stopped");
      wait_sleep_edges(2);
      #(random_fraction() * sleep_period);
      rst_sleep_n = 1'b1;
      wait_sleep_edges(4);
      restart_core_clocks(1'b0);
      start_measured(delta_s);
      wait_bus_cycles(20);
      read_status(status);
      check(status[ST_SLEEP_RESTART] === 1'b1, "SLEEP_RESTART not set at the window after a sleep reset");
      expect_prediction(1'b0, "window 3");
      sleep_window(3, "window 3", first[3]);
      expect_report_flag(first[3], 1'b0, "window 3");
      check(reports[first[3]] === reports[first[1]],
            $sformatf("window 3 report %016h differs from the unrotated window 1 report %016h",
                      reports[first[3]], reports[first[1]]));
      clear_sticky();

      // A new measurement makes the next prediction valid again. A sleep
      // reset in the middle of that window shows at the window after it.
      wait_sleep_edges(2);
      read_reg(REG_PERIOD, period);
      start_measured(delta_s);
      wait_bus_cycles(20);
      read_status(status);
      check(status[ST_SLEEP_RESTART] === 1'b0, "SLEEP_RESTART set without a sleep reset");
      expect_prediction(1'b1, "window 4");
      check_prediction(period, delta_s, "window 4", phase_step);
      first[4] = reports.size();
      send_symbols(1, 0);
      wait_sleep_edges(1);
      #(random_fraction() * sleep_period);
      rst_sleep_n = 1'b0;
      note("sleep reset asserted during window 4");
      wait_sleep_edges(1);
      rst_sleep_n = 1'b1;
      wait_sleep_edges(2);
      command(CMD_END, RESP_OKAY, "window 4 end");
      wait_window_done(8 * 8192, "window 4");
      check_single_paths(first[4], 1, "window 4", 2);
      expect_report_flag(first[4], 1'b1, "window 4");

      start_measured(delta_s);
      wait_bus_cycles(20);
      read_status(status);
      check(status[ST_SLEEP_RESTART] === 1'b1, "SLEEP_RESTART not set after a sleep reset during a window");
      expect_prediction(1'b0, "window 5");
      sleep_window(0, "window 5", first[5]);
      expect_report_flag(first[5], 1'b0, "window 5");
      check(reports[first[5]] === reports[first[1]], "window 5 report differs from the unrotated window 1 report");

      // Window 5 was too short to measure, so the window after it still has
      // no valid prediction.
      check(sleep_edges - start_sleep_edges < 2, "window 5 spanned two sleep edges and may have measured a period");
      start_measured(delta_s);
      expect_prediction(1'b0, "window 6");
      sleep_window(0, "window 6", first[6]);
      expect_report_flag(first[6], 1'b0, "window 6");
      check(reports[first[6]] === reports[first[1]], "window 6 report differs from the unrotated window 1 report");
    endtask

    // ------------------------------------------------------------------
    // drift

    task automatic rate_correction(logic [31:0] previous, int reference_position, int position, int gain_shift,
                                   string what);
      logic [31:0] period;
      logic [31:0] expected;
      read_reg(REG_PERIOD, period);
      expected = corrected_period(previous, longint'(position - reference_position), gain_shift);
      note($sformatf("%s: residual %0d clk_hi cycles, PERIOD %08h -> %08h", what, position - reference_position,
                     previous, period));
      check(period === expected, $sformatf("%s: PERIOD %08h, expected %08h", what, period, expected));
    endtask

    // Find the line of candidates.txt that holds PERIOD after window 1 and
    // DRIFT and PHASE_STEP of window 2. Returns the PERIOD expected after
    // window 2, or 0 when no line matches.
    task automatic find_candidate(logic [31:0] period, logic [31:0] drift, logic [31:0] phase_step,
                                  output logic [31:0] period_after, output longint delta_s);
      int file;
      string line;
      logic [31:0] fields[5];
      period_after = '0;
      delta_s = -1;
      file = $fopen(case_path("drift", "candidates.txt"), "r");
      if (file == 0)
        fatal($sformatf("cannot open %s", case_path("drift", "candidates.txt")));
      while (next_line(file, line)) begin
        if ($sscanf(line, "%h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4]) != 5)
          fatal($sformatf("bad line in candidates.txt: %s", line));
        if (fields[0] == period && fields[2] == drift && fields[3] == phase_step) begin
          period_after = fields[4];
          delta_s = longint'(fields[1]);
        end
      end
      $fclose(file);
    endtask

    task automatic run_drift();
      int first;
      int position[5];
      longint delta_s;
      longint candidate_delta;
      longint expected_count;
      int gain_shift;
      int reference_trp;
      int reference_w0;
      real first_start;
      real second_start;
      logic [31:0] data;
      logic [31:0] period[5];
      logic [31:0] period_after;
      logic [31:0] phase_step;
      logic [31:0] drift_reg;
      logic [63:0] reference[$];
      logic [63:0] expected[$];

      // sleep oscillator as the case gives it, 100 ppm slow
      load_case("drift");
      sleep_period = real'(case_number("sleep_period_fs")) / 1.0e6;
      note($sformatf("clk_sleep period %.6f ns", sleep_period));
      power_up(1'b1);
      hi_running = 1'b0;
      wait_sleep_counter();

      // window 1: measurement over 2^m sleep periods at half rate
      first = reports.size();
      start_case("drift");
      first_start = $realtime;
      start_sleep_edges = sleep_edges;
      expect_prediction(1'b0, "window 1");
      finish_case("drift");
      check_case("drift", first, 1'b0, -1);
      read_expected_reports("drift", reference);
      expect_report_flag(first, 1'b0, "window 1");
      read_reg(REG_DRIFT_CFG, data);
      gain_shift = int'(data[9:5]);
      reference_trp = int'(data[14:12]);
      read_reg(trp_reg(reference_trp, 12), data);
      reference_w0 = int'(data[11:0]);
      note($sformatf("reference TRP %0d at w0 %0d, gain shift %0d", reference_trp, reference_w0, gain_shift));
      position[1] = (reference_w0 + int'(reports[report_of(first, reference_trp)][47:40])) * 20;
      read_reg(REG_PERIOD, period[1]);
      expected_count = longint'(32.0 * sleep_period / 0.813802 + 0.5);
      note($sformatf("window 1: PERIOD %08h, %0d clk_hi cycles in 32 sleep periods, about %0d expected",
                     period[1], period[1] >> 11, expected_count));
      check(period[1][11:0] == 0, $sformatf("PERIOD %08h is not an even count of clk_lo cycles << 11", period[1]));
      check((longint'(period[1] >> 11) - expected_count) <= 2 && (expected_count - longint'(period[1] >> 11)) <= 2,
            $sformatf("PERIOD %08h measures %0d clk_hi cycles, expected %0d +-2", period[1], period[1] >> 11,
                      expected_count));

      // window 2 at half rate, started 40 sleep periods after window 1, with
      // the core clocks stopped in between
      second_start = first_start + real'(case_number("window2_start_sleep_periods", 40)) * sleep_period;
      check($realtime < second_start - 4000.0, "window 1 ended too late to start window 2 on time");
      stop_core_clocks();
      if ($realtime < second_start - 4000.0)
        #(second_start - 4000.0 - $realtime);
      restart_core_clocks(1'b0);
      write_setup("drift", "setup2.hex");
      command(CMD_COMMIT, RESP_OKAY, "commit window 2");
      if ($realtime < second_start)
        #(second_start - $realtime);
      first = reports.size();
      start_measured(delta_s);
      expect_prediction(1'b1, "window 2");
      begin
        longint started;
        started = u_axi.edge_count;
        candidate_delta = -1;
        while (candidate_delta < 0 && u_axi.edge_count - started < PREDICTION_CYCLES) begin
          read_reg(REG_DRIFT, drift_reg);
          read_reg(REG_PHASE_STEP, phase_step);
          find_candidate(period[1], drift_reg, phase_step, period_after, candidate_delta);
        end
        if (candidate_delta >= 0)
          expect_final_prediction(drift_reg, phase_step, "window 2");
      end
      case_settings["end"] = case_value("window2_end");
      finish_case("drift", "re2.hex");
      expect_report_flag(first, 1'b1, "window 2");
      if (candidate_delta >= 0) begin
        note($sformatf("window 2: PERIOD %08h, %0d sleep cycles, DRIFT %08h, PHASE_STEP %08h match candidates.txt",
                       period[1], candidate_delta, drift_reg, phase_step));
        read_expected_reports("drift", expected, $sformatf("w2_%08h_rpt.hex", phase_step));
        compare_reports(first, expected, "window 2");
        compare_store("drift", 1'b0, -1, "window 2", $sformatf("w2_%08h_ps.hex", phase_step));
        expect_reg(REG_PERIOD, period_after, '1, "PERIOD after window 2");
      end else begin
        fail($sformatf("window 2: PERIOD %08h, DRIFT %08h and PHASE_STEP %08h match no line of candidates.txt",
                       period[1], drift_reg, phase_step));
        check_prediction(period[1], delta_s, "window 2", phase_step);
        wait_reports(first + reference.size(), 2000, "window 2");
        check_moved(first, reference, phase_shift_taps(phase_step, 1'b1) - 7.5,
                    int'(case_number("tau_tolerance", 1)), "window 2");
      end
      position[2] = (reference_w0 + int'(reports[report_of(first, reference_trp)][47:40])) * 20;
      rate_correction(period[1], position[1], position[2], gain_shift, "window 2");
      read_reg(REG_PERIOD, period[2]);

      // window 3 at full rate on the same path: w0 + tap is 2200 full-rate samples
      stop_core_clocks();
      wait_odd_sleep_count(12);
      restart_core_clocks(1'b1);
      switch_rate(1'b0);
      clear_trps();
      window_slot0 = 7;
      window_l0 = 9;
      single_trp(reference_trp, 9, 0, 0, 2100, 2200.0);
      drift_cfg_word = {17'd0, 3'(reference_trp), 2'd0, 5'(gain_shift), 3'd0, 1'b0, 1'b1};
      program_window();
      command(CMD_COMMIT, RESP_OKAY, "commit window 3");
      start_measured(delta_s);
      expect_prediction(1'b1, "window 3");
      check_prediction(period[2], delta_s, "window 3", phase_step);
      first = reports.size();
      send_symbols(1, 0);
      command(CMD_END, RESP_OKAY, "window 3 end");
      wait_window_done(8 * 8192, "window 3");
      wait_reports(first + 1, 2000, "window 3");
      expected.delete();
      expected.push_back({3'(reference_trp), 1'b0, 4'd0, 8'd100, 8'd100, 8'd0, 32'd0});
      check_moved(first, expected, phase_shift_taps(phase_step, 1'b0), 1, "window 3");
      expect_report_flag(first, 1'b1, "window 3");
      position[3] = (2100 + int'(reports[report_of(first, reference_trp)][47:40])) * 10;
      rate_correction(period[2], position[2], position[3], gain_shift, "window 3, half to full");
      read_reg(REG_PERIOD, period[3]);

      // window 4 back at half rate
      stop_core_clocks();
      wait_odd_sleep_count(12);
      restart_core_clocks(1'b1);
      switch_rate(1'b1);
      hi_running = 1'b0;
      write_setup("drift");
      write_setup("drift", "setup2.hex");
      command(CMD_COMMIT, RESP_OKAY, "commit window 4");
      read_reg(REG_PERIOD, period[3]);
      start_measured(delta_s);
      expect_prediction(1'b1, "window 4");
      check_prediction(period[3], delta_s, "window 4", phase_step);
      first = reports.size();
      finish_case("drift");
      wait_reports(first + reference.size(), 2000, "window 4");
      expect_report_flag(first, 1'b1, "window 4");
      check_moved(first, reference, phase_shift_taps(phase_step, 1'b1), int'(case_number("tau_tolerance", 1)),
                  "window 4");
      position[4] = (reference_w0 + int'(reports[report_of(first, reference_trp)][47:40])) * 20;
      rate_correction(period[3], position[3], position[4], gain_shift, "window 4, full to half");
    endtask

    // ------------------------------------------------------------------
    // register map

    task automatic check_rw(logic [11:0] address, logic [31:0] mask, string name);
      logic [31:0] pattern;
      for (int i = 0; i < 3; i++) begin
        pattern = (i == 0) ? '1 : (i == 1) ? 32'h0 : random32();
        write_reg(address, pattern);
        expect_reg(address, pattern, mask, name);
      end
    endtask

    task automatic run_axi();
      logic [31:0] data;
      logic [31:0] old_value;
      logic [1:0] response;
      logic [1:0] read_response;
      logic [127:0] word;
      logic [127:0] expected_word;
      bit ok;
      bit same_edge_seen;
      longint write_edge;
      longint read_edge;
      int file;
      string line;
      logic [7:0] address;
      logic [11:0] unmapped[6] = '{12'h034, 12'h0FC, 12'h180, 12'h1F0, 12'h400, 12'h7FC};

      power_up(1'b0);

      // reset values
      expect_reg(REG_ID, ID_VALUE, '1, "ID");
      expect_reg(REG_CMD, 32'd0, '1, "CMD");
      expect_reg(REG_STATUS, 32'd1, 32'h0000_FF07, "STATUS after power-up");
      expect_reg(REG_WINDOW_CFG, 32'd0, MASK_WINDOW_CFG, "WINDOW_CFG");
      expect_reg(REG_DRIFT_CFG, 32'd0, MASK_DRIFT_CFG, "DRIFT_CFG");
      expect_reg(REG_PS_REGION, 32'd0, MASK_PS_REGION, "PS_REGION");
      expect_reg(REG_REPORT_DROPS, 32'd0, 32'hFFFF, "REPORT_DROPS");
      expect_reg(REG_WINDOW_COUNT, 32'd0, 32'hFFFF, "WINDOW_COUNT");
      expect_reg(REG_PERIOD, PERIOD_RESET, '1, "PERIOD");
      expect_reg(REG_PHASE_STEP, 32'd0, '1, "PHASE_STEP");
      expect_reg(REG_DRIFT, 32'd0, '1, "DRIFT");
      expect_reg(REG_MAX_PROFILE, 32'd0, 32'hFFFF, "MAX_PROFILE");
      for (int t = 0; t < 8; t++)
        for (int r = 0; r < 16; r += 4)
          expect_reg(trp_reg(t, r), 32'd0, '1, $sformatf("TRP register 0x%03h", trp_reg(t, r)));
      note("reset values checked");

      // read/write registers
      check_rw(REG_WINDOW_CFG, MASK_WINDOW_CFG, "WINDOW_CFG");
      check_rw(REG_DRIFT_CFG, MASK_DRIFT_CFG, "DRIFT_CFG");
      check_rw(REG_PS_REGION, MASK_PS_REGION, "PS_REGION");
      ps_region_known = 1'b0;
      for (int t = 0; t < 8; t++) begin
        check_rw(trp_reg(t, 0), MASK_TRP_CTRL, $sformatf("TRP_CTRL(%0d)", t));
        check_rw(trp_reg(t, 4), MASK_TRP_SEQ, $sformatf("TRP_SEQ(%0d)", t));
        check_rw(trp_reg(t, 8), MASK_TRP_BAND, $sformatf("TRP_BAND(%0d)", t));
        check_rw(trp_reg(t, 12), MASK_TRP_WIN, $sformatf("TRP_WIN(%0d)", t));
      end
      note("read/write registers checked");

      // write strobes
      write_reg(trp_reg(5, 8), 32'h0000_0000);
      write_reg(trp_reg(5, 8), 32'hFFFF_FFFF, 4'b0001);
      expect_reg(trp_reg(5, 8), 32'h0000_00FF, MASK_TRP_BAND, "TRP_BAND(5) after a byte-0 write");
      write_reg(trp_reg(5, 8), 32'h5A5A_5A5A, 4'b0100);
      expect_reg(trp_reg(5, 8), 32'h005A_00FF, MASK_TRP_BAND, "TRP_BAND(5) after a byte-2 write");
      write_reg(trp_reg(5, 8), 32'hA5A5_A5A5, 4'b1010);
      expect_reg(trp_reg(5, 8), 32'hA55A_A5FF, MASK_TRP_BAND, "TRP_BAND(5) after a byte-1 and byte-3 write");
      write_reg(REG_WINDOW_CFG, 32'h0000_0000);
      write_reg(REG_WINDOW_CFG, 32'h1234_5678, 4'b0000);
      expect_reg(REG_WINDOW_CFG, 32'h0000_0000, MASK_WINDOW_CFG, "WINDOW_CFG after a write with no strobe");
      note("write strobes checked");

      // read-only and unmapped addresses
      write_reg(REG_ID, 32'h0);
      write_reg(REG_PERIOD, 32'h0);
      write_reg(REG_WINDOW_COUNT, 32'hFFFF);
      write_reg(REG_MAX_PROFILE, 32'hFFFF);
      expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
      expect_reg(REG_PERIOD, PERIOD_RESET, '1, "PERIOD after a write");
      expect_reg(REG_WINDOW_COUNT, 32'd0, 32'hFFFF, "WINDOW_COUNT after a write");
      expect_reg(REG_MAX_PROFILE, 32'd0, 32'hFFFF, "MAX_PROFILE after a write");
      foreach (unmapped[i]) begin
        write_reg(unmapped[i], 32'hDEAD_BEEF);
        expect_reg(unmapped[i], 32'd0, '1, $sformatf("unmapped 0x%03h", unmapped[i]));
      end
      note("read-only and unmapped addresses checked");

      // channel order: data before address, address before data, slow rready
      u_axi.write(REG_WINDOW_CFG, 32'h0000_0301, 4'hF, response, 3, 0);
      check(response === RESP_OKAY, "write with data before address");
      u_axi.write(REG_DRIFT_CFG, 32'h0000_1021, 4'hF, response, 0, 4);
      check(response === RESP_OKAY, "write with address before data");
      u_axi.read(REG_WINDOW_CFG, data, response, 5);
      check(response === RESP_OKAY && data[23:0] == 24'h000301, $sformatf("slow read of WINDOW_CFG gave %08h", data));
      expect_reg(REG_DRIFT_CFG, 32'h0000_1021, MASK_DRIFT_CFG, "DRIFT_CFG after a late data beat");

      // a write and a read of one register accepted at the same edge
      same_edge_seen = 1'b0;
      for (int offset = 0; offset < 4; offset++) begin
        old_value = 32'(12'h100 + offset);
        write_reg(trp_reg(2, 12), old_value);
        fork
          u_axi.write(trp_reg(2, 12), 32'h0000_0ABC, 4'hF, response);
          u_axi.read(trp_reg(2, 12), data, read_response, 0);
        join
        write_edge = u_axi.write_edge;
        read_edge = u_axi.read_edge;
        if (write_edge == read_edge) begin
          same_edge_seen = 1'b1;
          check(data[11:0] == old_value[11:0],
                $sformatf("read accepted with a write at one edge returned %08h, expected the old %08h", data, old_value));
        end
      end
      if (!same_edge_seen)
        note("a write and a read were never accepted at the same edge; that case went unchecked");
      else
        note("write and read at one edge checked");

      // commands and W1C
      expect_reg(REG_CMD, 32'd0, '1, "CMD");
      command(CMD_START, RESP_SLVERR, "START with no commit since the core reset");
      command(CMD_END, RESP_SLVERR, "END with no window");
      command(32'd0, RESP_OKAY, "empty command");
      clear_trps();
      trps[3] = '{enable: 1'b1, comb_code: 0, comb_offset: 0, l_start: 0, l_prs_code: 0, n_id: 1, k_start: 0,
                  n_prb: 0, w0: 0, delay: 0.0, amplitude: 0};
      program_window();
      command(CMD_COMMIT, RESP_SLVERR, "COMMIT with n_PRB = 0");
      wait_status(ST_COMMIT_REFUSED, 1'b1, 40, "COMMIT_REFUSED");
      write_reg(REG_STATUS_CLR, STICKY_MASK & ~(32'd1 << ST_COMMIT_REFUSED));
      expect_sticky(32'd1 << ST_COMMIT_REFUSED, "COMMIT_REFUSED kept by other W1C bits");
      write_reg(REG_STATUS_CLR, 32'd1 << ST_COMMIT_REFUSED);
      expect_sticky(32'd0, "COMMIT_REFUSED after W1C");
      note("commands and W1C checked");

      // a case window, then its profile store over AXI
      run_case("last_symbol");

      // combined COMMIT and START in one write, refused START in a window
      command(CMD_COMMIT | CMD_START, RESP_OKAY, "COMMIT and START in one write");
      command(CMD_START, RESP_SLVERR, "START during a window");
      command(CMD_COMMIT, RESP_SLVERR, "COMMIT during a window");
      drive_re(1'b1, 1'b1, 12'd0, 32'd0);
      drive_re(1'b0, 1'b0, 12'd0, 32'd0);
      command(CMD_END, RESP_OKAY, "END of a window of one empty symbol");
      wait_window_done(200000, "window of one empty symbol");
      clear_sticky();

      // read the other region, then the first again
      write_reg(REG_PS_REGION, 32'd1);
      u_axi.read(REG_PS_WINDOW, data, response);
      check(response === RESP_OKAY, "read of region 1 not OKAY");
      ps_region_now = 1'b1;
      ps_region_known = 1'b1;

      // SLVERR while the core is in reset
      random_phase();
      rst_core_n = 1'b0;
      wait_status(ST_CORE_READY, 1'b0, 40, "core in reset");
      u_axi.read(REG_PS_WINDOW, data, response);
      check(response === RESP_SLVERR, $sformatf("PS_WINDOW read in core reset answered %b", response));
      command(32'd0, RESP_SLVERR, "CMD in core reset");
      expect_reg(REG_ID, ID_VALUE, '1, "ID in core reset");
      check_rw(REG_WINDOW_CFG, MASK_WINDOW_CFG, "WINDOW_CFG in core reset");
      wait_lo_cycles(4);
      random_phase();
      rst_core_n = 1'b1;
      wait_core_ready(200);

      // SLVERR while clk_hi and clk_lo are stopped, answered in bounded time
      file = $fopen(case_path("last_symbol", "ps.hex"), "r");
      if (file == 0)
        fatal("cannot open last_symbol/ps.hex");
      void'(next_line(file, line));
      void'($sscanf(line, "%h %h", address, expected_word));
      $fclose(file);
      hi_running = 1'b0;
      lo_running = 1'b0;
      u_axi.read(REG_PS_WINDOW | {1'b0, address[6:0], 4'h0}, data, response);
      check(response === RESP_SLVERR, $sformatf("PS_WINDOW read as the core clocks stop answered %b", response));
      check(u_axi.response_cycles <= 40,
            $sformatf("PS_WINDOW read as the core clocks stop answered after %0d cycles", u_axi.response_cycles));
      note($sformatf("read as the core clocks stop answered %b after %0d cycles", response, u_axi.response_cycles));
      wait_status(ST_CORE_READY, 1'b0, 40, "core clocks stopped");
      u_axi.read(REG_PS_WINDOW | {1'b0, address[6:0], 4'h4}, data, response);
      check(response === RESP_SLVERR && u_axi.response_cycles <= 40,
            $sformatf("PS_WINDOW read with the core clocks stopped answered %b after %0d cycles", response,
                      u_axi.response_cycles));
      command(32'd0, RESP_SLVERR, "CMD with the core clocks stopped");
      wait_bus_cycles(100);
      restart_core_clocks(1'b1);
      read_store_word(address, word, ok);
      check(word === expected_word, $sformatf("word %02h after the clocks restarted is %032h, expected %032h",
                                              address, word, expected_word));
      note("profile-store reads with the core unavailable checked");
    endtask

    // ------------------------------------------------------------------
    // limits

    task automatic refuse_case(string name);
      load_case(name);
      write_setup(name);
      command(CMD_COMMIT, RESP_SLVERR, {"COMMIT of ", name});
      wait_status(ST_COMMIT_REFUSED, 1'b1, 40, {"COMMIT_REFUSED by ", name});
      write_reg(REG_STATUS_CLR, 32'd1 << ST_COMMIT_REFUSED);
    endtask

    task automatic run_limits();
      int first;
      int clean;
      int weak_report;
      logic [63:0] expected[$];
      logic [31:0] data;
      logic [31:0] count_before;

      power_up(1'b1);
      hi_running = 1'b0;

      // report queue full: eight reports wait, and all eight of the second
      // window are dropped
      ready_mode = 2;
      first = reports.size();
      start_case("eight");
      finish_case("eight");
      compare_store("eight", 1'b0, -1, "eight");
      start_case("eight");
      finish_case("eight");
      wait_status(ST_REPORT_DROP, 1'b1, 40, "REPORT_DROP");
      expect_reg(REG_REPORT_DROPS, 32'd8, 32'hFFFF, "REPORT_DROPS after a window of drops");
      check(reports.size() == first, "a report was taken while rpt_ready was low");
      ready_mode = 1;
      read_expected_reports("eight", expected);
      compare_reports(first, expected, "eight after the queue was held");
      clear_sticky();
      clear_trps();
      window_slot0 = 2;
      window_l0 = 0;
      single_trp(1, 0, 0, 1, 20, 50.0);
      program_window();
      command(CMD_COMMIT, RESP_OKAY, "commit");

      // refused commits keep the working set
      refuse_case("refuse_fifth");
      refuse_case("refuse_band");
      refuse_case("refuse_nprb");
      refuse_case("refuse_offset");
      first = reports.size();
      short_window(1, 0, 10, "window after refused commits");
      check_single_paths(first, 1, "window after refused commits");
      clean = first;

      // COMMIT and START during a window, END outside one
      clear_sticky();
      program_window();
      first = reports.size();
      command(CMD_START, RESP_OKAY, "start");
      command(CMD_COMMIT, RESP_SLVERR, "COMMIT during a window");
      command(CMD_START, RESP_SLVERR, "START during a window");
      wait_status(ST_COMMIT_REFUSED, 1'b1, 40, "COMMIT_REFUSED during a window");
      send_symbols(1, 0);
      command(CMD_END, RESP_OKAY, "end");
      wait_window_done(8 * 8192, "window with a refused commit");
      check_single_paths(first, 1, "window with a refused commit");
      command(CMD_END, RESP_SLVERR, "END outside a window");
      clear_sticky();

      // RE index out of order: the repeated and the lower index are dropped.
      // RE_ORDER is cleared between the two pairs and must be set again.
      first = reports.size();
      command(CMD_START, RESP_OKAY, "start");
      build_symbol(0, 1'b1);
      begin
        bit sos;
        int sent;
        sos = 1'b1;
        sent = 0;
        for (int k = 0; k < 2048; k++) begin
          if (!symbol_used[k])
            continue;
          drive_re(1'b1, sos, 12'(k), 32'(symbol_value[k]));
          sos = 1'b0;
          sent++;
          if (sent == 100 || sent == 400) begin
            drive_re(1'b1, 1'b0, 12'(k), 32'h7FFF_7FFF);
            drive_re(1'b1, 1'b0, 12'(k - 40), 32'h8001_8001);
          end
          // Clear only once every status word of the pair has arrived.
          if (sent == 100) begin
            logic [31:0] status;
            drive_re(1'b0, 1'b0, 12'(k), '0);
            wait_status(ST_RE_ORDER, 1'b1, 40, "RE_ORDER after the first pair");
            wait_bus_cycles(24);
            write_reg(REG_STATUS_CLR, 32'd1 << ST_RE_ORDER);
            wait_bus_cycles(24);
            read_status(status);
            check(status[ST_RE_ORDER] === 1'b0, "RE_ORDER still set after its W1C");
          end
        end
        drive_re(1'b0, 1'b0, '0, '0);
      end
      command(CMD_END, RESP_OKAY, "end");
      wait_window_done(8 * 8192, "window with REs out of order");
      wait_status(ST_RE_ORDER, 1'b1, 40, "RE_ORDER");
      wait_reports(first + 1, 2000, "window with REs out of order");
      wait_core_cycles(200);
      check(reports.size() == first + 1 && reports[first] === reports[clean],
            $sformatf("report with dropped REs %016h differs from the clean one %016h", reports[first], reports[clean]));
      clear_sticky();

      // clk_sel change in a window aborts it
      read_reg(REG_WINDOW_COUNT, count_before);
      first = reports.size();
      command(CMD_START, RESP_OKAY, "start");
      send_symbols(1, 0);
      start_clocks(1'b1, 1'b0, 1'b0, 1'b0);
      wait_lo_cycles(2);
      random_phase();
      clk_sel = 1'b0;
      wait_lo_cycles(6);
      rate_half = 1'b0;
      wait_status(ST_CLK_ABORT, 1'b1, 80, "CLK_ABORT");
      wait_status(ST_WINDOW_ACTIVE, 1'b0, 80, "window aborted");
      wait_core_cycles(20000);
      check(reports.size() == first, "a report came from an aborted window");
      expect_reg(REG_WINDOW_COUNT, count_before, 32'hFFFF, "WINDOW_COUNT after an abort");
      expect_reg(REG_STATUS, 32'd0, 32'd1 << ST_WINDOW_DONE, "WINDOW_DONE after an abort");
      clear_sticky();

      // overrun at full rate: symbol 2 comes while TRP 0 of symbol 0 is past
      // its load step, so TRP 0 completes and TRPs 1 to 3 are skipped
      clear_trps();
      window_slot0 = 4;
      window_l0 = 1;
      for (int t = 0; t < 4; t++)
        single_trp(t, 0, 1, t, 10 * t, real'(30 + 10 * t));
      program_window();
      command(CMD_COMMIT, RESP_OKAY, "commit four TRPs");
      first = reports.size();
      command(CMD_START, RESP_OKAY, "start");
      build_symbol(0, 1'b0);
      begin
        int used;
        send_symbol(1'b0, used);
        idle_re(10);
        drive_re(1'b1, 1'b1, 12'd0, 32'd0);
        drive_re(1'b0, 1'b0, 12'd0, 32'd0);
        idle_re(4500);
        drive_re(1'b1, 1'b1, 12'd0, 32'd0);
        drive_re(1'b0, 1'b0, 12'd0, 32'd0);
      end
      wait_status(ST_OVERRUN, 1'b1, 40, "OVERRUN");
      wait_core_cycles(4 * 8192);
      command(CMD_END, RESP_OKAY, "end");
      wait_window_done(8 * 8192, "window with an overrun");
      check_single_paths(first, 1, "window with an overrun");
      check(reports.size() > first && reports[first][63:61] == 0, "the TRP past its load step did not report");

      // A weak TRP reports the same after a strong TRP of its symbol as after
      // a silent one. The strong path is at sample 1023, which lands in the
      // last word that the transform writes before the weak TRP starts.
      clear_trps();
      window_slot0 = 6;
      window_l0 = 3;
      single_trp(2, 3, 0, 0, 900, 1023.0);
      trps[2].amplitude = 20000;
      single_trp(5, 3, 0, 1, 70, 90.0);
      trps[5].amplitude = 200;
      program_window();
      command(CMD_COMMIT, RESP_OKAY, "commit a strong and a weak TRP");
      first = reports.size();
      short_window(1, 0, 10, "weak TRP after a strong one");
      wait_reports(first + 2, 2000, "weak TRP after a strong one");
      weak_report = report_of(first, 5);
      trps[2].amplitude = 0;
      first = reports.size();
      short_window(1, 0, 10, "weak TRP after a silent one");
      check_single_paths(first + 1, 1, "weak TRP after a silent one");
      check(weak_report >= 0 && reports[weak_report] === reports[first + 1],
            $sformatf("weak TRP reports %016h after a strong TRP and %016h after a silent one",
                      weak_report >= 0 ? reports[weak_report] : 64'd0, reports[first + 1]));
    endtask

    // ------------------------------------------------------------------
    // test clock

    task automatic run_test_clock();
      int first;
      logic [31:0] data;
      logic [127:0] word;
      bit ok;

      // Everything runs on scan_clk. clk_hi and clk_lo run only while the
      // core reset flushes the clock switch.
      #1;
      rst_core_n = 1'b0;
      aresetn = 1'b0;
      rst_sleep_n = 1'b0;
      test_mode = 1'b1;
      clk_sel = 1'b0;
      rate_half = 1'b0;
      scan_delay = 1.3;
      scan_running = 1'b1;
      start_clocks(1'b1, 1'b1, 1'b0, 1'b0);
      wait_lo_cycles(12);
      @(negedge scan_clk);
      aresetn = 1'b1;
      rst_sleep_n = 1'b1;
      rst_core_n = 1'b1;
      hi_running = 1'b0;
      lo_running = 1'b0;
      wait_core_ready(200);
      outputs_known = 1'b1;
      expect_reg(REG_ID, ID_VALUE, '1, "ID on scan_clk");
      check_rw(REG_WINDOW_CFG, MASK_WINDOW_CFG, "WINDOW_CFG on scan_clk");

      // TRP 7 on the upper half of the grid, in two counted symbols that
      // start an odd number of cycles apart, so that their boundaries fall on
      // opposite phases of any two-cycle pattern in the scheduler
      clear_trps();
      window_slot0 = 9;
      window_l0 = 9;
      window_symbols = 2;
      single_trp(7, 9, 0, 1, 300, 333.0);
      trps[7].k_start = 2056;
      program_window();
      command(CMD_COMMIT, RESP_OKAY, "commit");
      first = reports.size();
      ready_mode = 1;
      command(CMD_START, RESP_OKAY, "start");
      send_symbols(3, 9001);
      wait_window_done(4 * 8192, "window on scan_clk");
      check_single_paths(first, 1, "window on scan_clk", 0, 2);
      expect_reg(REG_WINDOW_COUNT, 32'd1, 32'hFFFF, "WINDOW_COUNT");
      read_store_word({1'b0, 3'd7, 4'd0}, word, ok);
      check(word[124] === 1'b1 && word[119:117] == 3'd7 && word[123:120] == 4'd0 && word[127:125] == 3'd0,
            $sformatf("profile-store word of TRP 7 group 0 is %032h", word));
      read_store_word({1'b0, 3'd5, 4'd3}, word, ok);
      check(word[124] === 1'b0 && word[116:0] == '0 && word[119:117] == 3'd5,
            $sformatf("profile-store word of silent TRP 5 group 3 is %032h", word));
    endtask

    // ------------------------------------------------------------------
    // empty windows

    // windows completed since the core reset, which set the store region and tag
    int windows_run = 0;

    task automatic run_case_at(string name);
      int first;
      first = reports.size();
      start_case(name);
      finish_case(name);
      check_case(name, first, 1'(windows_run % 2), windows_run % 8);
      windows_run++;
    endtask

    // EMPTY_WINDOW once the status lag has passed after WINDOW_DONE was seen
    task automatic expect_empty_window(bit expected, string what);
      logic [31:0] status;
      wait_bus_cycles(16);
      read_status(status);
      if (status[ST_EMPTY_WINDOW] !== expected)
        fail($sformatf("%s: EMPTY_WINDOW is %b after the status lag, expected %b (STATUS %08h)", what,
                       status[ST_EMPTY_WINDOW], expected, status));
      else
        note($sformatf("%s: EMPTY_WINDOW %b", what, expected));
    endtask

    task automatic expect_case_empty(string what);
      if (case_value("empty_window") == "")
        fatal($sformatf("%s: the case gives no empty_window", what));
      expect_empty_window(case_number("empty_window") != 0, what);
    endtask

    // Start the empty case, stream it and return once its count has ended it.
    task automatic start_empty_case(output longint start_cycle, output longint end_cycle);
      start_case("empty");
      start_cycle = core_cycle;
      stream_case("empty");
      end_cycle = start_cycle + case_number("window_end_cycle") + 4;
      wait (core_cycle >= end_cycle);
    endtask

    // Write a W1C and stop aclk after the edge that accepts it, so that the
    // clear acts at the first edge after the restart, once the core has run
    // for the given cycles.
    task automatic clear_with_bus_stopped(logic [31:0] bits, longint core_cycles, string what);
      longint accepted;
      logic [1:0] response;
      accepted = u_axi.write_edge;
      fork
        u_axi.write(REG_STATUS_CLR, bits, 4'hF, response);
        begin
          wait (u_axi.write_edge != accepted);
          @(posedge aclk);
          #(aclk_period / 4.0);
          aclk_running = 1'b0;
          note($sformatf("%s: aclk stopped after the edge that takes the W1C", what));
          wait_core_cycles(core_cycles);
          aclk_delay = random_fraction() * aclk_period;
          aclk_running = 1'b1;
          note($sformatf("%s: aclk restarted after %0d core cycles", what, core_cycles));
        end
      join
      check(response === RESP_OKAY, $sformatf("%s: W1C answered %b", what, response));
    endtask

    task automatic run_empty_window();
      int first;
      logic [31:0] count_before;

      power_up(1'b1);
      hi_running = 1'b0;
      ready_mode = 1;
      windows_run = 0;
      expect_reg(REG_STATUS, 32'd0, 32'd1 << ST_EMPTY_WINDOW, "EMPTY_WINDOW after power-up");

      // the empty case: no report, invalid store words, EMPTY_WINDOW set
      run_case_at("empty");
      expect_case_empty("empty");
      expect_reg(REG_WINDOW_COUNT, 32'd1, 32'hFFFF, "WINDOW_COUNT after the empty window");

      // W1C of the other bits or without byte 1 keeps it, its own W1C clears it
      write_reg(REG_STATUS_CLR, STICKY_MASK & ~(32'd1 << ST_EMPTY_WINDOW));
      write_reg(REG_STATUS_CLR, 32'd1 << ST_EMPTY_WINDOW, 4'b1101);
      expect_empty_window(1'b1, "after W1C of the other bits");
      write_reg(REG_STATUS_CLR, 32'd1 << ST_EMPTY_WINDOW);
      expect_empty_window(1'b0, "after its W1C");

      // a window ended before its first symbol has no profile either
      first = reports.size();
      command(CMD_START, RESP_OKAY, "start");
      command(CMD_END, RESP_OKAY, "end before the first symbol");
      wait_window_done(8 * 8192, "window without a symbol");
      windows_run++;
      expect_empty_window(1'b1, "window without a symbol");
      check(reports.size() == first, "a report came from a window without a symbol");
      clear_sticky();

      // an aborted window completes no end-of-window steps
      read_reg(REG_WINDOW_COUNT, count_before);
      command(CMD_START, RESP_OKAY, "start");
      start_clocks(1'b1, 1'b0, 1'b0, 1'b0);
      wait_lo_cycles(2);
      random_phase();
      clk_sel = 1'b0;
      wait_lo_cycles(6);
      rate_half = 1'b0;
      wait_status(ST_CLK_ABORT, 1'b1, 80, "CLK_ABORT");
      wait_status(ST_WINDOW_ACTIVE, 1'b0, 80, "window aborted");
      wait_core_cycles(20000);
      check(reports.size() == first, "a report came from an aborted window");
      expect_reg(REG_WINDOW_COUNT, count_before, 32'hFFFF, "WINDOW_COUNT after an abort");
      expect_reg(REG_STATUS, 32'd0, (32'd1 << ST_WINDOW_DONE) | (32'd1 << ST_EMPTY_WINDOW),
                 "WINDOW_DONE and EMPTY_WINDOW after an abort");
    endtask

    task automatic run_reported();
      int first;

      power_up(1'b1);
      hi_running = 1'b0;
      ready_mode = 1;
      windows_run = 0;

      // windows that report leave EMPTY_WINDOW at 0
      run_case_at("eight");
      expect_case_empty("eight");
      run_case_at("half");
      expect_case_empty("half");

      // one window for each TRP alone, so that every TRP's profile counts
      for (int t = 0; t < 8; t++) begin
        string what;
        what = $sformatf("TRP %0d alone", t);
        clear_trps();
        window_slot0 = 3;
        window_l0 = 5;
        single_trp(t, 5, 0, 1, 40, 140.0);
        program_window();
        command(CMD_COMMIT, RESP_OKAY, {what, " commit"});
        first = reports.size();
        short_window(1, 0, 10, what);
        windows_run++;
        check_single_paths(first, 1, what);
        check(reports.size() > first && reports[first][63:61] == 3'(t), $sformatf("%s: no report of TRP %0d", what, t));
        expect_empty_window(1'b0, what);
      end

      // and leave it set after an empty window until its W1C
      run_case_at("empty");
      expect_case_empty("empty");
      run_case_at("eight");
      expect_empty_window(1'b1, "eight after the empty window");
      write_reg(REG_STATUS_CLR, 32'd1 << ST_EMPTY_WINDOW);
      expect_empty_window(1'b0, "after its W1C");
      clear_trps();
      window_slot0 = 3;
      window_l0 = 5;
      single_trp(0, 5, 0, 1, 40, 140.0);
      program_window();
      command(CMD_COMMIT, RESP_OKAY, "commit");
      first = reports.size();
      short_window(1, 0, 10, "bench-made window after the W1C");
      windows_run++;
      check_single_paths(first, 1, "bench-made window after the W1C");
      expect_empty_window(1'b0, "bench-made window after the W1C");
    endtask

    task automatic run_empty_clear();
      longint start_cycle;
      longint end_cycle;
      longint done_cycles;
      logic [31:0] status;

      power_up(1'b1);
      hi_running = 1'b0;
      ready_mode = 1;
      windows_run = 0;

      // window 1 sets EMPTY_WINDOW and gives the time from its end to WINDOW_DONE at aclk
      start_empty_case(start_cycle, end_cycle);
      forever begin
        read_status(status);
        if (status[ST_WINDOW_DONE] === 1'b1)
          break;
        if (core_cycle > start_cycle + case_number("done_by_cycle") + 20000) begin
          fail($sformatf("window 1: no WINDOW_DONE by cycle %0d of the case", case_number("done_by_cycle")));
          break;
        end
      end
      done_cycles = core_cycle - end_cycle;
      windows_run++;
      note($sformatf("window 1: WINDOW_DONE seen %0d core cycles after the end", done_cycles));
      expect_case_empty("window 1");
      write_reg(REG_STATUS_CLR, 32'd1 << ST_WINDOW_DONE);

      // Window 2: a W1C accepted after the window's end acts only once the
      // core has finished the end-of-window steps, while the set is still on
      // its way to aclk. It clears window 1's bit, and window 2 sets it again.
      start_empty_case(start_cycle, end_cycle);
      clear_with_bus_stopped(32'd1 << ST_EMPTY_WINDOW, 2 * done_cycles + 1000, "window 2");
      windows_run++;
      wait_bus_cycles(24);
      read_status(status);
      check(status[ST_WINDOW_DONE] === 1'b1, $sformatf("window 2: no WINDOW_DONE (STATUS %08h)", status));
      check(status[ST_EMPTY_WINDOW] === 1'b1,
            $sformatf("window 2: EMPTY_WINDOW lost to a W1C within the status lag (STATUS %08h)", status));

      // a W1C after the lag clears it and leaves WINDOW_DONE
      write_reg(REG_STATUS_CLR, 32'd1 << ST_EMPTY_WINDOW);
      wait_bus_cycles(24);
      read_status(status);
      check(status[ST_EMPTY_WINDOW] === 1'b0 && status[ST_WINDOW_DONE] === 1'b1,
            $sformatf("window 2: STATUS %08h after the W1C of EMPTY_WINDOW", status));
      write_reg(REG_STATUS_CLR, 32'd1 << ST_WINDOW_DONE);

      // a core reset keeps it, aresetn clears it
      run_case_at("empty");
      expect_case_empty("window 3");
      core_reset_pulse("core reset");
      wait_core_ready(200);
      wait_bus_cycles(24);
      read_status(status);
      check(status[ST_EMPTY_WINDOW] === 1'b1, $sformatf("EMPTY_WINDOW cleared by a core reset (STATUS %08h)", status));
      @(negedge bus_clock);
      #(random_fraction() * aclk_period);
      aresetn = 1'b0;
      wait_bus_cycles(random_range(3, 10));
      @(negedge bus_clock);
      #(0.05 + random_fraction() * (aclk_period / 2.0 - 0.1));
      aresetn = 1'b1;
      wait_core_ready(200);
      wait_bus_cycles(24);
      read_status(status);
      check((status & STICKY_MASK) == 0, $sformatf("sticky bits %08h after aresetn", status & STICKY_MASK));
    endtask

    // ------------------------------------------------------------------
    // run selection

    task automatic watchdog();
      real limit;
      case (test_name)
        "drift":      limit = 6.0e6;
        "rst_sleep":  limit = 4.0e6;
        "test_clock": limit = 2.0e6;
        default:      limit = 3.0e6;
      endcase
      #(limit);
      fatal($sformatf("watchdog: the run did not finish within %.1f ms", limit / 1.0e6));
    endtask

    task automatic run_test();
      case (test_name)
        "workload":   run_workload();
        "half":       run_half();
        "clkswitch":  run_clkswitch();
        "rst_core":   run_rst_core();
        "rst_axi":    run_rst_axi();
        "rst_sleep":  run_rst_sleep();
        "drift":      run_drift();
        "axi":        run_axi();
        "limits":     run_limits();
        "test_clock": run_test_clock();
        "empty_window": begin
          run_empty_window();
          run_empty_clear();
        end
        "reported":     run_reported();
        default:      fatal($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  bench_procedures procedures;

  // ------------------------------------------------------------------
  // main

  initial begin
    int seed;
    real period_ns;

    if ($value$plusargs("test=%s", test_name))
      ;
    // the folder of the case files, for a run from another folder
    if ($value$plusargs("cases=%s", cases_dir))
      ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0111);
    if (random_state == 0)
      random_state = 1;
    if ($value$plusargs("period_ns=%f", period_ns))
      hi_period = period_ns;
    note($sformatf("seed %0d, clk_hi %.6f ns", seed, hi_period));
    procedures = new;
    procedures.clear_trps();
    procedures.ps_region_now = 1'b0;

    test_ready = 1'b1;
    procedures.run_test();
    if (unit_check_failures != 0)
      fail($sformatf("%0d failures of the checks bound into the units", unit_check_failures));
    if (errors == 0) begin
      note("done");
      $display("BENCH PASS");
    end else begin
      note($sformatf("%0d errors", errors));
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    wait (test_ready);
    procedures.watchdog();
  end

endmodule
