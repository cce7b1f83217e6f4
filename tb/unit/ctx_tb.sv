// Context unit testbench, with the RE buffer in front
module ctx_tb;
  import ibiza_pkg::*;

  // cycles from the pick of a TRP to its ifft_start
  localparam int START_DELAY = 207;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   n_half = 1'b0;
  trp_cfg_t [NUM_TRP-1:0] trp_cfg = '0;
  win_cfg_t               win_cfg = '0;
  logic                   cmd_start = 1'b0;
  logic                   cmd_end = 1'b0;
  logic                   clk_sel_changed = 1'b0;
  logic                   win_active;
  logic                   win_start;
  logic                   win_end;
  logic                   win_abort;
  logic                   capture_en;
  logic                   sos_seen;
  logic                   order_error;
  logic                   close_half;
  logic                   rd_en;
  logic [8:0]             rd_addr;
  logic                   rd_valid;
  logic [255:0]           rd_data;
  logic                   hw_valid;
  logic                   hw_last;
  logic [11:0]            hw_index;
  logic [1:0]             hw_use;
  logic [1:0]             hw_lane0;
  logic [1:0]             hw_lane1;
  logic [31:0]            hw_re0;
  logic [31:0]            hw_re1;
  logic                   ifft_start;
  logic                   ifft_abort;
  logic [2:0]             ifft_trp;
  logic [11:0]            ifft_w0;
  logic                   ifft_idle = 1'b1;
  logic                   acc_done = 1'b0;
  logic                   eow_start;
  logic                   eow_commit = 1'b0;
  logic                   eow_done = 1'b0;
  logic                   ev_overrun;
  logic                   ev_clk_abort;
  logic                   ev_window_done;
  logic [15:0]            window_count;
  logic [15:0]            max_profile;

  logic                   re_valid = 1'b0;
  logic [31:0]            re_data = '0;
  logic [11:0]            re_index = '0;
  logic                   re_sos = 1'b0;

  always #1 clk = ~clk;

  re_buf u_re_buf (
    .clk         (clk),
    .rst         (rst),
    .rst_core_n  (1'b1),
    .scan_en     (1'b0),
    .n_half      (n_half),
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

  ctx u_dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .n_half          (n_half),
    .trp_cfg         (trp_cfg),
    .win_cfg         (win_cfg),
    .cmd_start       (cmd_start),
    .cmd_end         (cmd_end),
    .clk_sel_changed (clk_sel_changed),
    .win_active      (win_active),
    .win_start       (win_start),
    .win_end         (win_end),
    .win_abort       (win_abort),
    .capture_en      (capture_en),
    .sos_seen        (sos_seen),
    .close_half      (close_half),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .hw_valid        (hw_valid),
    .hw_last         (hw_last),
    .hw_index        (hw_index),
    .hw_use          (hw_use),
    .hw_lane0        (hw_lane0),
    .hw_lane1        (hw_lane1),
    .hw_re0          (hw_re0),
    .hw_re1          (hw_re1),
    .ifft_start      (ifft_start),
    .ifft_abort      (ifft_abort),
    .ifft_trp        (ifft_trp),
    .ifft_w0         (ifft_w0),
    .ifft_idle       (ifft_idle),
    .acc_done        (acc_done),
    .eow_start       (eow_start),
    .eow_commit      (eow_commit),
    .eow_done        (eow_done),
    .ev_overrun      (ev_overrun),
    .ev_clk_abort    (ev_clk_abort),
    .ev_window_done  (ev_window_done),
    .window_count    (window_count),
    .max_profile     (max_profile)
  );

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // reference arithmetic
  function automatic int comb_size(logic [1:0] code);
    case (code)
      2'd0:    return 2;
      2'd1:    return 4;
      2'd2:    return 6;
      default: return 12;
    endcase
  endfunction

  function automatic int comb_table(int size, int index);
    int t4  [4]  = '{0, 2, 1, 3};
    int t6  [6]  = '{0, 3, 1, 4, 2, 5};
    int t12 [12] = '{0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11};
    case (size)
      2:       return index;
      4:       return t4[index];
      6:       return t6[index];
      default: return t12[index];
    endcase
  endfunction

  function automatic int symbol_slot(int i);
    int g;
    g = 14 * int'(win_cfg.slot0) + int'(win_cfg.l0) + i;
    return (g / 14) % 20;
  endfunction

  function automatic int symbol_l(int i);
    int g;
    g = 14 * int'(win_cfg.slot0) + int'(win_cfg.l0) + i;
    return g % 14;
  endfunction

  function automatic int prs_offset(int l, int t);
    return (l - int'(trp_cfg[t].l_start) + 28) % 14;
  endfunction

  function automatic bit occupies(int i, int t);
    return trp_cfg[t].enable && prs_offset(symbol_l(i), t) < comb_size(trp_cfg[t].l_prs);
  endfunction

  function automatic longint c_init(int n_id, int n_s, int l);
    longint id;
    longint slot;
    longint symbol_in_slot;
    longint value;
    id             = longint'(n_id);
    slot           = longint'(n_s);
    symbol_in_slot = longint'(l);
    value = (longint'(1) << 22) * (id / 1024);
    value += (longint'(1) << 10) * (14 * slot + symbol_in_slot + 1) * (2 * (id % 1024) + 1);
    value += id % 1024;
    return value % (longint'(1) << 31);
  endfunction

  // c(0) .. c(count-1), one LFSR step at a time
  function automatic void gold(longint init, int count, ref bit bits[]);
    bit x1 [];
    bit x2 [];
    int total;
    total = 1600 + count;
    x1 = new[total + 31];
    x2 = new[total + 31];
    for (int n = 0; n < 31; n++) begin
      x1[n] = (n == 0);
      x2[n] = 1'((init >> n) & 1);
    end
    for (int n = 0; n < total; n++) begin
      x1[n + 31] = x1[n + 3] ^ x1[n];
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    end
    bits = new[count];
    for (int n = 0; n < count; n++) begin
      bits[n] = x1[n + 1600] ^ x2[n + 1600];
    end
  endfunction

  int saturations = 0;

  // half of (a v + b w), clamped to 16 bits
  function automatic logic [15:0] half_sum(int a, int v, int b, int w);
    int sum;
    sum = (a * v + b * w + 1) >>> 1;
    if (sum > 32767) begin
      saturations++;
      sum = 32767;
    end
    return 16'(sum);
  endfunction

  // RE grids of the window, by symbol
  logic [31:0] grid [8][4096];

  // expected half-words of one profile
  typedef struct {
    logic [1:0]  use_bits;
    logic [1:0]  lane0;
    logic [1:0]  lane1;
    logic [31:0] re0;
    logic [31:0] re1;
  } half_word_t;

  half_word_t expected_hw [1024];
  int         dump_file = 0;

  task automatic build_expected(int i, int t);
    int    size;
    int    n;
    int    n_s;
    int    l;
    int    k_prime;
    int    count;
    bit    bits [];
    size    = comb_size(trp_cfg[t].comb);
    n       = n_half ? 2048 : 4096;
    n_s     = symbol_slot(i);
    l       = symbol_l(i);
    k_prime = (int'(trp_cfg[t].comb_offset) + comb_table(size, prs_offset(l, t) % size)) % size;
    count   = 12 * int'(trp_cfg[t].n_prb) / size;
    gold(c_init(int'(trp_cfg[t].n_id), n_s, l), 2 * count, bits);
    for (int h = 0; h < n / 4; h++) begin
      expected_hw[h] = '{2'b00, 2'd0, 2'd0, 32'd0, 32'd0};
    end
    if (dump_file != 0) begin
      $fdisplay(dump_file, "job %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", n, trp_cfg[t].n_id, n_s, l,
                size, trp_cfg[t].comb_offset, trp_cfg[t].l_start, k_prime, trp_cfg[t].k_start,
                trp_cfg[t].n_prb, count);
    end
    for (int m = 0; m < count; m++) begin
      int          k;
      int          a;
      int          b;
      int          in_i;
      int          in_q;
      logic [31:0] value;
      k = int'(trp_cfg[t].k_start) + m * size + k_prime;
      if (k >= n) begin
        break;
      end
      in_i  = int'($signed(grid[i % 8][k][15:0]));
      in_q  = int'($signed(grid[i % 8][k][31:16]));
      a     = 1 - 2 * int'(bits[2 * m]);
      b     = 1 - 2 * int'(bits[2 * m + 1]);
      value = {half_sum(a, in_q, -b, in_i), half_sum(a, in_i, b, in_q)};
      if (expected_hw[k / 4].use_bits == 2'b00) begin
        expected_hw[k / 4].use_bits = 2'b01;
        expected_hw[k / 4].lane0    = 2'(k % 4);
        expected_hw[k / 4].re0      = value;
      end else begin
        expected_hw[k / 4].use_bits = 2'b11;
        expected_hw[k / 4].lane1    = 2'(k % 4);
        expected_hw[k / 4].re1      = value;
      end
      if (dump_file != 0) begin
        $fdisplay(dump_file, "re %0d %0d %0d %0d %0d %0d", m, k, in_i, in_q,
                  $signed(value[15:0]), $signed(value[31:16]));
      end
    end
  endtask

  // jobs: symbol and TRP of each profile, in schedule order
  int job_symbol [$];
  int job_trp    [$];

  task automatic queue_jobs(int i);
    for (int t = 0; t < NUM_TRP; t++) begin
      if (occupies(i, t)) begin
        job_symbol.push_back(i);
        job_trp.push_back(t);
      end
    end
  endtask

  // IFFT and power unit stand-ins
  typedef enum {
    F_IDLE,
    F_LOAD,
    F_BUSY,
    F_TAIL
  } fft_state_t;

  fft_state_t fft_state = F_IDLE;
  int         fft_half = 0;
  int         fft_wait = 0;
  int         fft_last_half = 0;
  longint     fft_start_cycle = 0;
  longint     load_cycles [2] = '{0, 0};
  longint     profile_max = 0;
  int         profiles_done = 0;
  int         profiles_aborted = 0;
  int         half_words = 0;
  int         comb_res = 0;
  int         busy_min = 20;
  int         busy_max = 200;

  always @(posedge clk) begin
    acc_done <= 1'b0;
    if (!rst) begin
      if (ifft_abort) begin
        if (fft_state == F_IDLE) begin
          fail("ifft_abort while the IFFT is idle");
        end
        fft_state = F_IDLE;
        ifft_idle <= 1'b1;
        profiles_aborted++;
      end else begin
        case (fft_state)
          F_IDLE: begin
            if (hw_valid) begin
              fail("hw_valid before ifft_start");
            end
          end
          F_LOAD: begin
            if (hw_valid) begin
              half_word_t item;
              item = expected_hw[fft_half];
              half_words++;
              if (hw_index != 12'(4 * fft_half)) begin
                fail($sformatf("hw_index %0d, expected %0d", hw_index, 4 * fft_half));
              end else if (hw_use != item.use_bits
                           || (hw_use[0] && (hw_lane0 != item.lane0 || hw_re0 != item.re0))
                           || (hw_use[1] && (hw_lane1 != item.lane1 || hw_re1 != item.re1))) begin
                fail($sformatf("half-word %0d: use %b lanes %0d %0d values %h %h, expected use %b lanes %0d %0d values %h %h",
                               fft_half, hw_use, hw_lane0, hw_lane1, hw_re0, hw_re1,
                               item.use_bits, item.lane0, item.lane1, item.re0, item.re1));
              end
              comb_res += int'(hw_use[0]) + int'(hw_use[1]);
              if (hw_last != (fft_half == fft_last_half)) begin
                fail($sformatf("hw_last %0b at half-word %0d", hw_last, fft_half));
              end
              fft_half++;
              if (hw_last) begin
                load_cycles[n_half] = cycle - fft_start_cycle;
                fft_state = F_BUSY;
                fft_wait  = $urandom_range(busy_min, busy_max);
              end
            end
          end
          F_BUSY: begin
            if (hw_valid) begin
              fail("hw_valid after hw_last");
            end
            fft_wait--;
            if (fft_wait == 0) begin
              ifft_idle <= 1'b1;
              fft_state = F_TAIL;
              fft_wait  = 8;
            end
          end
          default: begin
            fft_wait--;
            if (fft_wait == 0) begin
              acc_done <= 1'b1;
              fft_state = F_IDLE;
              profiles_done++;
              if (cycle + 1 - fft_start_cycle > profile_max) begin
                profile_max = cycle + 1 - fft_start_cycle;
              end
            end
          end
        endcase
      end
      if (ifft_start) begin
        if (fft_state != F_IDLE || !ifft_idle) begin
          fail("ifft_start while the IFFT is busy");
        end
        if (job_trp.size() == 0) begin
          fail($sformatf("ifft_start of TRP %0d with no profile expected", ifft_trp));
        end else begin
          int i;
          int t;
          i = job_symbol.pop_front();
          t = job_trp.pop_front();
          if (ifft_trp != 3'(t) || ifft_w0 != trp_cfg[t].w0) begin
            fail($sformatf("ifft_start of TRP %0d w0 %0d, expected TRP %0d of symbol %0d",
                           ifft_trp, ifft_w0, t, i));
          end
          build_expected(i, t);
        end
        fft_state       = F_LOAD;
        fft_half        = 0;
        fft_last_half   = n_half ? 511 : 1023;
        fft_start_cycle = cycle;
        ifft_idle <= 1'b0;
      end
    end
  end

  // end-of-window stand-in: the release some cycles after eow_start, the end some cycles after the release
  typedef enum {
    E_IDLE,
    E_REPORTS,
    E_STORE
  } eow_phase_t;

  eow_phase_t eow_phase = E_IDLE;
  int         eow_wait = 0;
  int         eow_count = 0;
  int         eow_aborts = 0;
  int         win_end_count = 0;

  always @(posedge clk) begin
    eow_commit <= 1'b0;
    eow_done   <= 1'b0;
    if (!rst) begin
      if (win_abort && eow_phase != E_IDLE) begin
        eow_phase = E_IDLE;
        eow_aborts++;
      end else if (eow_start) begin
        if (fft_state != F_IDLE || job_trp.size() != 0) begin
          fail("eow_start before the last profile is in");
        end
        if (eow_phase != E_IDLE) begin
          fail("second eow_start");
        end
        eow_phase = E_REPORTS;
        eow_wait  = $urandom_range(2, 60);
        eow_count++;
      end else if (eow_phase != E_IDLE) begin
        eow_wait--;
        if (eow_wait == 0 && eow_phase == E_REPORTS) begin
          eow_commit <= 1'b1;
          eow_phase = E_STORE;
          eow_wait  = $urandom_range(2, 60);
        end else if (eow_wait == 0) begin
          eow_done <= 1'b1;
          eow_phase = E_IDLE;
        end
      end
      if (win_end) begin
        win_end_count++;
      end
    end
  end

  // window, event and counter checks
  // win_end follows the release by one cycle unless the window was aborted at it, and the window is counted one
  // cycle after eow_done.
  logic        commit_late = 1'b0;
  logic        abort_late = 1'b0;
  logic        eow_done_late = 1'b0;
  logic        window_done_late = 1'b0;
  logic [15:0] window_count_late = '0;

  always @(posedge clk) begin
    commit_late       <= eow_commit;
    abort_late        <= win_abort;
    eow_done_late     <= eow_done;
    window_done_late  <= ev_window_done;
    window_count_late <= window_count;
    if (!rst) begin
      if (win_end != (commit_late & ~abort_late)) begin
        fail("win_end not one cycle after eow_commit");
      end
      if (eow_done_late && (ev_window_done == window_done_late || window_count != window_count_late + 16'd1)) begin
        fail("eow_done without window_count and ev_window_done");
      end
      if (!eow_done_late && (ev_window_done != window_done_late || window_count != window_count_late)) begin
        fail("window_count or ev_window_done moved without eow_done");
      end
      if (capture_en && !win_active) begin
        fail("capture_en outside a window");
      end
    end
  end

  // RE port, driven on the falling edge
  int     symbol = 0;
  longint sos_cycle = 0;

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [15:0] random_part();
    case ($urandom_range(0, 11))
      0:       return 16'h8000;
      1:       return 16'h7fff;
      2:       return 16'h8001;
      default: return 16'($urandom());
    endcase
  endfunction

  task automatic send_re(int index, logic sos, logic record);
    logic [31:0] value;
    value    = {random_part(), random_part()};
    re_valid = 1'b1;
    re_index = 12'(index);
    re_sos   = sos;
    re_data  = value;
    if (record) begin
      grid[symbol % 8][index] = value;
    end
    if (sos) begin
      sos_cycle = cycle;
    end
    @(negedge clk);
    re_valid = 1'b0;
    re_sos   = 1'b0;
  endtask

  // a symbol of REs with the given share delivered, the rest left out;
  // the profiles of the symbol it closes are queued right after its re_sos
  task automatic send_symbol(int percent, bit record, int closed);
    int n;
    int first;
    n = n_half ? 2048 : 4096;
    if (record) begin
      for (int k = 0; k < 4096; k++) begin
        grid[symbol % 8][k] = '0;
      end
    end
    first = $urandom_range(0, 3);
    send_re(first, 1'b1, record);
    if (closed >= 0) begin
      queue_jobs(closed);
    end
    for (int k = first + 1; k < n; k++) begin
      if ($urandom_range(0, 99) < percent) begin
        send_re(k, 1'b0, record);
      end
    end
  endtask

  // wait until every queued profile is done
  task automatic drain_jobs();
    while (job_trp.size() != 0 || fft_state != F_IDLE) begin
      @(negedge clk);
    end
  endtask

  task automatic pulse_start();
    cmd_start = 1'b1;
    @(negedge clk);
    cmd_start = 1'b0;
    if (!win_active || !capture_en) begin
      fail("START did not open a window");
    end
    symbol = 0;
  endtask

  // next symbol of an open window; the previous one goes to the scheduler
  task automatic next_symbol(int percent);
    if (symbol > 0) begin
      drain_jobs();
    end
    send_symbol(percent, 1'b1, symbol - 1);
    symbol++;
  endtask

  task automatic wait_window_end();
    int guard;
    guard = 0;
    while (win_active) begin
      @(negedge clk);
      guard++;
      if (guard > 200000) begin
        fail("window never ended");
        break;
      end
    end
  endtask

  task automatic end_by_command();
    drain_jobs();
    idle(20);
    cmd_end = 1'b1;
    @(negedge clk);
    cmd_end = 1'b0;
    queue_jobs(symbol - 1);
    wait_window_end();
  endtask

  // END, then a clk_sel change at one point of the end-of-window steps
  string change_points [5] = '{"before the release", "in the release cycle", "in the first cycle after the release",
                               "after the release", "with eow_done"};

  task automatic end_with_change(int point);
    drain_jobs();
    idle(20);
    cmd_end = 1'b1;
    @(negedge clk);
    cmd_end = 1'b0;
    queue_jobs(symbol - 1);
    case (point)
      0: begin
        do @(negedge clk); while (eow_phase != E_REPORTS);
        while (eow_wait > 1 && $urandom_range(2) != 0) @(negedge clk);
      end
      1: begin
        do @(negedge clk); while (eow_commit !== 1'b1);
      end
      2: begin
        do @(negedge clk); while (win_end !== 1'b1);
      end
      3: begin
        do @(negedge clk); while (win_end !== 1'b1);
        while (eow_wait > 1 && $urandom_range(2) != 0) @(negedge clk);
      end
      default: begin
        do @(negedge clk); while (eow_done !== 1'b1);
      end
    endcase
    clk_sel_changed = 1'b1;
    @(negedge clk);
    clk_sel_changed = 1'b0;
  endtask

  // TRP settings
  task automatic set_trp(int t, int comb, int offset, int l_start, int l_prs, int n_id,
                         int k_start, int n_prb, int w0);
    trp_cfg[t].enable      = 1'b1;
    trp_cfg[t].comb        = 2'(comb);
    trp_cfg[t].comb_offset = 4'(offset);
    trp_cfg[t].l_start     = 4'(l_start);
    trp_cfg[t].l_prs       = 2'(l_prs);
    trp_cfg[t].n_id        = 12'(n_id);
    trp_cfg[t].k_start     = 12'(k_start);
    trp_cfg[t].n_prb       = 9'(n_prb);
    trp_cfg[t].w0          = 12'(w0);
  endtask

  int window_count_expected = 0;
  int order_errors = 0;
  int overrun_toggles = 0;
  int abort_toggles = 0;
  logic last_overrun = 1'b0;
  logic last_clk_abort = 1'b0;

  always @(posedge clk) begin
    last_overrun   <= ev_overrun;
    last_clk_abort <= ev_clk_abort;
    if (!rst && ev_overrun != last_overrun) begin
      overrun_toggles++;
    end
    if (!rst && ev_clk_abort != last_clk_abort) begin
      abort_toggles++;
    end
    if (!rst && order_error) begin
      order_errors++;
    end
  end

  task automatic check_window_end(string name);
    window_count_expected++;
    if (int'(window_count) != window_count_expected) begin
      fail($sformatf("%s: window_count %0d, expected %0d", name, window_count, window_count_expected));
    end
    if (job_trp.size() != 0) begin
      fail($sformatf("%s: %0d profiles never started", name, job_trp.size()));
    end
  endtask

  // stop a run that hangs
  initial begin
    repeat (1000000) @(posedge clk);
    $display("ctx_tb: 0 passed, 1 failed");
    $fatal(1, "ctx_tb timed out");
  end

  initial begin
    int seed;
    string dump_name;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if ($value$plusargs("dump=%s", dump_name)) begin
      dump_file = $fopen(dump_name, "w");
    end

    idle(4);
    rst = 1'b0;
    idle(4);

    $display("ctx_tb: full rate, window ended by END");
    set_trp(0, 0, 1, 0, 3, 1234, 0, 272, 17);
    set_trp(2, 1, 3, 2, 1, 4095, 100, 80, 4000);
    set_trp(5, 3, 7, 1, 2, 77, 3000, 91, 0);
    set_trp(7, 2, 5, 12, 0, 2047, 1801, 190, 3);
    win_cfg.sym_count = 8'd0;
    win_cfg.slot0     = 5'd19;
    win_cfg.l0        = 4'd11;
    pulse_start();
    for (int s = 0; s < 5; s++) begin
      next_symbol($urandom_range(40, 100));
    end
    end_by_command();
    check_window_end("END");

    $display("ctx_tb: symbol count reached by the next re_sos");
    trp_cfg = '0;
    set_trp(1, 0, 0, 0, 3, 511, 7, 100, 9);
    set_trp(3, 3, 11, 0, 3, 3000, 2, 340 - 69, 100);
    win_cfg.sym_count = 8'd3;
    win_cfg.slot0     = 5'd4;
    win_cfg.l0        = 4'd13;
    pulse_start();
    for (int s = 0; s < 3; s++) begin
      next_symbol(60);
    end
    drain_jobs();
    send_symbol(30, 1'b0, 2);
    wait_window_end();
    check_window_end("count");

    $display("ctx_tb: ending re_sos followed at once by a lower index and another re_sos");
    pulse_start();
    for (int s = 0; s < 3; s++) begin
      next_symbol(60);
    end
    drain_jobs();
    send_re(1500, 1'b1, 1'b0);
    queue_jobs(2);
    send_re(200, 1'b0, 1'b0);
    send_re(3, 1'b1, 1'b0);
    for (int k = 4; k < 300; k++) begin
      send_re(k, 1'b0, 1'b0);
    end
    wait_window_end();
    check_window_end("count, no gap");

    $display("ctx_tb: symbol count reached by the one-symbol timer");
    win_cfg.sym_count = 8'd2;
    pulse_start();
    for (int s = 0; s < 2; s++) begin
      next_symbol(50);
    end
    queue_jobs(1);
    wait (!capture_en);
    if (cycle - sos_cycle < 43840 || cycle - sos_cycle > 43850) begin
      fail($sformatf("timer ended the window %0d cycles after the last re_sos", cycle - sos_cycle));
    end
    wait_window_end();
    check_window_end("timer");

    $display("ctx_tb: half rate, bands past the half-rate grid");
    n_half = 1'b1;
    trp_cfg = '0;
    set_trp(0, 0, 1, 3, 0, 9, 1500, 100, 2000);
    set_trp(1, 1, 2, 3, 1, 1023, 0, 170, 5);
    set_trp(4, 2, 4, 0, 3, 1024, 20, 150, 1000);
    set_trp(6, 3, 0, 4, 0, 333, 2040, 1, 0);
    win_cfg.sym_count = 8'd4;
    win_cfg.slot0     = 5'd0;
    win_cfg.l0        = 4'd2;
    idle(4);
    pulse_start();
    for (int s = 0; s < 4; s++) begin
      next_symbol($urandom_range(50, 100));
    end
    queue_jobs(3);
    wait (!capture_en);
    if (cycle - sos_cycle < 21920 || cycle - sos_cycle > 21930) begin
      fail($sformatf("timer ended the window %0d cycles after the last re_sos", cycle - sos_cycle));
    end
    wait_window_end();
    check_window_end("half rate");
    n_half = 1'b0;
    idle(4);

    $display("ctx_tb: overrun in the load step and past it");
    trp_cfg = '0;
    set_trp(0, 0, 0, 0, 3, 1, 0, 272, 1);
    set_trp(1, 1, 1, 0, 3, 2, 0, 272, 2);
    set_trp(2, 2, 2, 0, 3, 3, 0, 272, 3);
    win_cfg.sym_count = 8'd0;
    win_cfg.slot0     = 5'd1;
    win_cfg.l0        = 4'd0;
    busy_min = 400;
    busy_max = 400;
    pulse_start();
    next_symbol(20);
    next_symbol(20);
    begin
      int overruns_before;
      overruns_before = overrun_toggles;

      // re_sos while the second TRP loads: it is abandoned, the third skipped
      wait (fft_state == F_LOAD && ifft_trp == 3'd1);
      idle(300);
      job_symbol.delete();
      job_trp.delete();
      send_symbol(20, 1'b1, symbol - 1);
      symbol++;
      idle(4);
      if (overrun_toggles != overruns_before + 1 || profiles_aborted != 1) begin
        fail("overrun in the load step not seen");
      end

      // re_sos while the first TRP is past its load step
      wait (fft_state == F_BUSY && ifft_trp == 3'd0);
      idle(20);
      job_symbol.delete();
      job_trp.delete();
      send_symbol(20, 1'b1, symbol - 1);
      symbol++;
      idle(4);
      if (overrun_toggles != overruns_before + 2 || profiles_aborted != 1) begin
        fail("overrun past the load step not seen");
      end
    end
    busy_min = 20;
    busy_max = 200;
    end_by_command();
    check_window_end("overrun");

    $display("ctx_tb: clk_sel change aborts the window");
    pulse_start();
    next_symbol(20);
    next_symbol(20);
    wait (fft_state == F_LOAD);
    idle(100);
    clk_sel_changed = 1'b1;
    @(negedge clk);
    clk_sel_changed = 1'b0;
    job_symbol.delete();
    job_trp.delete();
    idle(3);
    if (win_active || capture_en || abort_toggles != 1 || profiles_aborted != 2) begin
      fail("clk_sel change did not abort the window");
    end
    idle(300);
    if (eow_count != window_count_expected || win_end_count != window_count_expected) begin
      fail("aborted window reached its end steps");
    end

    $display("ctx_tb: clk_sel change while a profile is past its load");
    pulse_start();
    next_symbol(20);
    next_symbol(20);
    wait (fft_state == F_BUSY);
    idle(10);
    clk_sel_changed = 1'b1;
    @(negedge clk);
    clk_sel_changed = 1'b0;
    job_symbol.delete();
    job_trp.delete();
    idle(3);
    if (win_active || abort_toggles != 2 || profiles_aborted != 3) begin
      fail("clk_sel change past the load did not abort the profile");
    end
    idle(300);

    $display("ctx_tb: clk_sel change in the end-of-window steps");
    for (int point = 0; point < 5; point++) begin
      int  aborts_before;
      int  ends_before;
      bit  abort_expected;
      aborts_before  = abort_toggles;
      ends_before    = win_end_count;
      abort_expected = (point < 2);
      pulse_start();
      next_symbol(20);
      next_symbol(20);
      end_with_change(point);
      if (abort_expected) begin
        idle(3);
        if (win_active || abort_toggles != aborts_before + 1 || win_end_count != ends_before) begin
          fail($sformatf("clk_sel change %s did not abort the window", change_points[point]));
        end
        idle(100);
        if (eow_phase != E_IDLE || int'(window_count) != window_count_expected) begin
          fail($sformatf("window aborted %s went on", change_points[point]));
        end
      end else begin
        wait_window_end();
        check_window_end(change_points[point]);
        if (abort_toggles != aborts_before || win_end_count != ends_before + 1) begin
          fail($sformatf("clk_sel change %s aborted the window", change_points[point]));
        end
      end
    end

    $display("ctx_tb: window after the abort, END right after a re_sos");
    pulse_start();
    next_symbol(30);
    next_symbol(30);
    drain_jobs();
    send_re(1, 1'b1, 1'b0);
    cmd_end = 1'b1;
    @(negedge clk);
    cmd_end = 1'b0;
    queue_jobs(symbol - 1);
    wait_window_end();
    check_window_end("END after re_sos");

    idle(20);
    if (longint'(max_profile) != profile_max + longint'(START_DELAY)) begin
      fail($sformatf("max_profile %0d, expected %0d", max_profile, profile_max + longint'(START_DELAY)));
    end
    if (eow_count != window_count_expected + eow_aborts || win_end_count != window_count_expected) begin
      fail($sformatf("%0d eow_start, %0d aborted in the end-of-window steps, and %0d win_end for %0d windows",
                     eow_count, eow_aborts, win_end_count, window_count_expected));
    end
    if (order_errors != 0) begin
      fail($sformatf("order_error pulsed %0d times", order_errors));
    end
    if (profiles_done < 30 || comb_res < 20000) begin
      fail($sformatf("only %0d profiles and %0d comb REs checked", profiles_done, comb_res));
    end
    if (dump_file != 0) begin
      $fclose(dump_file);
    end
    $display("ctx_tb: %0d cycles, %0d profiles, %0d half-words, %0d comb REs, %0d saturated",
             cycle, profiles_done, half_words, comb_res, saturations);
    $display("ctx_tb: ifft_start to hw_last %0d cycles at full rate, %0d at half rate; max_profile %0d",
             load_cycles[0], load_cycles[1], max_profile);
    if (errors == 0) begin
      $display("ctx_tb: 1 passed, 0 failed");
    end else begin
      $display("ctx_tb: 0 passed, 1 failed");
      $fatal(1, "ctx_tb failed");
    end
    $finish;
  end

endmodule
