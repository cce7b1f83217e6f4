// Rotator unit testbench
module rot_tb;

  localparam int LATENCY = 8;
  localparam real PI = 3.14159265358979323846;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         n_half = 1'b0;
  logic [31:0]  phase_step = '0;
  logic         hw_valid = 1'b0;
  logic         hw_last = 1'b0;
  logic [11:0]  hw_index = '0;
  logic [1:0]   hw_use = '0;
  logic [1:0]   hw_lane0 = '0;
  logic [1:0]   hw_lane1 = '0;
  logic [31:0]  hw_re0 = '0;
  logic [31:0]  hw_re1 = '0;
  logic         ld_valid;
  logic         ld_last;
  logic [9:0]   ld_addr;
  logic [127:0] ld_data;

  always #1 clk = ~clk;

  rot u_dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .n_half     (n_half),
    .phase_step (phase_step),
    .hw_valid   (hw_valid),
    .hw_last    (hw_last),
    .hw_index   (hw_index),
    .hw_use     (hw_use),
    .hw_lane0   (hw_lane0),
    .hw_lane1   (hw_lane1),
    .hw_re0     (hw_re0),
    .hw_re1     (hw_re1),
    .ld_valid   (ld_valid),
    .ld_last    (ld_last),
    .ld_addr    (ld_addr),
    .ld_data    (ld_data)
  );

  // reference rotation table
  int table_cos [1024];
  int table_sin [1024];

  function automatic int round_away(real value);
    if (value >= 0.0) begin
      return $rtoi(value + 0.5);
    end
    return -$rtoi(-value + 0.5);
  endfunction

  function automatic longint rshift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end else if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  // expected ld word of one half-word
  function automatic logic [127:0] expected_word(logic half, logic [31:0] step, logic [11:0] index,
                                                 logic [1:0] use_bits, logic [1:0] lane0, logic [1:0] lane1,
                                                 logic [31:0] re0, logic [31:0] re1);
    logic [127:0] word;
    word = '0;
    for (int re = 0; re < 2; re++) begin
      longint     n;
      longint     k;
      longint     k_signed;
      longint     theta;
      int         psi;
      longint     in_i;
      longint     in_q;
      longint     out_i;
      longint     out_q;
      logic [1:0] lane;
      logic [31:0] value;
      if (!use_bits[re]) begin
        continue;
      end
      lane     = (re == 0) ? lane0 : lane1;
      value    = (re == 0) ? re0 : re1;
      n        = half ? 2048 : 4096;
      k        = longint'(index) + longint'(lane);
      k_signed = k - n / 2;
      theta    = (-k_signed * longint'(step)) & 64'hffff_ffff;
      psi      = int'(theta >> 22);
      in_i     = longint'($signed(value[15:0]));
      in_q     = longint'($signed(value[31:16]));
      out_i    = sat16(rshift(in_i * table_cos[psi] - in_q * table_sin[psi], 15));
      out_q    = sat16(rshift(in_i * table_sin[psi] + in_q * table_cos[psi], 15));
      word[32*lane +: 32] = {out_q[15:0], out_i[15:0]};
    end
    return word;
  endfunction

  // scoreboard
  typedef struct {
    longint       cycle;
    logic         last;
    logic [9:0]   addr;
    logic [127:0] data;
    logic         half;
    logic [31:0]  step;
    logic [1:0]   use_bits;
    logic [1:0]   lane [2];
    logic [31:0]  re [2];
  } expect_t;

  expect_t expected [$];
  longint  cycle = 0;
  int      checked = 0;
  int      errors = 0;
  int      gated_edges = 0;
  int      dump_file = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge u_dut.gclk) begin
    gated_edges <= gated_edges + 1;
  end

  always @(posedge clk) begin
    if (!rst && hw_valid) begin
      expect_t item;
      item.cycle = cycle + longint'(LATENCY);
      item.last  = hw_last;
      item.addr  = hw_index[11:2];
      item.data  = expected_word(n_half, phase_step, hw_index, hw_use, hw_lane0, hw_lane1, hw_re0, hw_re1);
      item.half     = n_half;
      item.step     = phase_step;
      item.use_bits = hw_use;
      item.lane[0]  = hw_lane0;
      item.lane[1]  = hw_lane1;
      item.re[0]    = hw_re0;
      item.re[1]    = hw_re1;
      expected.push_back(item);
    end
    if (!rst && ld_valid) begin
      if (expected.size() == 0) begin
        $error("ld_valid with nothing expected at cycle %0d", cycle);
        errors++;
      end else begin
        expect_t item;
        item = expected.pop_front();
        if (item.cycle != cycle || item.last != ld_last || item.addr != ld_addr || item.data !== ld_data) begin
          errors++;
          if (errors <= 10) begin
            $error("half-word %0d: got last %0b data %h at cycle %0d, expected last %0b data %h at cycle %0d",
                   ld_addr, ld_last, ld_data, cycle, item.last, item.data, item.cycle);
          end
        end
        checked++;
        if (dump_file != 0) begin
          for (int re = 0; re < 2; re++) begin
            if (item.use_bits[re]) begin
              logic [31:0] point;
              point = ld_data[32*item.lane[re] +: 32];
              $fdisplay(dump_file, "%0d %0d %0d %0d %0d %0d %0d", item.half ? 2048 : 4096, item.step,
                        {item.addr, item.lane[re]}, $signed(item.re[re][15:0]), $signed(item.re[re][31:16]),
                        $signed(point[15:0]), $signed(point[31:16]));
            end
          end
        end
      end
    end
  end

  // random RE value with some full-scale corners
  function automatic logic [15:0] random_part();
    int choice;
    choice = $urandom_range(0, 9);
    case (choice)
      0:       return 16'h8000;
      1:       return 16'h7fff;
      2:       return 16'h8001;
      3:       return 16'h4000;
      4:       return 16'hc000;
      default: return 16'($urandom());
    endcase
  endfunction

  task automatic drive_idle();
    hw_valid = 1'b0;
    hw_last  = 1'b0;
    hw_use   = 2'($urandom());
    hw_index = 12'($urandom());
    hw_re0   = $urandom();
    hw_re1   = $urandom();
  endtask

  // one half-word with a random comb pattern
  task automatic drive_half_word(logic [9:0] half_word, logic last);
    logic [1:0] lane;
    hw_valid = 1'b1;
    hw_last  = last;
    hw_index = {half_word, 2'd0};
    lane     = 2'($urandom());
    case ($urandom_range(0, 3))
      0: begin
        hw_use   = 2'b00;
        hw_lane0 = lane;
        hw_lane1 = lane ^ 2'd2;
      end
      1: begin
        hw_use   = 2'b01;
        hw_lane0 = lane;
        hw_lane1 = lane ^ 2'd2;
      end
      default: begin
        hw_use   = 2'b11;
        hw_lane0 = {1'b0, lane[0]};
        hw_lane1 = {1'b1, lane[0]};
      end
    endcase
    hw_re0 = {random_part(), random_part()};
    hw_re1 = {random_part(), random_part()};
  endtask

  // a whole grid in order, with optional gaps
  task automatic run_grid(logic half, logic [31:0] step, int gap_percent);
    int count;
    n_half     = half;
    phase_step = step;
    repeat (4) @(negedge clk);
    count = half ? 512 : 1024;
    for (int h = 0; h < count; h++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        drive_idle();
        @(negedge clk);
      end
      drive_half_word(10'(h), h == count - 1);
      @(negedge clk);
    end
    drive_idle();
    repeat (LATENCY + 4) @(negedge clk);
  endtask

  // half-words at random grid positions
  task automatic run_scattered(logic half, logic [31:0] step, int count);
    n_half     = half;
    phase_step = step;
    repeat (4) @(negedge clk);
    for (int item = 0; item < count; item++) begin
      logic [9:0] h;
      h = 10'($urandom());
      if (half) begin
        h[9] = 1'b0;
      end
      drive_half_word(h, 1'b0);
      @(negedge clk);
    end
    drive_idle();
    repeat (LATENCY + 4) @(negedge clk);
  endtask

  int idle_edges;

  // stop a run that hangs
  initial begin
    repeat (200000) @(posedge clk);
    $display("rot_tb: 0 passed, 1 failed");
    $fatal(1, "rot_tb timed out");
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    begin
      string dump_name;
      if ($value$plusargs("dump=%s", dump_name)) begin
        dump_file = $fopen(dump_name, "w");
      end
    end

    for (int psi = 0; psi < 1024; psi++) begin
      table_cos[psi] = round_away(32767.0 * $cos(2.0 * PI * psi / 1024.0));
      table_sin[psi] = round_away(32767.0 * $sin(2.0 * PI * psi / 1024.0));
    end

    drive_idle();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    $display("rot_tb: zero phase step, full grid");
    run_grid(1'b0, 32'd0, 0);
    $display("rot_tb: random phase steps, full and half grids with gaps");
    for (int pass = 0; pass < 4; pass++) begin
      run_grid(1'b0, $urandom(), 20);
      run_grid(1'b1, $urandom(), 20);
    end
    $display("rot_tb: corner phase steps");
    run_scattered(1'b0, 32'h8000_0000, 400);
    run_scattered(1'b0, 32'hffff_ffff, 400);
    run_scattered(1'b1, 32'h0000_0001, 400);
    run_scattered(1'b1, 32'h7fff_ffff, 400);
    $display("rot_tb: scattered half-words");
    for (int pass = 0; pass < 6; pass++) begin
      run_scattered(pass[0], $urandom(), 500);
    end

    $display("rot_tb: datapath clock stops when idle");
    idle_edges = gated_edges;
    repeat (50) @(negedge clk);
    if (gated_edges != idle_edges) begin
      $error("gated clock ran %0d edges while idle", gated_edges - idle_edges);
      errors++;
    end

    if (expected.size() != 0) begin
      $error("%0d half-words never came out", expected.size());
      errors++;
    end
    if (checked < 10000) begin
      $error("only %0d half-words checked", checked);
      errors++;
    end
    if (dump_file != 0) begin
      $fclose(dump_file);
    end
    $display("rot_tb: %0d half-words checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("rot_tb: 1 passed, 0 failed");
    end else begin
      $display("rot_tb: 0 passed, 1 failed");
      $fatal(1, "rot_tb failed");
    end
    $finish;
  end

endmodule
