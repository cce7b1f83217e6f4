// Drift predictor
module drift
  import ibiza_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        n_half,
  input  win_cfg_t    win_cfg,
  input  logic [11:0] ref_w0,
  input  logic [23:0] sleep_gray,
  input  logic        sleep_restart,
  output logic        restart_clear,
  input  logic        win_start,
  input  logic        win_end,
  input  logic        ref_reported,
  input  logic [7:0]  ref_peak,
  output logic [31:0] phase_step,
  output logic        pred_valid,
  output logic [31:0] period,
  output logic [31:0] drift_word,
  output logic        ev_sleep_restart
);

  localparam logic [31:0] NOMINAL_PERIOD = 32'd37500 << 16;
  localparam logic [23:0] PHASE_FACTOR   = 24'd52429;

  // window events; the prediction starts a cycle later to keep the fan-out of win_start local
  logic       start_pulse;
  logic       end_pulse;
  logic       end_reported;
  logic [7:0] end_peak;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pulse <= 1'b0;
      end_pulse   <= 1'b0;
    end else begin
      start_pulse <= win_start;
      end_pulse   <= win_end;
    end
  end

  always_ff @(posedge clk) begin
    if (win_end) begin
      end_reported <= ref_reported;
      end_peak     <= ref_peak;
    end
  end

  // Keep the window's rate for its end steps, because clk_sel may change once
  // the reports are released.
  logic window_half;

  always_ff @(posedge clk) begin
    if (win_start) begin
      window_half <= n_half;
    end
  end

  // sleep domain inputs
  logic [23:0] gray_sync;
  logic        restart_sync;

  sync_bits #(
    .WIDTH  (24),
    .STAGES (2)
  ) u_gray_sync (
    .clk (clk),
    .rst (rst),
    .d   (sleep_gray),
    .q   (gray_sync)
  );

  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_restart_sync (
    .clk (clk),
    .rst (rst),
    .d   (sleep_restart),
    .q   (restart_sync)
  );

  // Sleep count and restart flag, in step one stage after their synchronisers.
  // The count takes a value only when two samples agree, so it never holds a
  // mix of the bits that the counter's reset clears at one edge.
  logic [23:0] gray_last;
  logic [23:0] sleep_count;
  logic        sleep_tick;
  logic [23:0] gray_binary;
  logic        restart_last;
  logic        restart_now;
  logic        count_cleared;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      gray_binary[i] = ^(gray_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gray_last    <= '0;
      sleep_count  <= '0;
      sleep_tick   <= 1'b0;
      restart_last <= 1'b0;
      restart_now  <= 1'b0;
    end else begin
      gray_last    <= gray_sync;
      restart_last <= restart_sync;
      restart_now  <= restart_last;
      sleep_tick   <= 1'b0;
      if (gray_sync == gray_last) begin
        sleep_count <= gray_binary;
        sleep_tick  <= (gray_binary != sleep_count);
      end
    end
  end

  // A zero count while the restart is pending is the sleep reset's, which
  // holds the counter until its fifth edge after the release.
  assign count_cleared = restart_now & (sleep_count == 24'd0);

  // window start bookkeeping
  logic [23:0] start_count;
  logic        start_known;
  logic        measured;
  logic        restart_seen;
  logic        prediction_ok;
  logic [23:0] sleep_delta;
  logic        meas_done;
  logic        end_apply_meas;

  // The clear request stays high until the flag is seen low and then returns
  // to 0, so a core reset in between cannot clear a later restart. While it is
  // high the flag is not counted again.
  assign restart_seen  = restart_now & ~restart_clear;
  assign prediction_ok = start_known & measured & win_cfg.drift_en & ~restart_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_count      <= '0;
      start_known      <= 1'b0;
      measured         <= 1'b0;
      pred_valid       <= 1'b0;
      restart_clear    <= 1'b0;
      ev_sleep_restart <= 1'b0;
    end else begin
      if (win_start) begin
        start_count <= sleep_count;
        start_known <= 1'b1;
        pred_valid  <= prediction_ok;
        sleep_delta <= sleep_count - start_count;
      end else if (restart_clear && count_cleared) begin
        // a start ahead of the counter's reset takes the restarted value
        start_count <= '0;
      end
      if (win_start && restart_seen) begin
        ev_sleep_restart <= ~ev_sleep_restart;
        restart_clear    <= 1'b1;
        measured         <= 1'b0;
      end else begin
        if (restart_clear && !restart_now) begin
          restart_clear <= 1'b0;
        end
        if (end_apply_meas) begin
          measured <= 1'b1;
        end
      end
    end
  end

  // prediction: d = delta x (P_s - nominal), then the phase step
  typedef enum logic [1:0] {
    PRED_IDLE,
    PRED_LAUNCH,
    PRED_DRIFT,
    PRED_PHASE
  } pred_state_t;

  pred_state_t pred_state;
  logic [31:0] period_estimate;
  logic [32:0] period_offset;
  logic        mul_start;
  logic [47:0] mul_multiplicand;
  logic [23:0] mul_multiplier;
  logic [4:0]  mul_steps;
  logic        mul_done;
  logic [47:0] mul_product;
  logic [47:0] drift_full;

  assign period_offset = {1'b0, period_estimate} - {1'b0, NOMINAL_PERIOD};

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_state <= PRED_IDLE;
      mul_start  <= 1'b0;
      phase_step <= '0;
      drift_full <= '0;
    end else begin
      mul_start <= 1'b0;
      if (start_pulse) begin
        if (pred_valid) begin
          pred_state <= PRED_LAUNCH;
        end else begin
          pred_state <= PRED_IDLE;
          phase_step <= '0;
          drift_full <= '0;
        end
      end else begin
        case (pred_state)
          PRED_LAUNCH: begin
            mul_start        <= 1'b1;
            mul_multiplicand <= {{15{period_offset[32]}}, period_offset};
            mul_multiplier   <= sleep_delta;
            mul_steps        <= 5'd24;
            pred_state       <= PRED_DRIFT;
          end
          PRED_DRIFT: begin
            if (mul_done) begin
              drift_full       <= mul_product;
              mul_start        <= 1'b1;
              mul_multiplicand <= mul_product;
              mul_multiplier   <= PHASE_FACTOR;
              mul_steps        <= 5'd16;
              pred_state       <= PRED_PHASE;
            end
          end
          PRED_PHASE: begin
            if (mul_done) begin
              phase_step <= mul_product[46:15];
              pred_state <= PRED_IDLE;
            end
          end
          default: begin
            pred_state <= PRED_IDLE;
          end
        endcase
      end
    end
  end

  drift_mul u_mul (
    .clk          (clk),
    .rst          (rst),
    .start        (mul_start),
    .multiplicand (mul_multiplicand),
    .multiplier   (mul_multiplier),
    .steps        (mul_steps),
    .done         (mul_done),
    .product      (mul_product)
  );

  assign drift_word = drift_full[47:16];

  // period measurement over 2^m sleep periods
  typedef enum logic [2:0] {
    MEAS_IDLE,
    MEAS_WAIT,
    MEAS_COUNT,
    MEAS_SCALE,
    MEAS_DONE
  } meas_state_t;

  meas_state_t meas_state;
  logic [23:0] meas_cycles;
  logic [7:0]  meas_ticks;
  logic [7:0]  meas_target;
  logic        meas_last;
  logic [31:0] meas_period;
  logic [40:0] meas_scaled;

  assign meas_target = 8'd1 << win_cfg.meas_log2;
  assign meas_scaled = {17'd0, meas_cycles} << (5'd16 - 5'(win_cfg.meas_log2));
  assign meas_done   = (meas_state == MEAS_DONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      meas_state <= MEAS_IDLE;
    end else if (win_start) begin
      meas_state <= win_cfg.meas_en ? MEAS_WAIT : MEAS_IDLE;
    end else if (end_apply_meas) begin
      meas_state <= MEAS_IDLE;
    end else begin
      case (meas_state)
        MEAS_WAIT: begin
          if (sleep_tick && !count_cleared) begin
            meas_state <= MEAS_COUNT;
          end
        end
        MEAS_COUNT: begin
          if (count_cleared) begin
            meas_state <= MEAS_WAIT;
          end else if (sleep_tick && meas_last) begin
            meas_state <= MEAS_SCALE;
          end
        end
        MEAS_SCALE: begin
          meas_state <= MEAS_DONE;
        end
        default: begin
        end
      endcase
    end
  end

  // cycle and tick counts; ticks are thousands of cycles apart, so meas_last can lag by one
  always_ff @(posedge clk) begin
    meas_last <= (meas_ticks + 8'd1 == meas_target);
    if (meas_state == MEAS_WAIT) begin
      meas_cycles <= 24'd1;
      meas_ticks  <= 8'd0;
    end else if (meas_state == MEAS_COUNT && !(sleep_tick && meas_last)) begin
      if (meas_cycles != 24'hFF_FFFF) begin
        meas_cycles <= meas_cycles + 24'd1;
      end
      if (sleep_tick) begin
        meas_ticks <= meas_ticks + 8'd1;
      end
    end
    if (meas_state == MEAS_SCALE) begin
      meas_period <= n_half ? {meas_scaled[30:0], 1'b0} : meas_scaled[31:0];
    end
  end

  // end of window: the new measurement, then the rate correction
  typedef enum logic [2:0] {
    END_IDLE,
    END_POSITION,
    END_RESIDUAL,
    END_SCALE,
    END_ADD_LOW,
    END_ADD_HIGH
  } end_state_t;

  end_state_t         end_state;
  logic               reference_known;
  logic               end_correct;
  logic               end_reference;
  logic [12:0]        end_position;
  logic [16:0]        end_clocks;
  logic [16:0]        reference_clocks;
  logic signed [19:0] residual;
  logic [31:0]        correction;
  logic [16:0]        low_sum;
  logic signed [35:0] residual_wide;

  assign residual_wide  = 36'(residual) <<< 16;
  assign end_apply_meas = (end_state == END_IDLE) & end_pulse & meas_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_state        <= END_IDLE;
      reference_known  <= 1'b0;
      reference_clocks <= '0;
    end else begin
      case (end_state)
        END_IDLE: begin
          if (end_pulse) begin
            end_correct   <= pred_valid & end_reported & reference_known;
            end_reference <= end_reported;
            end_state     <= END_POSITION;
          end
        end
        END_POSITION: begin
          end_state <= END_RESIDUAL;
        end
        END_RESIDUAL: begin
          residual <= 20'($signed({1'b0, end_clocks}) - $signed({1'b0, reference_clocks}));
          if (end_reference) begin
            reference_clocks <= end_clocks;
            reference_known  <= 1'b1;
          end
          end_state <= END_SCALE;
        end
        END_SCALE: begin
          end_state <= END_ADD_LOW;
        end
        END_ADD_LOW: begin
          end_state <= END_ADD_HIGH;
        end
        END_ADD_HIGH: begin
          end_state <= END_IDLE;
        end
        default: begin
          end_state <= END_IDLE;
        end
      endcase
    end
  end

  // Correction pipeline, one stage per state above; the residual holds it
  // steady. A late peak means that the estimate is too long, so the scaled
  // residual is subtracted as its inverse plus one.
  always_ff @(posedge clk) begin
    end_position <= {1'b0, ref_w0} + {5'd0, end_peak};
    if (window_half) begin
      end_clocks <= 17'({end_position, 4'd0}) + 17'({end_position, 2'd0});
    end else begin
      end_clocks <= 17'({end_position, 3'd0}) + 17'({end_position, 1'd0});
    end
    correction <= 32'(residual_wide >>> win_cfg.gain_shift);
    low_sum    <= {1'b0, period_estimate[15:0]} + {1'b0, ~correction[15:0]} + 17'd1;
  end

  // Period estimate. The core reset is the only reset that reaches this unit,
  // so it also returns the estimate to its nominal value.
  always_ff @(posedge clk) begin
    if (rst) begin
      period_estimate <= NOMINAL_PERIOD;
    end else if (end_apply_meas) begin
      period_estimate <= meas_period;
    end else if (end_state == END_ADD_HIGH && end_correct) begin
      period_estimate <= {period_estimate[31:16] + ~correction[31:16] + {15'd0, low_sum[16]}, low_sum[15:0]};
    end
  end

  assign period = period_estimate;

endmodule
