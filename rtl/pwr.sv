// Power accumulation, first arrival and reports
module pwr
  import ibiza_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_core_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   n_half,
  input  trp_cfg_t [NUM_TRP-1:0] trp_cfg,
  input  win_cfg_t               win_cfg,
  input  logic                   win_start,
  input  logic                   pred_valid,
  input  logic                   tap_valid,
  input  logic                   tap_last,
  input  logic [7:0]             tap_tau,
  input  logic [15:0]            tap_re,
  input  logic [15:0]            tap_im,
  input  logic [4:0]             tap_exp,
  input  logic [2:0]             tap_trp,
  output logic                   acc_done,
  input  logic                   eow_start,
  input  logic                   win_abort,
  output logic                   eow_commit,
  output logic                   eow_done,
  output logic                   cmp_valid,
  output logic [2:0]             cmp_trp,
  output logic [7:0]             cmp_tau,
  output logic [31:0]            cmp_value,
  output logic                   cmp_has,
  input  logic                   cmp_idle,
  output logic                   ref_reported,
  output logic [7:0]             ref_peak,
  output logic [63:0]            rpt_data,
  output logic                   rpt_valid,
  input  logic                   rpt_ready,
  output logic                   ev_report_drop,
  output logic [15:0]            report_drops,
  output logic                   window_empty
);

  typedef enum logic [3:0] {
    EOW_IDLE,
    EOW_PEAK,
    EOW_PEAK_WAIT,
    EOW_FIRST,
    EOW_FIRST_WAIT,
    EOW_REPORT,
    EOW_ZERO,
    EOW_DRAIN,
    EOW_NEXT,
    EOW_COMMIT,
    EOW_STORE
  } eow_state_t;

  typedef enum logic [1:0] {
    KIND_PEAK,
    KIND_FIRST,
    KIND_ZERO,
    KIND_STORE
  } kind_t;

  localparam int SIDE_WIDTH = 13;

  // accumulator clock gate
  logic       gclk;
  logic       gate_en;
  logic       acc_busy;
  logic       tap_busy;
  eow_state_t eow_state;
  logic [2:0] token_valid;
  logic       e1_valid;
  logic [7:0] peak_tau;

  clk_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign gate_en = rst | tap_valid | acc_busy | eow_start | (eow_state != EOW_IDLE) | (|token_valid);

  // tap input registers
  logic        tap_valid_r;
  logic        tap_last_r;
  logic [7:0]  tap_tau_r;
  logic [2:0]  tap_trp_r;
  logic [15:0] tap_re_r;
  logic [15:0] tap_im_r;
  logic [4:0]  tap_exp_r;

  always_ff @(posedge gclk) begin
    if (rst) begin
      tap_valid_r <= 1'b0;
    end else begin
      tap_valid_r <= tap_valid;
    end
  end

  always_ff @(posedge gclk) begin
    tap_last_r <= tap_last;
    tap_tau_r  <= tap_tau;
    tap_trp_r  <= tap_trp;
    tap_re_r   <= tap_re;
    tap_im_r   <= tap_im;
    tap_exp_r  <= tap_exp;
  end

  // per-TRP window state
  logic [NUM_TRP-1:0] has_profile;
  logic [4:0]         acc_exp [NUM_TRP];
  logic [7:0]         profile_count [NUM_TRP];
  logic               profile_first;
  logic [4:0]         profile_exp;
  logic               profile_start;
  logic               start_first;
  logic               tap_first;
  logic [4:0]         tap_acc_exp;
  logic signed [5:0]  tap_diff;

  assign profile_start = tap_valid_r & (tap_tau_r == 8'd0);
  assign start_first   = ~has_profile[tap_trp_r];
  assign tap_first     = profile_start ? start_first : profile_first;

  always_comb begin
    if (!profile_start) begin
      tap_acc_exp = profile_exp;
    end else if (start_first) begin
      tap_acc_exp = tap_exp_r;
    end else begin
      tap_acc_exp = acc_exp[tap_trp_r];
    end
  end

  assign tap_diff = $signed({1'b0, tap_exp_r}) - $signed({1'b0, tap_acc_exp});

  always_ff @(posedge clk) begin
    if (rst || win_start) begin
      has_profile <= '0;
      for (int t = 0; t < NUM_TRP; t++) begin
        acc_exp[t]       <= '0;
        profile_count[t] <= '0;
      end
    end else if (profile_start) begin
      has_profile[tap_trp_r] <= 1'b1;
      acc_exp[tap_trp_r]     <= tap_acc_exp;
      if (profile_count[tap_trp_r] != 8'hFF) begin
        profile_count[tap_trp_r] <= profile_count[tap_trp_r] + 8'd1;
      end
    end
  end

  // no TRP of the window has a profile, held until the next window starts
  assign window_empty = ~|has_profile;

  always_ff @(posedge clk) begin
    if (rst) begin
      profile_first <= 1'b0;
      profile_exp   <= '0;
    end else if (profile_start) begin
      profile_first <= start_first;
      profile_exp   <= tap_acc_exp;
    end
  end

  // power and contribution
  logic                  contrib_valid;
  logic [31:0]           contrib_value;
  logic                  contrib_overflow;
  logic [SIDE_WIDTH-1:0] contrib_side;
  logic                  contrib_last;
  logic [7:0]            contrib_tau;
  logic [2:0]            contrib_trp;
  logic                  contrib_first;

  pwr_tap #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_tap (
    .clk          (gclk),
    .rst          (rst),
    .in_valid     (tap_valid_r),
    .in_re        (tap_re_r),
    .in_im        (tap_im_r),
    .in_diff      (tap_diff),
    .in_side      ({tap_last_r, tap_tau_r, tap_trp_r, tap_first}),
    .out_valid    (contrib_valid),
    .out_value    (contrib_value),
    .out_overflow (contrib_overflow),
    .out_side     (contrib_side),
    .busy         (tap_busy)
  );

  assign {contrib_last, contrib_tau, contrib_trp, contrib_first} = contrib_side;

  // accumulator read request, timed so that the word arrives with the contribution
  logic       acc_read_early;
  logic [7:0] acc_read_early_addr;
  logic       acc_read_req;
  logic [7:0] acc_read_addr;

  always_ff @(posedge gclk) begin
    if (rst) begin
      acc_read_early <= 1'b0;
      acc_read_req   <= 1'b0;
    end else begin
      acc_read_early <= tap_valid_r & (tap_tau_r[2:0] == 3'd0) & ~tap_first;
      acc_read_req   <= acc_read_early;
    end
  end

  always_ff @(posedge gclk) begin
    acc_read_early_addr <= {tap_trp_r, tap_tau_r[7:3]};
    acc_read_addr       <= acc_read_early_addr;
  end

  // add, low half
  logic [255:0] acc_word;
  logic [31:0]  lane_old;
  logic [15:0]  contrib_low;
  logic [15:0]  contrib_high;
  logic [16:0]  sum_low;
  logic         add_valid;
  logic         add_last;
  logic [7:0]   add_tau;
  logic [2:0]   add_trp;
  logic [15:0]  add_sum_low;
  logic         add_carry;
  logic [15:0]  add_old_high;
  logic [15:0]  add_contrib_high;

  assign lane_old     = contrib_first ? 32'd0 : acc_word[32 * contrib_tau[2:0] +: 32];
  assign contrib_low  = contrib_overflow ? 16'hFFFF : contrib_value[15:0];
  assign contrib_high = contrib_overflow ? 16'hFFFF : contrib_value[31:16];
  assign sum_low      = {1'b0, lane_old[15:0]} + {1'b0, contrib_low};

  always_ff @(posedge gclk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= contrib_valid;
    end
  end

  always_ff @(posedge gclk) begin
    add_last         <= contrib_last;
    add_tau          <= contrib_tau;
    add_trp          <= contrib_trp;
    add_sum_low      <= sum_low[15:0];
    add_carry        <= sum_low[16];
    add_old_high     <= lane_old[31:16];
    add_contrib_high <= contrib_high;
  end

  // add, high half with saturation
  logic [16:0]  sum_high;
  logic [31:0]  acc_result;
  logic         group_done;
  logic [223:0] group_word;
  logic         write_pending;
  logic         write_last;
  logic [7:0]   write_addr;
  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [255:0] mem_wdata;
  logic [255:0] mem_rdata;

  assign sum_high   = {1'b0, add_old_high} + {1'b0, add_contrib_high} + {16'd0, add_carry};
  assign acc_result = sum_high[16] ? 32'hFFFF_FFFF : {sum_high[15:0], add_sum_low};
  assign group_done = add_valid & (add_tau[2:0] == 3'd7);

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 7; lane++) begin
      if (add_valid && add_tau[2:0] == 3'(lane)) begin
        group_word[32 * lane +: 32] <= acc_result;
      end
    end
    if (group_done) begin
      mem_wdata  <= {acc_result, group_word};
      write_addr <= {add_trp, add_tau[7:3]};
      write_last <= add_last;
    end
  end

  // accumulator port, reads first
  logic       eow_read;
  logic [7:0] eow_read_addr;
  logic       write_issue;
  logic [1:0] read_pipe;

  assign write_issue = write_pending & ~eow_read & ~acc_read_req;

  always_ff @(posedge gclk) begin
    if (rst) begin
      mem_ce        <= 1'b0;
      mem_we        <= 1'b0;
      write_pending <= 1'b0;
      read_pipe     <= '0;
    end else begin
      if (eow_read) begin
        mem_ce   <= 1'b1;
        mem_we   <= 1'b0;
        mem_addr <= eow_read_addr;
      end else if (acc_read_req) begin
        mem_ce   <= 1'b1;
        mem_we   <= 1'b0;
        mem_addr <= acc_read_addr;
      end else if (write_pending) begin
        mem_ce   <= 1'b1;
        mem_we   <= 1'b1;
        mem_addr <= write_addr;
      end else begin
        mem_ce <= 1'b0;
        mem_we <= 1'b0;
      end
      if (group_done) begin
        write_pending <= 1'b1;
      end else if (write_issue) begin
        write_pending <= 1'b0;
      end
      read_pipe <= {read_pipe[0], eow_read | acc_read_req};
    end
  end

  always_ff @(posedge gclk) begin
    if (read_pipe[1]) begin
      acc_word <= mem_rdata;
    end
  end

  // A read takes the port first and delays a write by one cycle at most, so
  // the write of a group has left before the next group completes.
  group_write_free: assert property (@(posedge gclk) disable iff (rst !== 1'b0 || rst_core_n !== 1'b1) group_done |-> !write_pending);

  sram_256x256 #(
    .GATED (1'b0)
  ) u_acc (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce      (mem_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .rdata   (mem_rdata)
  );

  assign acc_busy = tap_valid_r | tap_busy | acc_read_early | acc_read_req | add_valid | write_pending | mem_ce | (|read_pipe);

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= write_issue & write_last;
    end
  end

  // end of window sequence
  // The reports of every TRP are found first and released together, and
  // only then are the taps read a third time for the compression. A window
  // abort can come only before the release, so an aborted window leaves no
  // report and no profile-store word.
  logic [2:0] eow_trp;
  logic [7:0] eow_count;
  logic       range_limited;
  logic       count_end;
  logic       last_trp;
  logic       peak_done;
  logic       first_done;
  logic       push_report;

  assign range_limited = n_half & (trp_cfg[eow_trp].comb == 2'd3);
  assign count_end     = (eow_count == 8'hFF);
  assign last_trp      = (eow_trp == 3'(NUM_TRP - 1));
  assign eow_read      = ((eow_state == EOW_PEAK) || (eow_state == EOW_FIRST) || (eow_state == EOW_STORE))
                       && (eow_count[2:0] == 3'd0);
  assign eow_read_addr = {eow_trp, eow_count[7:3]};
  assign push_report   = (eow_state == EOW_REPORT) & ~win_abort;
  assign eow_commit    = (eow_state == EOW_COMMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      eow_state    <= EOW_IDLE;
      eow_trp      <= '0;
      eow_count    <= '0;
      eow_done     <= 1'b0;
      ref_reported <= 1'b0;
      ref_peak     <= '0;
    end else if (win_abort) begin
      eow_state <= EOW_IDLE;
      eow_done  <= 1'b0;
    end else begin
      eow_done <= 1'b0;
      case (eow_state)
        EOW_IDLE: begin
          if (eow_start) begin
            eow_trp      <= '0;
            eow_count    <= '0;
            ref_reported <= 1'b0;
            eow_state    <= EOW_NEXT;
          end
        end

        // reports
        EOW_NEXT: begin
          if (has_profile[eow_trp]) begin
            eow_state <= EOW_PEAK;
          end else if (last_trp) begin
            eow_state <= EOW_COMMIT;
          end else begin
            eow_trp <= eow_trp + 3'd1;
          end
        end
        EOW_PEAK: begin
          eow_count <= eow_count + 8'd1;
          if (count_end) begin
            eow_state <= EOW_PEAK_WAIT;
          end
        end
        EOW_PEAK_WAIT: begin
          if (peak_done) begin
            eow_state <= EOW_FIRST;
          end
        end
        EOW_FIRST: begin
          eow_count <= eow_count + 8'd1;
          if (count_end) begin
            eow_state <= EOW_FIRST_WAIT;
          end
        end
        EOW_FIRST_WAIT: begin
          if (first_done) begin
            eow_state <= EOW_REPORT;
          end
        end
        EOW_REPORT: begin
          if (eow_trp == win_cfg.ref_trp) begin
            ref_reported <= 1'b1;
            ref_peak     <= peak_tau;
          end
          if (last_trp) begin
            eow_state <= EOW_COMMIT;
          end else begin
            eow_trp   <= eow_trp + 3'd1;
            eow_state <= EOW_NEXT;
          end
        end

        // release, then compression
        EOW_COMMIT: begin
          eow_trp   <= '0;
          eow_count <= '0;
          eow_state <= has_profile[0] ? EOW_STORE : EOW_ZERO;
        end
        EOW_STORE, EOW_ZERO: begin
          eow_count <= eow_count + 8'd1;
          if (count_end) begin
            if (last_trp) begin
              eow_state <= EOW_DRAIN;
            end else begin
              eow_trp   <= eow_trp + 3'd1;
              eow_state <= has_profile[eow_trp + 3'd1] ? EOW_STORE : EOW_ZERO;
            end
          end
        end
        EOW_DRAIN: begin
          if (token_valid == '0 && !e1_valid && !cmp_valid && cmp_idle) begin
            eow_done  <= 1'b1;
            eow_state <= EOW_IDLE;
          end
        end
        default: begin
          eow_state <= EOW_IDLE;
        end
      endcase
    end
  end

  // tap tokens, delayed to meet the read data
  kind_t      token_kind [3];
  logic [7:0] token_tau [3];
  logic [2:0] token_trp [3];
  logic       token_last [3];
  logic       token_in_range [3];
  logic       token_issue;
  kind_t      issue_kind;

  assign token_issue = (eow_state == EOW_PEAK) || (eow_state == EOW_FIRST) || (eow_state == EOW_STORE)
                     || (eow_state == EOW_ZERO);

  always_comb begin
    case (eow_state)
      EOW_PEAK:  issue_kind = KIND_PEAK;
      EOW_FIRST: issue_kind = KIND_FIRST;
      EOW_STORE: issue_kind = KIND_STORE;
      default:   issue_kind = KIND_ZERO;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || win_abort) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[1:0], token_issue};
    end
  end

  always_ff @(posedge clk) begin
    token_kind[0]     <= issue_kind;
    token_tau[0]      <= eow_count;
    token_trp[0]      <= eow_trp;
    token_last[0]     <= count_end;
    token_in_range[0] <= ~range_limited | (eow_count < 8'd170);
    for (int s = 1; s < 3; s++) begin
      token_kind[s]     <= token_kind[s-1];
      token_tau[s]      <= token_tau[s-1];
      token_trp[s]      <= token_trp[s-1];
      token_last[s]     <= token_last[s-1];
      token_in_range[s] <= token_in_range[s-1];
    end
  end

  // accumulated tap from the read word
  kind_t       e1_kind;
  logic [7:0]  e1_tau;
  logic [2:0]  e1_trp;
  logic        e1_last;
  logic        e1_in_range;
  logic [31:0] e1_value;

  always_ff @(posedge clk) begin
    if (rst || win_abort) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= token_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    e1_kind     <= token_kind[2];
    e1_tau      <= token_tau[2];
    e1_trp      <= token_trp[2];
    e1_last     <= token_last[2];
    e1_in_range <= token_in_range[2];
    if (token_kind[2] == KIND_ZERO) begin
      e1_value <= '0;
    end else begin
      e1_value <= acc_word[32 * token_tau[2][2:0] +: 32];
    end
  end

  // peak search: pairs of taps, then a two-cycle running maximum
  logic [31:0] peak_candidate;
  logic [31:0] even_value;
  logic [7:0]  even_tau;
  logic        pair_valid;
  logic        pair_last;
  logic        pair_high_gt;
  logic        pair_high_eq;
  logic        pair_low_gt;
  logic [31:0] pair_odd;
  logic [31:0] pair_even;
  logic [7:0]  pair_tau;
  logic        pair_odd_wins;
  logic        best_valid;
  logic        best_last;
  logic [31:0] best_value;
  logic [7:0]  best_tau;
  logic        run_valid;
  logic        run_last;
  logic        run_high_gt;
  logic        run_high_eq;
  logic        run_low_gt;
  logic [31:0] run_value;
  logic [7:0]  run_tau;
  logic [31:0] peak_value;
  logic        e1_peak;

  assign e1_peak        = e1_valid & (e1_kind == KIND_PEAK);
  assign peak_candidate = e1_in_range ? e1_value : 32'd0;
  assign pair_odd_wins  = pair_high_gt | (pair_high_eq & pair_low_gt);

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      best_valid <= 1'b0;
      run_valid  <= 1'b0;
      peak_done  <= 1'b0;
    end else begin
      pair_valid <= e1_peak & e1_tau[0];
      best_valid <= pair_valid;
      run_valid  <= best_valid;
      peak_done  <= run_valid & run_last;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_peak && !e1_tau[0]) begin
      even_value <= peak_candidate;
      even_tau   <= e1_tau;
    end
    pair_last    <= e1_last;
    pair_high_gt <= peak_candidate[31:16] > even_value[31:16];
    pair_high_eq <= peak_candidate[31:16] == even_value[31:16];
    pair_low_gt  <= peak_candidate[15:0] > even_value[15:0];
    pair_odd     <= peak_candidate;
    pair_even    <= even_value;
    pair_tau     <= even_tau;
    best_last    <= pair_last;
    best_value   <= pair_odd_wins ? pair_odd : pair_even;
    best_tau     <= {pair_tau[7:1], pair_odd_wins};
    run_last     <= best_last;
    run_high_gt  <= best_value[31:16] > peak_value[31:16];
    run_high_eq  <= best_value[31:16] == peak_value[31:16];
    run_low_gt   <= best_value[15:0] > peak_value[15:0];
    run_value    <= best_value;
    run_tau      <= best_tau;
  end

  // the running maximum closes its loop in two cycles, so pairs must come no closer
  pair_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0 || rst_core_n !== 1'b1) best_valid |=> !best_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_value <= '0;
      peak_tau   <= '0;
    end else if (eow_state != EOW_PEAK && eow_state != EOW_PEAK_WAIT && eow_state != EOW_FIRST
                 && eow_state != EOW_FIRST_WAIT) begin
      peak_value <= '0;
      peak_tau   <= '0;
    end else if (run_valid && (run_high_gt || (run_high_eq && run_low_gt))) begin
      peak_value <= run_value;
      peak_tau   <= run_tau;
    end
  end

  // first arrival: compare against the threshold
  logic [31:0] threshold;
  logic        e1_first;
  logic        cross_valid;
  logic        cross_last;
  logic        cross_high_gt;
  logic        cross_high_eq;
  logic        cross_low_ge;
  logic [7:0]  cross_tau;
  logic        found;
  logic [7:0]  first_tau;

  assign e1_first = e1_valid & (e1_kind == KIND_FIRST);

  always_ff @(posedge clk) begin
    if (eow_state == EOW_PEAK_WAIT) begin
      threshold <= peak_value >> win_cfg.thr_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_valid <= 1'b0;
      first_done  <= 1'b0;
    end else begin
      cross_valid <= e1_first;
      first_done  <= cross_valid & cross_last;
    end
  end

  always_ff @(posedge clk) begin
    cross_last    <= e1_last;
    cross_high_gt <= e1_value[31:16] > threshold[31:16];
    cross_high_eq <= e1_value[31:16] == threshold[31:16];
    cross_low_ge  <= e1_value[15:0] >= threshold[15:0];
    cross_tau     <= e1_tau;
  end

  always_ff @(posedge clk) begin
    if (rst || eow_state == EOW_PEAK_WAIT) begin
      found     <= 1'b0;
      first_tau <= '0;
    end else if (cross_valid && !found && (cross_high_gt || (cross_high_eq && cross_low_ge))) begin
      found     <= 1'b1;
      first_tau <= cross_tau;
    end
  end

  // tap stream to compression
  always_ff @(posedge clk) begin
    if (rst || win_abort) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= e1_valid & ((e1_kind == KIND_STORE) | (e1_kind == KIND_ZERO));
    end
  end

  always_ff @(posedge clk) begin
    cmp_trp   <= e1_trp;
    cmp_tau   <= e1_tau;
    cmp_value <= e1_value;
    cmp_has   <= (e1_kind == KIND_STORE);
  end

  // report port enable
  // The port has its own copy of the core reset chain, because the core reset reaches the queue only from the
  // first to third clk_core edge after the restart. rpt_valid and the pop stay low from the assertion of
  // rst_core_n through the fourth edge after it. report_delay[0] can catch the assertion in its setup window, as
  // the core chain's first plain stage can, and report_sync_n masks it until two edges have reloaded it.
  logic       report_sync_n;
  logic [1:0] report_delay;
  logic       report_open;

  rst_sync u_report_sync (
    .clk       (clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (report_sync_n)
  );

  always_ff @(posedge clk) begin
    report_delay <= {report_delay[0], report_sync_n};
  end

  assign report_open = report_sync_n & (&report_delay);

  // report queue
  logic [63:0] report;
  logic        queue_nonempty;
  logic        queue_full;

  assign report = {eow_trp, pred_valid, acc_exp[eow_trp][3:0], first_tau, peak_tau,
                   profile_count[eow_trp], peak_value};

  pwr_queue #(
    .DEPTH (8),
    .WIDTH (64)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (push_report),
    .push_data (report),
    .commit    (eow_commit),
    .discard   (win_abort),
    .pop       (rpt_ready & report_open),
    .head      (rpt_data),
    .nonempty  (queue_nonempty),
    .full      (queue_full)
  );

  assign rpt_valid = queue_nonempty & report_open;

  // dropped reports, counted when the window's reports are released
  logic [3:0]  drops_held;
  logic [16:0] drops_sum;

  assign drops_sum = {1'b0, report_drops} + {13'd0, drops_held};

  always_ff @(posedge clk) begin
    if (rst || win_abort) begin
      drops_held <= '0;
    end else if (eow_commit) begin
      drops_held <= '0;
    end else if (push_report && queue_full) begin
      drops_held <= drops_held + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_report_drop <= 1'b0;
      report_drops   <= '0;
    end else if (eow_commit && !win_abort && drops_held != '0) begin
      ev_report_drop <= ~ev_report_drop;
      report_drops   <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
    end
  end

endmodule
