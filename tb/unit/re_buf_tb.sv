// RE buffer unit testbench
module re_buf_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rst_core_n = 1'b1;
  logic         capture_en = 1'b0;
  logic         re_valid = 1'b0;
  logic [31:0]  re_data = '0;
  logic [11:0]  re_index = '0;
  logic         re_sos = 1'b0;
  logic         sos_seen;
  logic         order_error;
  logic         close_half = 1'b0;
  logic         rd_en = 1'b0;
  logic [8:0]   rd_addr = '0;
  logic         rd_valid;
  logic [255:0] rd_data;

  always #1 clk = ~clk;

  re_buf u_dut (
    .clk         (clk),
    .rst         (rst),
    .rst_core_n  (rst_core_n),
    .scan_en     (1'b0),
    .n_half      (1'b0),
    .capture_en  (capture_en),
    .re_valid    (re_valid),
    .re_data     (re_data),
    .re_index    (re_index),
    .re_sos      (re_sos),
    .sos_seen    (sos_seen),
    .order_error (order_error),
    .close_half  (close_half),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

  // reference halves: the write half takes every accepted RE
  logic [31:0] model_re [2][4096];
  logic        model_half = 1'b0;
  logic        model_open = 1'b0;
  int          model_last = 0;
  int          expect_sos = 0;
  int          expect_order = 0;
  int          seen_sos = 0;
  int          seen_order = 0;
  int          errors = 0;
  int          words_checked = 0;
  int          nonzero_words = 0;

  function automatic void model_clear(logic half);
    for (int k = 0; k < 4096; k++) begin
      model_re[half][k] = '0;
    end
  endfunction

  function automatic void model_swap();
    model_half = ~model_half;
    model_clear(model_half);
  endfunction

  always @(posedge clk) begin
    if (sos_seen) begin
      seen_sos <= seen_sos + 1;
    end
    if (order_error) begin
      seen_order <= seen_order + 1;
    end
  end

  // RE port, driven on the falling edge
  task automatic send_re(int index, logic sos, logic gated);
    logic [31:0] value;
    value    = $urandom();
    re_valid = 1'b1;
    re_index = 12'(index);
    re_sos   = sos;
    re_data  = value;
    if (!gated) begin
      if (sos) begin
        model_swap();
        model_open = 1'b1;
        model_last = index;
        model_re[model_half][index] = value;
        expect_sos++;
      end else if (model_open && index > model_last) begin
        model_last = index;
        model_re[model_half][index] = value;
      end else if (model_open) begin
        expect_order++;
      end
    end
    @(negedge clk);
    re_valid = 1'b0;
    re_sos   = 1'b0;
    re_data  = $urandom();
    re_index = 12'($urandom());
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // rest of a symbol: rising indices with random steps, a few out of order
  task automatic send_rest(int first, int count, int max_step, int order_faults);
    int index;
    index = first;
    for (int re = 1; re < count; re++) begin
      int step;
      if (order_faults > 0 && $urandom_range(0, 19) == 0) begin
        send_re(index - $urandom_range(0, 3 < index ? 3 : index), 1'b0, 1'b0);
        order_faults--;
      end
      step = $urandom_range(1, max_step);
      if (index + step > 4095) begin
        break;
      end
      index += step;
      if ($urandom_range(0, 3) == 0) begin
        idle($urandom_range(1, 3));
      end
      send_re(index, 1'b0, 1'b0);
    end
  endtask

  // read a whole half and compare with the reference copy
  logic [31:0] snapshot [4096];
  logic        reader_busy = 1'b0;

  task automatic take_snapshot();
    for (int k = 0; k < 4096; k++) begin
      snapshot[k] = model_re[~model_half][k];
    end
  endtask

  task automatic read_half(int spacing);
    reader_busy = 1'b1;
    fork
      begin
        for (int word = 0; word < 512; word++) begin
          rd_en   = 1'b1;
          rd_addr = 9'(word);
          @(negedge clk);
          rd_en = 1'b0;
          repeat (spacing - 1) @(negedge clk);
        end
      end
      begin
        int word;
        word = 0;
        while (word < 512) begin
          @(posedge clk);
          if (rd_valid) begin
            logic [255:0] value;
            for (int slot = 0; slot < 8; slot++) begin
              value[32*slot +: 32] = snapshot[8*word + slot];
            end
            if (rd_data !== value) begin
              errors++;
              if (errors <= 10) begin
                $error("word %0d: read %h, expected %h", word, rd_data, value);
              end
            end
            if (value != '0) begin
              nonzero_words++;
            end
            words_checked++;
            word++;
          end
        end
      end
    join
    reader_busy = 1'b0;
  endtask

  // the previous symbol is checked while the next one is written
  task automatic symbol_and_check(int count, int max_step, int order_faults, int spacing);
    int first;
    wait (reader_busy == 1'b0);
    @(negedge clk);
    first = $urandom_range(0, 7);
    send_re(first, 1'b1, 1'b0);
    take_snapshot();
    reader_busy = 1'b1;
    fork
      begin
        idle(9);
        read_half(spacing);
      end
    join_none
    send_rest(first, count, max_step, order_faults);
  endtask

  task automatic close_window();
    wait (reader_busy == 1'b0);
    idle(3);
    capture_en = 1'b0;
    idle(1);
    close_half = 1'b1;
    @(negedge clk);
    close_half = 1'b0;
    model_swap();
    model_open = 1'b0;
    take_snapshot();
    idle(9);
    read_half(1);
  endtask

  // stop a run that hangs
  initial begin
    repeat (200000) @(posedge clk);
    $display("re_buf_tb: 0 passed, 1 failed");
    $fatal(1, "re_buf_tb timed out");
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model_clear(1'b0);
    model_clear(1'b1);

    idle(4);
    rst = 1'b0;
    idle(4);

    $display("re_buf_tb: both halves empty after reset");
    take_snapshot();
    read_half(1);

    $display("re_buf_tb: REs outside a window are ignored");
    send_re(5, 1'b1, 1'b1);
    send_re(6, 1'b0, 1'b1);
    idle(4);

    $display("re_buf_tb: window of dense and sparse symbols");
    capture_en = 1'b1;
    idle(2);
    send_re(3, 1'b0, 1'b0);
    send_re(9, 1'b0, 1'b0);
    symbol_and_check(4096, 1, 0, 1);
    symbol_and_check(900, 8, 4, 2);
    symbol_and_check(300, 30, 4, 1);
    symbol_and_check(1, 1, 0, 1);
    symbol_and_check(2000, 3, 6, 2);
    close_window();

    $display("re_buf_tb: second window, halves keep swapping");
    capture_en = 1'b1;
    idle(2);
    for (int symbol = 0; symbol < 6; symbol++) begin
      symbol_and_check($urandom_range(1, 800), $urandom_range(1, 12), 3, $urandom_range(1, 2));
    end
    close_window();

    $display("re_buf_tb: rst_core_n low drops REs at once");
    capture_en = 1'b1;
    idle(2);
    send_re(100, 1'b1, 1'b0);
    send_re(101, 1'b0, 1'b0);
    idle(2);
    rst_core_n = 1'b0;
    idle(1);
    send_re(102, 1'b0, 1'b1);
    send_re(110, 1'b0, 1'b1);
    idle(1);
    rst_core_n = 1'b1;
    idle(2);
    send_re(120, 1'b0, 1'b0);
    idle(4);
    close_window();

    $display("re_buf_tb: core reset empties both halves");
    capture_en = 1'b1;
    idle(2);
    send_re(7, 1'b1, 1'b0);
    send_re(8, 1'b0, 1'b0);
    idle(4);
    capture_en = 1'b0;
    rst = 1'b1;
    idle(3);
    rst = 1'b0;
    model_clear(1'b0);
    model_clear(1'b1);
    model_half = 1'b0;
    model_open = 1'b0;
    idle(2);
    take_snapshot();
    read_half(1);

    idle(10);
    if (seen_sos != expect_sos) begin
      $error("sos_seen pulsed %0d times, expected %0d", seen_sos, expect_sos);
      errors++;
    end
    if (seen_order != expect_order) begin
      $error("order_error pulsed %0d times, expected %0d", seen_order, expect_order);
      errors++;
    end
    if (words_checked < 5000 || nonzero_words < 500) begin
      $error("only %0d words checked, %0d with data", words_checked, nonzero_words);
      errors++;
    end
    $display("re_buf_tb: %0d words read, %0d with data, %0d order errors, %0d errors",
             words_checked, nonzero_words, seen_order, errors);
    if (errors == 0) begin
      $display("re_buf_tb: 1 passed, 0 failed");
    end else begin
      $display("re_buf_tb: 0 passed, 1 failed");
      $fatal(1, "re_buf_tb failed");
    end
    $finish;
  end

endmodule
