// Window controller and symbol scheduler
module ctx
  import ibiza_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   n_half,
  input  trp_cfg_t [NUM_TRP-1:0] trp_cfg,
  input  win_cfg_t               win_cfg,
  input  logic                   cmd_start,
  input  logic                   cmd_end,
  input  logic                   clk_sel_changed,
  output logic                   win_active,
  output logic                   win_start,
  output logic                   win_end,
  output logic                   win_abort,
  output logic                   capture_en,
  input  logic                   sos_seen,
  output logic                   close_half,
  output logic                   rd_en,
  output logic [8:0]             rd_addr,
  input  logic                   rd_valid,
  input  logic [255:0]           rd_data,
  output logic                   hw_valid,
  output logic                   hw_last,
  output logic [11:0]            hw_index,
  output logic [1:0]             hw_use,
  output logic [1:0]             hw_lane0,
  output logic [1:0]             hw_lane1,
  output logic [31:0]            hw_re0,
  output logic [31:0]            hw_re1,
  output logic                   ifft_start,
  output logic                   ifft_abort,
  output logic [2:0]             ifft_trp,
  output logic [11:0]            ifft_w0,
  input  logic                   ifft_idle,
  input  logic                   acc_done,
  output logic                   eow_start,
  input  logic                   eow_commit,
  input  logic                   eow_done,
  output logic                   ev_overrun,
  output logic                   ev_clk_abort,
  output logic                   ev_window_done,
  output logic [15:0]            window_count,
  output logic [15:0]            max_profile
);

  // window states
  typedef enum logic [2:0] {
    W_IDLE,
    W_RUN,
    W_CLOSE,
    W_FINISH,
    W_EOW,
    W_STORE
  } win_state_t;

  // scheduler states
  typedef enum logic [3:0] {
    S_IDLE,
    S_OFFSET,
    S_MASK,
    S_PICK,
    S_SETUP,
    S_PARAM,
    S_GOLD,
    S_LOAD,
    S_WAIT
  } sched_state_t;

  win_state_t   win_state;
  sched_state_t sched_state;

  // symbol of the window being captured, as slot and symbol within the slot
  logic       symbol_open;
  logic [7:0] symbol_count;
  logic [3:0] capture_l;
  logic [4:0] capture_slot;
  logic [3:0] next_l;
  logic [4:0] next_slot;

  assign next_l    = (capture_l == 4'd13) ? 4'd0 : capture_l + 4'd1;
  assign next_slot = (capture_l != 4'd13) ? capture_slot :
                     (capture_slot == 5'd19) ? 5'd0 : capture_slot + 5'd1;

  // one symbol time after the last counted re_sos
  // The timer loads the symbol time less two, because it starts the cycle
  // after the re_sos and capture_en falls the cycle after it expires. The last
  // RE taken then comes one cycle before the symbol time is up.
  logic        timer_on;
  logic [15:0] timer;
  logic        timer_done;

  assign timer_done = timer_on & (timer == 16'd0);

  // window events
  logic       abort_window;
  logic       count_end;
  logic       boundary;
  logic       final_boundary;

  // Once the reports are released the window can no longer be aborted, and
  // the compression completes at the new rate.
  assign abort_window = clk_sel_changed & (win_state != W_IDLE) & (win_state != W_STORE);
  assign win_abort    = abort_window;
  assign count_end    = (win_cfg.sym_count != 8'd0) & (symbol_count == win_cfg.sym_count);

  always_comb begin
    boundary       = 1'b0;
    final_boundary = 1'b0;
    case (win_state)
      W_RUN: begin
        boundary       = sos_seen;
        final_boundary = sos_seen & (count_end | cmd_end | timer_done);
      end
      W_CLOSE: begin
        boundary       = 1'b1;
        final_boundary = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Boundary and abort reach the scheduler one cycle late, so that the
  // sos_seen and clk_sel_changed inputs do not drive its wide resets.
  logic       queue_symbol;
  logic       queue_late;
  logic [3:0] queue_l;
  logic [4:0] queue_slot;
  logic       abort_late;

  assign queue_symbol = boundary & symbol_open & ~abort_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_late <= 1'b0;
      abort_late <= 1'b0;
    end else begin
      queue_late <= queue_symbol;
      abort_late <= abort_window;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_symbol) begin
      queue_l    <= capture_l;
      queue_slot <= capture_slot;
    end
  end

  // scheduler state seen by the window
  logic       pending;
  logic [7:0] occupied;
  logic       sched_idle;
  logic       unfinished;
  logic       abandon;

  assign sched_idle = (sched_state == S_IDLE) & ~pending & ~queue_late;
  assign unfinished = pending
                    | (sched_state == S_OFFSET)
                    | (sched_state == S_MASK)
                    | (sched_state == S_SETUP)
                    | (sched_state == S_PARAM)
                    | (sched_state == S_GOLD)
                    | (sched_state == S_LOAD)
                    | (((sched_state == S_PICK) || (sched_state == S_WAIT)) && (occupied != 8'd0));
  assign abandon    = (sched_state == S_SETUP)
                    | (sched_state == S_PARAM)
                    | (sched_state == S_GOLD)
                    | (sched_state == S_LOAD);

  // window sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      win_state      <= W_IDLE;
      win_active     <= 1'b0;
      win_start      <= 1'b0;
      win_end        <= 1'b0;
      capture_en     <= 1'b0;
      close_half     <= 1'b0;
      eow_start      <= 1'b0;
      ev_clk_abort   <= 1'b0;
      ev_window_done <= 1'b0;
      window_count   <= '0;
      symbol_open    <= 1'b0;
      symbol_count   <= '0;
      capture_l      <= '0;
      capture_slot   <= '0;
      timer_on       <= 1'b0;
      timer          <= '0;
    end else begin
      win_start  <= 1'b0;
      win_end    <= 1'b0;
      close_half <= 1'b0;
      eow_start  <= 1'b0;

      if (timer_on) begin
        timer <= timer - 16'd1;
      end

      if (boundary) begin
        symbol_open <= 1'b1;
        if (symbol_open) begin
          capture_l    <= next_l;
          capture_slot <= next_slot;
        end
      end

      if (abort_window) begin
        win_state    <= W_IDLE;
        win_active   <= 1'b0;
        capture_en   <= 1'b0;
        timer_on     <= 1'b0;
        ev_clk_abort <= ~ev_clk_abort;
      end else begin
        case (win_state)
          W_IDLE: begin
            if (cmd_start) begin
              win_state    <= W_RUN;
              win_active   <= 1'b1;
              win_start    <= 1'b1;
              capture_en   <= 1'b1;
              symbol_open  <= 1'b0;
              symbol_count <= '0;
              capture_l    <= win_cfg.l0;
              capture_slot <= win_cfg.slot0;
              timer_on     <= 1'b0;
            end
          end

          W_RUN: begin
            if (final_boundary) begin
              win_state  <= W_FINISH;
              capture_en <= 1'b0;
              timer_on   <= 1'b0;
            end else if (sos_seen) begin
              if (symbol_count != 8'hff) begin
                symbol_count <= symbol_count + 8'd1;
              end
              if (win_cfg.sym_count != 8'd0 && symbol_count + 8'd1 == win_cfg.sym_count) begin
                timer_on <= 1'b1;
                timer    <= n_half ? 16'd21918 : 16'd43838;
              end
            end else if (cmd_end || timer_done) begin
              win_state  <= W_CLOSE;
              capture_en <= 1'b0;
              timer_on   <= 1'b0;
            end
          end

          // close the half being written
          W_CLOSE: begin
            win_state  <= W_FINISH;
            close_half <= 1'b1;
          end

          W_FINISH: begin
            if (sched_idle) begin
              win_state <= W_EOW;
              eow_start <= 1'b1;
            end
          end

          W_EOW: begin
            if (eow_commit) begin
              win_state <= W_STORE;
              win_end   <= 1'b1;
            end
          end

          W_STORE: begin
            if (eow_done) begin
              win_state      <= W_IDLE;
              win_active     <= 1'b0;
              ev_window_done <= ~ev_window_done;
              window_count   <= window_count + 16'd1;
            end
          end

          default: begin
            win_state <= W_IDLE;
          end
        endcase
      end
    end
  end

  // symbol queue
  logic [3:0] pending_l;
  logic [4:0] pending_slot;
  logic [3:0] process_l;
  logic [4:0] process_slot;

  always_ff @(posedge clk) begin
    if (queue_late) begin
      pending_l    <= queue_l;
      pending_slot <= queue_slot;
    end
    if (sched_state == S_IDLE && pending && !queue_late) begin
      process_l    <= pending_l;
      process_slot <= pending_slot;
    end
  end

  // symbol index of each TRP within its PRS resource
  function automatic logic [3:0] prs_symbol(input logic [3:0] l, input logic [3:0] l_start);
    if (l >= l_start) begin
      return l - l_start;
    end
    return l + 4'd14 - l_start;
  endfunction

  function automatic logic [3:0] prs_length(input logic [1:0] code);
    case (code)
      2'd0:    return 4'd2;
      2'd1:    return 4'd4;
      2'd2:    return 4'd6;
      default: return 4'd12;
    endcase
  endfunction

  logic [3:0] offset [NUM_TRP];

  always_ff @(posedge clk) begin
    if (sched_state == S_OFFSET) begin
      for (int trp = 0; trp < NUM_TRP; trp++) begin
        offset[trp] <= prs_symbol(process_l, trp_cfg[trp].l_start);
      end
    end
  end

  // lowest remaining TRP
  logic [2:0] first_trp;

  always_comb begin
    first_trp = '0;
    for (int trp = NUM_TRP - 1; trp >= 0; trp--) begin
      if (occupied[trp]) begin
        first_trp = 3'(trp);
      end
    end
  end

  // comb offset tables
  // Each table has 2^n entries, so that every index reads a defined value. The entries past the comb size are
  // read only at symbol offsets of 12 and more, which a PRS of at most 12 symbols never gives, and hold zero.
  function automatic logic [3:0] comb_table(input logic [1:0] comb, input logic [3:0] index);
    logic [3:0] t4  [4];
    logic [3:0] t6  [8];
    logic [3:0] t12 [16];
    t4  = '{4'd0, 4'd2, 4'd1, 4'd3};
    t6  = '{4'd0, 4'd3, 4'd1, 4'd4, 4'd2, 4'd5, 4'd0, 4'd0};
    t12 = '{4'd0, 4'd6, 4'd3, 4'd9, 4'd1, 4'd7, 4'd4, 4'd10, 4'd2, 4'd8, 4'd5, 4'd11, 4'd0, 4'd0, 4'd0, 4'd0};
    case (comb)
      2'd0:    return {3'd0, index[0]};
      2'd1:    return t4[index[1:0]];
      2'd2:    return (index >= 4'd6) ? t6[3'(index - 4'd6)] : t6[index[2:0]];
      default: return t12[index];
    endcase
  endfunction

  // selected TRP
  logic [2:0]  trp;
  trp_cfg_t    cfg;
  logic [3:0]  cfg_offset;
  logic [3:0]  table_value;
  logic [4:0]  comb_size;
  logic [4:0]  prime_sum;
  logic [3:0]  k_prime;
  logic [11:0] re_count;

  always_comb begin
    case (cfg.comb)
      2'd0:    comb_size = 5'd2;
      2'd1:    comb_size = 5'd4;
      2'd2:    comb_size = 5'd6;
      default: comb_size = 5'd12;
    endcase
  end

  assign prime_sum = {1'b0, cfg.comb_offset} + {1'b0, table_value};

  always_ff @(posedge clk) begin
    if (sched_state == S_SETUP) begin
      cfg        <= trp_cfg[trp];
      cfg_offset <= offset[trp];
    end
    if (sched_state == S_PARAM) begin
      table_value <= comb_table(cfg.comb, cfg_offset);
      case (cfg.comb)
        2'd0:    re_count <= {1'b0, cfg.n_prb, 2'd0} + {2'd0, cfg.n_prb, 1'b0};
        2'd1:    re_count <= {2'd0, cfg.n_prb, 1'b0} + {3'd0, cfg.n_prb};
        2'd2:    re_count <= {2'd0, cfg.n_prb, 1'b0};
        default: re_count <= {3'd0, cfg.n_prb};
      endcase
    end
    if (sched_state == S_GOLD) begin
      k_prime <= (prime_sum >= comb_size) ? 4'(prime_sum - comb_size) : prime_sum[3:0];
    end
  end

  // Gold sequence
  logic       gold_start;
  logic       gold_stop;
  logic       gold_ready;
  logic [1:0] gold_take;
  logic [3:0] gold_bits;

  assign gold_start = sched_state == S_PARAM;

  ctx_gold u_gold (
    .clk   (clk),
    .rst   (rst),
    .start (gold_start),
    .stop  (gold_stop),
    .n_id  (cfg.n_id),
    .n_s   (process_slot),
    .l     (process_l),
    .ready (gold_ready),
    .take  (gold_take),
    .bits  (gold_bits)
  );

  // load stream
  logic load_start;
  logic load_abort;
  logic load_done;

  ctx_load u_load (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .n_half    (n_half),
    .start     (load_start),
    .abort     (load_abort),
    .comb      (cfg.comb),
    .k_prime   (k_prime),
    .k_start   (cfg.k_start),
    .re_count  (re_count),
    .done      (load_done),
    .gold_take (gold_take),
    .gold_bits (gold_bits),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .hw_valid  (hw_valid),
    .hw_last   (hw_last),
    .hw_index  (hw_index),
    .hw_use    (hw_use),
    .hw_lane0  (hw_lane0),
    .hw_lane1  (hw_lane1),
    .hw_re0    (hw_re0),
    .hw_re1    (hw_re1)
  );

  // scheduler
  logic        overrun;
  logic        gold_go;
  logic [15:0] profile_cycles;
  logic [15:0] profile_last;
  logic        profile_check;

  assign overrun    = queue_late & unfinished;
  assign gold_go    = (sched_state == S_GOLD) & gold_ready & ifft_idle;
  assign load_start = gold_go & ~overrun & ~abort_late;
  assign gold_stop  = (abort_late | overrun) & abandon;
  assign load_abort = gold_stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      sched_state   <= S_IDLE;
      pending       <= 1'b0;
      occupied      <= '0;
      trp           <= '0;
      ifft_start    <= 1'b0;
      ifft_abort    <= 1'b0;
      ifft_trp      <= '0;
      ifft_w0       <= '0;
      ev_overrun    <= 1'b0;
      profile_check <= 1'b0;
    end else begin
      ifft_start    <= 1'b0;
      ifft_abort    <= 1'b0;
      profile_check <= 1'b0;

      if (abort_late) begin
        sched_state <= S_IDLE;
        pending     <= 1'b0;
        occupied    <= '0;
        if (sched_state == S_LOAD || sched_state == S_WAIT) begin
          ifft_abort <= 1'b1;
        end
      end else if (overrun) begin
        // drop the work that needs the swapped half
        ev_overrun <= ~ev_overrun;
        pending    <= 1'b1;
        occupied   <= '0;
        if (sched_state == S_LOAD) begin
          ifft_abort <= 1'b1;
        end
        if (sched_state == S_WAIT && acc_done) begin
          profile_check <= 1'b1;
        end
        if (sched_state != S_WAIT || acc_done) begin
          sched_state <= S_IDLE;
        end
      end else begin
        if (queue_late) begin
          pending <= 1'b1;
        end
        case (sched_state)
          S_IDLE: begin
            if (pending) begin
              pending     <= 1'b0;
              sched_state <= S_OFFSET;
            end
          end
          S_OFFSET: begin
            sched_state <= S_MASK;
          end
          S_MASK: begin
            for (int index = 0; index < NUM_TRP; index++) begin
              occupied[index] <= trp_cfg[index].enable & (offset[index] < prs_length(trp_cfg[index].l_prs));
            end
            sched_state <= S_PICK;
          end
          S_PICK: begin
            if (occupied == 8'd0) begin
              sched_state <= S_IDLE;
            end else begin
              trp                 <= first_trp;
              occupied[first_trp] <= 1'b0;
              sched_state         <= S_SETUP;
            end
          end
          S_SETUP: begin
            sched_state <= S_PARAM;
          end
          S_PARAM: begin
            sched_state <= S_GOLD;
          end
          S_GOLD: begin
            if (gold_go) begin
              ifft_start  <= 1'b1;
              ifft_trp    <= trp;
              ifft_w0     <= cfg.w0;
              sched_state <= S_LOAD;
            end
          end
          S_LOAD: begin
            if (load_done) begin
              sched_state <= S_WAIT;
            end
          end
          S_WAIT: begin
            if (acc_done) begin
              profile_check <= 1'b1;
              sched_state   <= S_PICK;
            end
          end
          default: begin
            sched_state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // profile time from the pick of a TRP to its acc_done
  always_ff @(posedge clk) begin
    if (rst) begin
      profile_cycles <= '0;
      profile_last   <= '0;
      max_profile    <= '0;
    end else begin
      if (sched_state == S_PICK) begin
        profile_cycles <= 16'd1;
      end else if (profile_cycles != 16'hffff) begin
        profile_cycles <= profile_cycles + 16'd1;
      end
      if (sched_state == S_WAIT && acc_done) begin
        profile_last <= profile_cycles;
      end
      if (profile_check && profile_last > max_profile) begin
        max_profile <= profile_last;
      end
    end
  end

endmodule
