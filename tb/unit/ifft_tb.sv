// IFFT unit testbench
`timescale 1ns / 1ps

module ifft_tb #(
  parameter int READ_TO_WRITE_LIMIT = 12
);

  localparam int MAX_CASES = 32;
  localparam int CASE_WORDS = 8;
  localparam int POINTS = 4096;
  localparam int TAPS = 256;

  // clock and reset
  logic clk = 1'b0;
  logic rst;

  always #5 clk = ~clk;

  // unit under test
  logic         scan_en;
  logic         n_half;
  logic         start;
  logic         abort;
  logic [2:0]   trp;
  logic [11:0]  w0;
  logic         idle;
  logic         ld_valid;
  logic         ld_last;
  logic [9:0]   ld_addr;
  logic [127:0] ld_data;
  logic         tap_valid;
  logic         tap_last;
  logic [7:0]   tap_tau;
  logic [15:0]  tap_re;
  logic [15:0]  tap_im;
  logic [4:0]   tap_exp;
  logic [2:0]   tap_trp;

  ifft #(
    .LANES               (4),
    .READ_TO_WRITE_LIMIT (READ_TO_WRITE_LIMIT)
  ) dut (.*);

  // vectors
  logic [31:0] case_table [MAX_CASES * CASE_WORDS];
  logic [31:0] input_table [MAX_CASES * POINTS];
  logic [31:0] tap_table [MAX_CASES * TAPS];
  int          case_count;
  string       vector_dir;

  // results
  int errors;
  int passed;
  int failed;
  int worst_full;
  int worst_half;
  int worst_latency;

  // xorshift for load gaps
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // report a mismatch, the first few in full
  task automatic fail(input int number, input string message);
    errors++;
    if (errors <= 20) begin
      $display("ifft_tb: case %0d: %s", number, message);
    end
  endtask

  // run one profile and check its window
  task automatic run_case(input int number);
    int          half;
    int          size;
    int          half_words;
    int          exponent;
    int          gap_mode;
    int          abort_at;
    int          check;
    logic [31:0] gap_state;
    int          cycle;
    int          next_word;
    int          taps_seen;
    int          case_errors;
    bit          aborted;
    bit          finished;
    int          load_cycles;
    int          pass_cycles [6];
    int          unload_cycles;
    int          first_read [6];
    int          first_write [6];
    int          start_cycle;
    int          pass_now;
    logic [31:0] expected;

    half = case_table[number * CASE_WORDS];
    size = half ? 2048 : 4096;
    half_words = size / 4;
    exponent = case_table[number * CASE_WORDS + 3];
    gap_mode = case_table[number * CASE_WORDS + 4];
    abort_at = case_table[number * CASE_WORDS + 5];
    check = case_table[number * CASE_WORDS + 6];
    gap_state = case_table[number * CASE_WORDS + 7] | 32'h1;
    case_errors = errors;

    // start
    while (!idle) begin
      @(negedge clk);
    end
    n_half = half[0];
    w0 = case_table[number * CASE_WORDS + 1][11:0];
    trp = case_table[number * CASE_WORDS + 2][2:0];
    start = 1'b1;
    cycle = 0;
    next_word = 0;
    if (gap_mode == 3) begin
      ld_valid = 1'b1;
      ld_addr = 10'd0;
      for (int lane = 0; lane < 4; lane++) begin
        ld_data[32 * lane +: 32] = input_table[number * POINTS + lane];
      end
      next_word = 1;
    end
    taps_seen = 0;
    aborted = 1'b0;
    finished = 1'b0;
    load_cycles = 0;
    unload_cycles = 0;
    for (int pass = 0; pass < 6; pass++) begin
      pass_cycles[pass] = 0;
      first_read[pass] = -1;
      first_write[pass] = -1;
    end
    start_cycle = 0;

    while (!finished) begin
      @(negedge clk);
      cycle++;
      start = 1'b0;
      abort = 1'b0;
      ld_valid = 1'b0;
      ld_last = 1'b0;

      // phase lengths
      case (dut.state)
        2'd1: load_cycles++;
        2'd2: begin
          pass_now = int'(dut.pass);
          pass_cycles[pass_now]++;
          if (first_read[pass_now] < 0 && dut.count != 11'd0 && |(dut.bank_ce & ~dut.bank_we)) begin
            first_read[pass_now] = cycle;
          end
          if (first_read[pass_now] >= 0 && first_write[pass_now] < 0 && |(dut.bank_ce & dut.bank_we)) begin
            first_write[pass_now] = cycle;
          end
        end
        2'd3: unload_cycles++;
        default: begin
        end
      endcase

      // taps
      if (tap_valid && !aborted) begin
        if (taps_seen >= TAPS) begin
          fail(number, "tap after the last one");
        end else if (check != 0) begin
          expected = tap_table[number * TAPS + taps_seen];
          if (tap_tau != taps_seen[7:0]) begin
            fail(number, $sformatf("tap %0d has tau %0d", taps_seen, tap_tau));
          end
          if ({tap_im, tap_re} !== expected) begin
            fail(number, $sformatf("tap %0d is (%0d, %0d), expected (%0d, %0d)", taps_seen,
                                   $signed(tap_re), $signed(tap_im),
                                   $signed(expected[15:0]), $signed(expected[31:16])));
          end
          if (tap_exp != exponent[4:0]) begin
            fail(number, $sformatf("tap %0d has exponent %0d, expected %0d", taps_seen, tap_exp, exponent));
          end
          if (tap_trp != trp) begin
            fail(number, $sformatf("tap %0d has TRP %0d", taps_seen, tap_trp));
          end
          if (tap_last != (taps_seen == TAPS - 1)) begin
            fail(number, $sformatf("tap_last is %0b at tap %0d", tap_last, taps_seen));
          end
        end
        taps_seen++;
      end
      if (taps_seen > 0 && taps_seen < TAPS && !tap_valid && !aborted && check != 0) begin
        fail(number, $sformatf("gap in the tap stream after tap %0d", taps_seen - 1));
      end

      // end of the profile
      if (aborted && idle) begin
        finished = 1'b1;
      end else if (!aborted && idle && taps_seen == TAPS) begin
        finished = 1'b1;
      end else if (cycle > 20000) begin
        fail(number, "profile did not finish");
        finished = 1'b1;
      end

      // abort, or the next half-word of the load
      if (abort_at != 0 && cycle == abort_at) begin
        abort = 1'b1;
        aborted = 1'b1;
        @(negedge clk);
        cycle++;
        abort = 1'b0;
        if (!idle) begin
          fail(number, "not idle after abort");
        end
        finished = 1'b1;
      end else if (!aborted && next_word < half_words) begin
        gap_state = next_random(gap_state);
        if (gap_mode == 0 || gap_mode == 3 || (gap_mode == 1 && gap_state[2:0] != 3'd0) || (gap_mode == 2 && cycle[0])) begin
          ld_valid = 1'b1;
          ld_addr = next_word[9:0];
          ld_last = next_word == half_words - 1;
          for (int lane = 0; lane < 4; lane++) begin
            ld_data[32 * lane +: 32] = input_table[number * POINTS + 4 * next_word + lane];
          end
          next_word++;
        end
      end
    end

    // figures
    if (!aborted) begin
      if (taps_seen != TAPS) begin
        fail(number, $sformatf("%0d taps instead of %0d", taps_seen, TAPS));
      end
      $display("ifft_tb: case %0d %s: load %0d, passes %0d %0d %0d %0d %0d %0d, unload %0d, total %0d cycles",
               number, half ? "half" : "full", load_cycles, pass_cycles[0], pass_cycles[1], pass_cycles[2],
               pass_cycles[3], pass_cycles[4], pass_cycles[5], unload_cycles, cycle);
      $display("ifft_tb: case %0d read to write: %0d %0d %0d %0d %0d %0d cycles", number,
               first_write[0] - first_read[0], first_write[1] - first_read[1], first_write[2] - first_read[2],
               first_write[3] - first_read[3], first_write[4] - first_read[4], first_write[5] - first_read[5]);
      for (int pass = 0; pass < 6; pass++) begin
        if (pass_cycles[pass] > size / 4 + 12) begin
          fail(number, $sformatf("pass %0d took %0d cycles", pass, pass_cycles[pass]));
        end
        if (first_write[pass] - first_read[pass] > 12 || first_read[pass] < 0 || first_write[pass] < 0) begin
          fail(number, $sformatf("pass %0d read to write %0d", pass, first_write[pass] - first_read[pass]));
        end
        if (first_write[pass] - first_read[pass] > worst_latency) begin
          worst_latency = first_write[pass] - first_read[pass];
        end
      end
      if (unload_cycles >= 300) begin
        fail(number, $sformatf("unload took %0d cycles", unload_cycles));
      end
      if (gap_mode == 0 || gap_mode == 3) begin
        if (half && cycle > worst_half) begin
          worst_half = cycle;
        end
        if (!half && cycle > worst_full) begin
          worst_full = cycle;
        end
      end
    end else begin
      $display("ifft_tb: case %0d aborted at cycle %0d", number, abort_at);
    end
    if (errors == case_errors) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  initial begin
    errors = 0;
    passed = 0;
    failed = 0;
    worst_full = 0;
    worst_half = 0;
    worst_latency = 0;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = ".";
    end
    for (int index = 0; index < MAX_CASES * CASE_WORDS; index++) begin
      case_table[index] = 32'hffff_ffff;
    end
    $readmemh({vector_dir, "/ifft_cases.hex"}, case_table);
    $readmemh({vector_dir, "/ifft_input.hex"}, input_table);
    $readmemh({vector_dir, "/ifft_taps.hex"}, tap_table);
    case_count = 0;
    while (case_count < MAX_CASES && case_table[case_count * CASE_WORDS] != 32'hffff_ffff) begin
      case_count++;
    end
    if (case_count == 0) begin
      $fatal(1, "ifft_tb: no cases in %s", vector_dir);
    end
    $display("ifft_tb: %0d cases from %s", case_count, vector_dir);

    // reset
    rst = 1'b1;
    scan_en = 1'b0;
    n_half = 1'b0;
    start = 1'b0;
    abort = 1'b0;
    trp = 3'd0;
    w0 = 12'd0;
    ld_valid = 1'b0;
    ld_last = 1'b0;
    ld_addr = 10'd0;
    ld_data = 128'd0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    for (int number = 0; number < case_count; number++) begin
      run_case(number);
    end

    $display("ifft_tb: start to last tap with an unbroken load: %0d cycles at full rate, %0d at half rate",
             worst_full, worst_half);
    $display("ifft_tb: longest read to write %0d cycles", worst_latency);
    $display("ifft_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ifft_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
