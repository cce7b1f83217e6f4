// Register interface, core side
module axi_regs_core
  import ibiza_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   rst_core_n,
  input  logic                   aresetn,
  input  logic                   test_mode,
  input  logic                   scan_en,

  input  logic                   request,
  input  logic                   request_ps,
  input  logic [2:0]             request_cmd,
  input  logic [7:0]             request_ps_addr,
  input  logic [1:0]             request_ps_word,
  input  trp_cfg_t [NUM_TRP-1:0] hold_trp,
  input  win_cfg_t               hold_win,
  output logic                   answer,
  output logic [2:0]             answer_ok,
  output logic [31:0]            answer_data,
  output logic                   answer_due,

  output logic                   status_request,
  output core_status_t           status_held,
  input  logic                   status_ack,

  output logic                   activity,
  input  logic                   cancel,

  output trp_cfg_t [NUM_TRP-1:0] trp_cfg,
  output win_cfg_t               win_cfg,
  input  logic                   win_active,
  output logic                   cmd_start,
  output logic                   cmd_end,
  input  core_status_t           core_status,
  output logic                   ps_rd_req,
  output logic [7:0]             ps_rd_addr,
  input  logic                   ps_rd_ack,
  input  logic [127:0]           ps_rd_data
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_COMMIT,
    STATE_CHECK,
    STATE_START,
    STATE_DUE,
    STATE_LAST,
    STATE_ANSWER,
    STATE_PS_ISSUE,
    STATE_PS_WAIT
  } state_t;

  // resets of the link
  logic core_alive_n;
  logic axi_alive_n;
  logic run_n;
  logic link_rst;

  rst_sync #(.STAGES(2)) u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_alive_n)
  );

  rst_sync #(.STAGES(2)) u_axi_sync (
    .clk       (clk),
    .rst_n_in  (aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_alive_n)
  );

  rst_sync #(.STAGES(2)) u_run_sync (
    .clk       (clk),
    .rst_n_in  (~cancel),
    .test_mode (test_mode),
    .rst_n_out (run_n)
  );

  assign link_rst = core_rst | ~core_alive_n | ~axi_alive_n | ~run_n;

  // The status word carries no request of software's, so aresetn leaves its
  // handshake running and the AXI side's copy follows the core through it.
  logic status_rst;

  assign status_rst = core_rst | ~core_alive_n | ~run_n;

  // activity toggle, only while the core is out of reset
  logic [1:0] activity_count;
  logic       activity_enable;

  assign activity_enable = core_alive_n & ~core_rst;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      activity_count <= '0;
      activity       <= 1'b0;
    end else if (activity_enable) begin
      activity_count <= activity_count + 2'd1;
      if (activity_count == 2'd3) begin
        activity <= ~activity;
      end
    end
  end

  // crossings from aclk
  logic request_seen;
  logic status_ack_seen;

  sync_bits u_request_sync (
    .clk (clk),
    .rst (link_rst),
    .d   (request),
    .q   (request_seen)
  );

  sync_bits u_status_ack_sync (
    .clk (clk),
    .rst (status_rst),
    .d   (status_ack),
    .q   (status_ack_seen)
  );

  // status word toward aclk
  always_ff @(posedge clk) begin
    if (status_rst) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_ack_seen) begin
      status_request <= 1'b1;
    end else if (status_request && status_ack_seen) begin
      status_request <= 1'b0;
    end
  end

  // Collect the units' event toggles as pending flags, so that two events
  // between two status words cannot cancel; a word carries the flags raised
  // since the previous word.
  logic [5:0] event_toggle;
  logic [5:0] event_toggle_last;
  logic [5:0] event_change;
  logic [6:0] event_pending;
  logic [6:0] event_word;
  logic       status_sample;

  assign event_toggle  = {core_status.ev_report_drop,
                          core_status.ev_sleep_restart,
                          core_status.ev_clk_abort,
                          core_status.ev_re_order,
                          core_status.ev_overrun,
                          core_status.ev_window_done};
  assign event_change  = event_toggle ^ event_toggle_last;

  // An empty window is a window-done event taken while pwr shows no profile.
  // The profiles are cleared only by the next window start, at least two
  // cycles after the flip, so the level still belongs to the window that
  // flipped.
  assign event_word    = event_pending | {event_change[0] & core_status.ev_empty_window, event_change};
  assign status_sample = !status_request && !status_ack_seen;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      event_toggle_last <= '0;
      event_pending     <= '0;
    end else begin
      event_toggle_last <= event_toggle;
      if (status_sample) begin
        event_pending <= '0;
      end else begin
        event_pending <= event_word;
      end
    end
  end

  // sample a fresh word each time a request is raised
  logic status_en;
  logic status_clk;

  assign status_en = core_rst | status_sample;

  clk_gate u_status_gate (
    .clk     (clk),
    .en      (status_en),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (core_rst) begin
      status_held <= '0;
    end else begin
      status_held                  <= core_status;
      status_held.ev_report_drop   <= event_word[5];
      status_held.ev_empty_window  <= event_word[6];
      status_held.ev_sleep_restart <= event_word[4];
      status_held.ev_clk_abort     <= event_word[3];
      status_held.ev_re_order      <= event_word[2];
      status_held.ev_overrun       <= event_word[1];
      status_held.ev_window_done   <= event_word[0];
    end
  end

  // command and read sequencer
  state_t      state;
  logic [2:0]  op_cmd;
  logic [7:0]  op_ps_addr;
  logic [1:0]  op_ps_word;
  logic        commit_ok;
  logic        start_ok;
  logic        end_ok;
  logic        committed;
  logic        check_start;
  logic        check_done;
  logic        check_pass;
  logic        ps_busy;
  logic        answer_raise;
  logic [1:0]  answer_hold;

  // take the request's fields
  always_ff @(posedge clk) begin
    if (link_rst) begin
      op_cmd     <= '0;
      op_ps_addr <= '0;
      op_ps_word <= '0;
    end else if (state == STATE_IDLE && request_seen && !answer) begin
      op_cmd     <= request_cmd;
      op_ps_addr <= request_ps_addr;
      op_ps_word <= request_ps_word;
    end
  end

  // Verdicts, in the order COMMIT, START, END
  assign start_ok = op_cmd[1] & ~win_active & (committed | commit_ok);
  assign end_ok   = op_cmd[2] & (win_active | start_ok);

  // A command acts only at the edge that raises its answer, so a stop of
  // clk_core cannot split the two. The verdict and answer_due are set two
  // edges earlier, because after a restart the core still takes two edges
  // before the withdrawn request and the cancel reach it. A command stopped
  // with answer_due high therefore acts at the restart, and the AXI side
  // answers it from the verdict.
  assign answer_raise = (state == STATE_LAST) & request_seen & ~link_rst;

  always_ff @(posedge clk) begin
    if (link_rst) begin
      state       <= STATE_IDLE;
      commit_ok   <= 1'b0;
      check_start <= 1'b0;
      answer_due  <= 1'b0;
    end else begin
      check_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (request_seen && !answer) begin
            commit_ok <= 1'b0;
            state     <= request_ps ? STATE_PS_ISSUE : STATE_COMMIT;
          end
        end
        STATE_COMMIT: begin
          if (!op_cmd[0] || win_active) begin
            state <= STATE_START;
          end else begin
            check_start <= 1'b1;
            state       <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          if (check_done) begin
            commit_ok <= check_pass;
            state     <= STATE_START;
          end
        end
        STATE_START: begin
          answer_ok  <= {end_ok, start_ok, commit_ok};
          answer_due <= 1'b1;
          state      <= STATE_DUE;
        end
        STATE_DUE: begin
          state <= STATE_LAST;
        end
        STATE_LAST: begin
          answer_due <= 1'b0;
          state      <= STATE_IDLE;
        end
        STATE_ANSWER: begin
          state <= STATE_IDLE;
        end
        STATE_PS_ISSUE: begin
          if (!ps_busy) begin
            state <= STATE_PS_WAIT;
          end
        end
        STATE_PS_WAIT: begin
          if (ps_rd_ack) begin
            answer_data <= ps_rd_data[32*op_ps_word +: 32];
            state       <= STATE_ANSWER;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Hold the answer until the request falls, and for four edges at least, so
  // that aclk sees it even when the request was withdrawn just before.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      answer      <= 1'b0;
      answer_hold <= '0;
    end else if (answer_raise || (state == STATE_ANSWER && request_seen && !link_rst)) begin
      answer      <= 1'b1;
      answer_hold <= '0;
    end else if (answer) begin
      if (answer_hold != 2'd3) begin
        answer_hold <= answer_hold + 2'd1;
      end else if (!request_seen) begin
        answer <= 1'b0;
      end
    end
  end

  // The working set loads at the answer edge, ctx takes START one edge later
  // from the new set, and END one edge after that, when the window is
  // running. The pulses are kept from the link resets, because the answer
  // that promises them may already be crossing.
  logic config_load;
  logic start_pending;
  logic end_next;
  logic end_pending;

  assign config_load = answer_raise & answer_ok[0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_pending <= 1'b0;
      end_next      <= 1'b0;
      end_pending   <= 1'b0;
    end else begin
      start_pending <= answer_raise & answer_ok[1];
      end_next      <= answer_raise & answer_ok[2];
      end_pending   <= end_next;
    end
  end

  assign cmd_start = start_pending;
  assign cmd_end   = end_pending;

  axi_regs_check u_check (
    .clk   (clk),
    .rst   (link_rst),
    .start (check_start),
    .trp   (hold_trp),
    .win   (hold_win),
    .done  (check_done),
    .pass  (check_pass)
  );

  // Load the working set from the holding registers, which aclk keeps
  // still until the answer; the working set is kept through every reset.
  logic config_clk;

  clk_gate u_config_gate (
    .clk     (clk),
    .en      (config_load),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    trp_cfg <= hold_trp;
    win_cfg <= hold_win;
  end

  // a commit accepted since the core reset
  always_ff @(posedge clk) begin
    if (core_rst) begin
      committed <= 1'b0;
    end else if (config_load) begin
      committed <= 1'b1;
    end
  end

  // Profile-store reads always run to their acknowledge, even when the link is
  // reset, so a late acknowledge can never answer a newer read.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ps_busy    <= 1'b0;
      ps_rd_addr <= '0;
    end else if (ps_busy) begin
      if (ps_rd_ack) begin
        ps_busy <= 1'b0;
      end
    end else if (state == STATE_PS_ISSUE) begin
      ps_busy    <= 1'b1;
      ps_rd_addr <= op_ps_addr;
    end
  end

  assign ps_rd_req = ps_busy;

endmodule
