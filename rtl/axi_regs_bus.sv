// Register interface, aclk side
module axi_regs_bus
  import ibiza_pkg::*;
(
  input  logic                   aclk,
  input  logic                   axi_rst,
  input  logic                   aresetn,
  input  logic                   rst_core_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  input  logic                   clk_lo_active,

  output logic                   request,
  output logic                   request_ps,
  output logic [2:0]             request_cmd,
  output logic [7:0]             request_ps_addr,
  output logic [1:0]             request_ps_word,
  output trp_cfg_t [NUM_TRP-1:0] hold_trp,
  output win_cfg_t               hold_win,
  input  logic                   answer,
  input  logic [2:0]             answer_ok,
  input  logic [31:0]            answer_data,
  input  logic                   answer_due,

  input  logic                   status_request,
  input  core_status_t           status_held,
  output logic                   status_ack,

  input  logic                   activity,
  output logic                   cancel
);

  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;
  localparam logic [31:0] BLOCK_ID     = 32'h4950_5253;
  localparam logic [31:0] PERIOD_RESET = 32'h927C_0000;

  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_CMD          = 10'h001;
  localparam logic [9:0] WORD_STATUS       = 10'h002;
  localparam logic [9:0] WORD_STATUS_CLR   = 10'h003;
  localparam logic [9:0] WORD_WINDOW_CFG   = 10'h004;
  localparam logic [9:0] WORD_DRIFT_CFG    = 10'h005;
  localparam logic [9:0] WORD_PS_REGION    = 10'h006;
  localparam logic [9:0] WORD_REPORT_DROPS = 10'h007;
  localparam logic [9:0] WORD_WINDOW_COUNT = 10'h008;
  localparam logic [9:0] WORD_PERIOD       = 10'h009;
  localparam logic [9:0] WORD_PHASE_STEP   = 10'h00A;
  localparam logic [9:0] WORD_DRIFT        = 10'h00B;
  localparam logic [9:0] WORD_MAX_PROFILE  = 10'h00C;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_WANT,
    STEP_CORE
  } step_t;

  // resets and crossings
  logic core_sync_n;
  logic core_down;
  logic link_rst;
  logic status_rst;
  logic answer_seen;
  logic due_seen;
  logic status_seen;
  logic activity_seen;
  logic lo_active_seen;

  rst_sync #(.STAGES(2)) u_core_sync (
    .clk       (aclk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_n)
  );

  assign core_down  = ~core_sync_n;
  assign link_rst   = axi_rst | core_down | cancel;
  assign status_rst = core_down | cancel;

  // The answer and its verdict are followed through a link reset, because a
  // command can act after the reset has withdrawn its request.
  sync_bits u_answer_sync (
    .clk (aclk),
    .rst (axi_rst),
    .d   (answer),
    .q   (answer_seen)
  );

  sync_bits u_due_sync (
    .clk (aclk),
    .rst (axi_rst),
    .d   (answer_due),
    .q   (due_seen)
  );

  // The status word's handshake runs through aresetn, so that its copy
  // follows the core while the AXI side is reset.
  sync_bits u_status_sync (
    .clk (aclk),
    .rst (status_rst),
    .d   (status_request),
    .q   (status_seen)
  );

  // The stopped-clock detector follows clk_core through an AXI reset, so only
  // the core reset restarts it.
  sync_bits u_activity_sync (
    .clk (aclk),
    .rst (core_down),
    .d   (activity),
    .q   (activity_seen)
  );

  sync_bits u_lo_active_sync (
    .clk (aclk),
    .rst (1'b0),
    .d   (clk_lo_active),
    .q   (lo_active_seen)
  );

  // clk_core activity monitor
  logic       activity_last;
  logic [1:0] activity_warm;
  logic [4:0] quiet_count;
  logic       activity_change;
  logic       clock_stopped;

  assign activity_change = (activity_warm == 2'd3) & (activity_seen ^ activity_last);
  assign clock_stopped   = quiet_count[4];

  always_ff @(posedge aclk) begin
    if (core_down) begin
      activity_last <= 1'b0;
    end else begin
      activity_last <= activity_seen;
    end
  end

  // ignore changes until the synchroniser holds samples taken after a reset
  always_ff @(posedge aclk) begin
    if (core_down) begin
      activity_warm <= 2'd0;
    end else if (activity_warm != 2'd3) begin
      activity_warm <= activity_warm + 2'd1;
    end
  end

  // count aclk cycles without a change
  always_ff @(posedge aclk) begin
    if (core_down | activity_change) begin
      quiet_count <= 5'd0;
    end else if (!clock_stopped) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  // A core reset or a stopped clock cancels the link until clk_core runs
  // again. The cancel ends at the second change, because the first can come
  // from the core reset clearing the toggle while the core is still in reset.
  logic activity_once;

  always_ff @(posedge aclk) begin
    if (core_down | (clock_stopped & ~activity_change)) begin
      activity_once <= 1'b0;
    end else if (activity_change) begin
      activity_once <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (core_down | (clock_stopped & ~activity_change)) begin
      cancel <= 1'b1;
    end else if (activity_change & activity_once) begin
      cancel <= 1'b0;
    end
  end

  logic core_ready;

  assign core_ready = ~axi_rst & ~core_down & ~cancel;

  // write channels
  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        b_valid;
  logic [1:0]  b_resp;
  logic        write_respond;
  logic [1:0]  write_resp_next;

  logic        aw_ready;
  logic        w_ready;

  assign aw_ready = ~axi_rst & ~aw_full & ~b_valid;
  assign w_ready  = ~axi_rst & ~w_full & ~b_valid;

  // The ports drop with aresetn itself, because the synchronised reset
  // reaches the registers only on the third aclk edge.
  assign s_axi_awready = aresetn & aw_ready;
  assign s_axi_wready  = aresetn & w_ready;
  assign s_axi_bvalid  = aresetn & ~axi_rst & b_valid;
  assign s_axi_bresp   = b_resp;

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      aw_full <= 1'b0;
      aw_word <= '0;
    end else if (s_axi_awvalid & aw_ready) begin
      aw_full <= 1'b1;
      aw_word <= s_axi_awaddr[11:2];
    end else if (write_respond) begin
      aw_full <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      w_full <= 1'b0;
      w_data <= '0;
      w_strb <= '0;
    end else if (s_axi_wvalid & w_ready) begin
      w_full <= 1'b1;
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end else if (write_respond) begin
      w_full <= 1'b0;
    end
  end

  // read channels
  logic        ar_full;
  logic [9:0]  ar_word;
  logic        r_valid;
  logic [1:0]  r_resp;
  logic [31:0] r_data;
  logic        read_respond;
  logic [1:0]  read_resp_next;
  logic [31:0] read_data_next;

  logic        ar_ready;

  assign ar_ready      = ~axi_rst & ~ar_full & ~r_valid;
  assign s_axi_arready = aresetn & ar_ready;
  assign s_axi_rvalid  = aresetn & ~axi_rst & r_valid;
  assign s_axi_rresp   = r_resp;
  assign s_axi_rdata   = r_data;

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      ar_full <= 1'b0;
      ar_word <= '0;
    end else if (s_axi_arvalid & ar_ready) begin
      ar_full <= 1'b1;
      ar_word <= s_axi_araddr[11:2];
    end else if (read_respond) begin
      ar_full <= 1'b0;
    end
  end

  // status copy
  core_status_t status_copy;
  logic         status_take;
  logic [6:0]   event_now;
  logic [6:0]   event_flip;

  assign status_take = status_seen & ~status_ack;
  assign event_now   = {status_held.ev_empty_window,
                        status_held.ev_report_drop,
                        status_held.ev_sleep_restart,
                        status_held.ev_clk_abort,
                        status_held.ev_re_order,
                        status_held.ev_overrun,
                        status_held.ev_window_done};
  assign event_flip  = status_take ? event_now : 7'd0;

  always_ff @(posedge aclk) begin
    if (status_rst) begin
      status_ack <= 1'b0;
    end else if (status_take) begin
      status_ack <= 1'b1;
    end else if (!status_seen) begin
      status_ack <= 1'b0;
    end
  end

  // The copy follows the core, so only a core reset clears it.
  always_ff @(posedge aclk) begin
    if (core_down) begin
      status_copy                    <= '0;
      status_copy.prediction_invalid <= 1'b1;
      status_copy.period             <= PERIOD_RESET;
    end else if (status_take) begin
      status_copy <= status_held;
    end
  end

  // shadow registers
  win_cfg_t               shadow_win;
  trp_cfg_t [NUM_TRP-1:0] shadow_trp;
  logic                   ps_region;
  logic [7:0]             sticky;

  // register words
  function automatic logic [31:0] window_word(win_cfg_t cfg);
    window_word        = '0;
    window_word[7:0]   = cfg.sym_count;
    window_word[11:8]  = cfg.thr_shift;
    window_word[16:12] = cfg.slot0;
    window_word[23:20] = cfg.l0;
  endfunction

  function automatic logic [31:0] drift_cfg_word(win_cfg_t cfg);
    drift_cfg_word        = '0;
    drift_cfg_word[0]     = cfg.drift_en;
    drift_cfg_word[1]     = cfg.meas_en;
    drift_cfg_word[4:2]   = cfg.meas_log2;
    drift_cfg_word[9:5]   = cfg.gain_shift;
    drift_cfg_word[14:12] = cfg.ref_trp;
  endfunction

  function automatic logic [31:0] trp_word(trp_cfg_t cfg, logic [1:0] index);
    trp_word = '0;
    case (index)
      2'd0: begin
        trp_word[0]     = cfg.enable;
        trp_word[2:1]   = cfg.comb;
        trp_word[7:4]   = cfg.comb_offset;
        trp_word[11:8]  = cfg.l_start;
        trp_word[13:12] = cfg.l_prs;
      end
      2'd1: begin
        trp_word[11:0] = cfg.n_id;
      end
      2'd2: begin
        trp_word[11:0]  = cfg.k_start;
        trp_word[24:16] = cfg.n_prb;
      end
      default: begin
        trp_word[11:0] = cfg.w0;
      end
    endcase
  endfunction

  logic [31:0] status_word;

  always_comb begin
    status_word       = '0;
    status_word[0]    = core_ready;
    status_word[1]    = lo_active_seen;
    status_word[2]    = status_copy.window_active;
    status_word[3]    = status_copy.prediction_invalid;
    status_word[15:8] = sticky;
  end

  // read multiplexer
  function automatic logic [31:0] register_word(logic [9:0]             word,
                                                trp_cfg_t [NUM_TRP-1:0] trp,
                                                win_cfg_t               win,
                                                logic                   region,
                                                logic [31:0]            status,
                                                core_status_t           copy);
    register_word = '0;
    if (word[9:5] == 5'b00010) begin
      register_word = trp_word(trp[word[4:2]], word[1:0]);
    end else begin
      case (word)
        WORD_ID:           register_word = BLOCK_ID;
        WORD_STATUS:       register_word = status;
        WORD_WINDOW_CFG:   register_word = window_word(win);
        WORD_DRIFT_CFG:    register_word = drift_cfg_word(win);
        WORD_PS_REGION:    register_word = {31'd0, region};
        WORD_REPORT_DROPS: register_word = {16'd0, copy.report_drops};
        WORD_WINDOW_COUNT: register_word = {16'd0, copy.window_count};
        WORD_PERIOD:       register_word = copy.period;
        WORD_PHASE_STEP:   register_word = copy.phase_step;
        WORD_DRIFT:        register_word = copy.drift;
        WORD_MAX_PROFILE:  register_word = {16'd0, copy.max_profile};
        default:           register_word = '0;
      endcase
    end
  endfunction

  // write execution
  step_t       write_step;
  logic        write_ready;
  logic        write_is_cmd;
  logic [2:0]  write_cmd;
  logic        write_plain;
  logic [31:0] write_mask;
  logic [31:0] write_old;
  logic [31:0] write_new;

  assign write_ready  = aw_full & w_full & ~b_valid;
  assign write_is_cmd = (aw_word == WORD_CMD);
  assign write_cmd    = w_strb[0] ? w_data[2:0] : 3'd0;
  assign write_plain  = (write_step == STEP_IDLE) & write_ready & ~write_is_cmd;
  assign write_mask   = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign write_old    = register_word(aw_word, shadow_trp, shadow_win, ps_region, status_word, status_copy);
  assign write_new    = (write_old & ~write_mask) | (w_data & write_mask);

  // read execution
  step_t      read_step;
  logic       read_ready;
  logic       read_is_ps;

  assign read_ready = ar_full & ~r_valid;
  assign read_is_ps = ar_word[9];

  // link to the core
  logic link_free;
  logic link_fresh;
  logic link_warm_done;
  logic [1:0] link_warm;
  logic grant_write;
  logic grant_read;
  logic link_answered;
  logic write_refused;
  logic write_verdict;
  logic lost;
  logic lost_by_stop;
  logic [3:0] lost_count;
  logic lost_done;

  assign link_warm_done = (link_warm == 2'd3);
  assign link_free      = ~request & ~answer_seen & ~due_seen & link_warm_done & link_fresh & core_ready;
  assign grant_write    = link_free & (write_step == STEP_WANT);
  assign grant_read     = link_free & (read_step == STEP_WANT) & ~grant_write;
  assign link_answered  = request & answer_seen;
  assign write_refused  = |(request_cmd & ~answer_ok);
  assign write_verdict  = (write_step == STEP_CORE) & (answer_seen | (lost_done & lost_by_stop));

  // After the link is lost with a command in the core, wait until an answer
  // raised before the core saw the withdrawn request has crossed. The wait
  // runs to its end even when clk_core restarts and CORE_READY returns,
  // because the core's sequencer is then reset and gives no answer. The due
  // bit is taken when the stop is declared, since a restart can raise it for
  // a command that the reset then drops.
  localparam logic [3:0] LOST_WAIT = 4'd8;

  assign lost_done = lost & (lost_count == LOST_WAIT);

  always_ff @(posedge aclk) begin
    if (axi_rst | (write_step != STEP_CORE)) begin
      lost         <= 1'b0;
      lost_by_stop <= 1'b0;
      lost_count   <= '0;
    end else if (!lost) begin
      lost         <= ~core_ready;
      lost_by_stop <= due_seen & cancel & ~core_down;
    end else begin
      if (lost_count != LOST_WAIT) begin
        lost_count <= lost_count + 4'd1;
      end
      if (core_down) begin
        lost_by_stop <= 1'b0;
      end
    end
  end

  // wait until the answer synchroniser holds samples taken after a reset
  always_ff @(posedge aclk) begin
    if (link_rst) begin
      link_warm <= 2'd0;
    end else if (!link_warm_done) begin
      link_warm <= link_warm + 2'd1;
    end
  end

  // After a reset of the link, send nothing until clk_core has run, because
  // until its next edge the core side may still act on the holding registers.
  always_ff @(posedge aclk) begin
    if (link_rst) begin
      link_fresh <= 1'b0;
    end else if (activity_change) begin
      link_fresh <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (link_rst) begin
      request <= 1'b0;
    end else if (grant_write | grant_read) begin
      request <= 1'b1;
    end else if (link_answered) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      request_ps      <= 1'b0;
      request_cmd     <= '0;
      request_ps_addr <= '0;
      request_ps_word <= '0;
    end else if (grant_write) begin
      request_ps  <= 1'b0;
      request_cmd <= write_cmd;
    end else if (grant_read) begin
      request_ps      <= 1'b1;
      request_cmd     <= '0;
      request_ps_addr <= {ps_region, ar_word[8:2]};
      request_ps_word <= ar_word[1:0];
    end
  end

  // Holding registers change only when a new COMMIT is sent, so no reset
  // can hand the core a mixed set.
  logic hold_load;
  logic hold_clk;

  assign hold_load = grant_write & write_cmd[0];

  clk_gate u_hold_gate (
    .clk     (aclk),
    .en      (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_trp <= shadow_trp;
    hold_win <= shadow_win;
  end

  // write steps
  step_t write_step_next;

  always_comb begin
    write_step_next = write_step;
    write_respond   = 1'b0;
    write_resp_next = RESP_OKAY;
    case (write_step)
      STEP_IDLE: begin
        if (write_ready) begin
          if (!write_is_cmd || write_cmd == 3'd0) begin
            write_respond   = 1'b1;
            write_resp_next = (write_is_cmd & ~core_ready) ? RESP_SLVERR : RESP_OKAY;
          end else if (!core_ready) begin
            write_respond   = 1'b1;
            write_resp_next = RESP_SLVERR;
          end else begin
            write_step_next = STEP_WANT;
          end
        end
      end
      STEP_WANT: begin
        if (!core_ready) begin
          write_step_next = STEP_IDLE;
          write_respond   = 1'b1;
          write_resp_next = RESP_SLVERR;
        end else if (grant_write) begin
          write_step_next = STEP_CORE;
        end
      end
      // A verdict decides whenever one has crossed. With clk_core stopped
      // in the edges before its answer, the command acts at the restart.
      default: begin
        if (write_verdict) begin
          write_step_next = STEP_IDLE;
          write_respond   = 1'b1;
          write_resp_next = write_refused ? RESP_SLVERR : RESP_OKAY;
        end else if (lost_done) begin
          write_step_next = STEP_IDLE;
          write_respond   = 1'b1;
          write_resp_next = RESP_SLVERR;
        end
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      write_step <= STEP_IDLE;
      b_valid    <= 1'b0;
      b_resp     <= RESP_OKAY;
    end else begin
      write_step <= write_step_next;
      if (write_respond) begin
        b_valid <= 1'b1;
        b_resp  <= write_resp_next;
      end else if (s_axi_bready) begin
        b_valid <= 1'b0;
      end
    end
  end

  // read steps
  step_t read_step_next;

  always_comb begin
    read_step_next = read_step;
    read_respond   = 1'b0;
    read_resp_next = RESP_OKAY;
    read_data_next = '0;
    case (read_step)
      STEP_IDLE: begin
        if (read_ready) begin
          if (!read_is_ps) begin
            read_respond   = 1'b1;
            read_resp_next = ((ar_word == WORD_CMD) & ~core_ready) ? RESP_SLVERR : RESP_OKAY;
            read_data_next = register_word(ar_word, shadow_trp, shadow_win, ps_region, status_word, status_copy);
          end else if (!core_ready) begin
            read_respond   = 1'b1;
            read_resp_next = RESP_SLVERR;
          end else begin
            read_step_next = STEP_WANT;
          end
        end
      end
      STEP_WANT: begin
        if (!core_ready) begin
          read_step_next = STEP_IDLE;
          read_respond   = 1'b1;
          read_resp_next = RESP_SLVERR;
        end else if (grant_read) begin
          read_step_next = STEP_CORE;
        end
      end
      default: begin
        if (!core_ready) begin
          read_step_next = STEP_IDLE;
          read_respond   = 1'b1;
          read_resp_next = RESP_SLVERR;
        end else if (link_answered) begin
          read_step_next = STEP_IDLE;
          read_respond   = 1'b1;
          read_data_next = answer_data;
        end
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      read_step <= STEP_IDLE;
      r_valid   <= 1'b0;
      r_resp    <= RESP_OKAY;
      r_data    <= '0;
    end else begin
      read_step <= read_step_next;
      if (read_respond) begin
        r_valid <= 1'b1;
        r_resp  <= read_resp_next;
        r_data  <= read_data_next;
      end else if (s_axi_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

  // shadow register writes
  logic shadow_en;
  logic shadow_clk;

  assign shadow_en = axi_rst | write_plain;

  clk_gate u_shadow_gate (
    .clk     (aclk),
    .en      (shadow_en),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (axi_rst) begin
      shadow_win <= '0;
      shadow_trp <= '0;
      ps_region  <= 1'b0;
    end else begin
      if (aw_word[9:5] == 5'b00010) begin
        case (aw_word[1:0])
          2'd0: begin
            shadow_trp[aw_word[4:2]].enable      <= write_new[0];
            shadow_trp[aw_word[4:2]].comb        <= write_new[2:1];
            shadow_trp[aw_word[4:2]].comb_offset <= write_new[7:4];
            shadow_trp[aw_word[4:2]].l_start     <= write_new[11:8];
            shadow_trp[aw_word[4:2]].l_prs       <= write_new[13:12];
          end
          2'd1: begin
            shadow_trp[aw_word[4:2]].n_id <= write_new[11:0];
          end
          2'd2: begin
            shadow_trp[aw_word[4:2]].k_start <= write_new[11:0];
            shadow_trp[aw_word[4:2]].n_prb   <= write_new[24:16];
          end
          default: begin
            shadow_trp[aw_word[4:2]].w0 <= write_new[11:0];
          end
        endcase
      end else begin
        case (aw_word)
          WORD_WINDOW_CFG: begin
            shadow_win.sym_count <= write_new[7:0];
            shadow_win.thr_shift <= write_new[11:8];
            shadow_win.slot0     <= write_new[16:12];
            shadow_win.l0        <= write_new[23:20];
          end
          WORD_DRIFT_CFG: begin
            shadow_win.drift_en   <= write_new[0];
            shadow_win.meas_en    <= write_new[1];
            shadow_win.meas_log2  <= write_new[4:2];
            shadow_win.gain_shift <= write_new[9:5];
            shadow_win.ref_trp    <= write_new[14:12];
          end
          WORD_PS_REGION: begin
            ps_region <= write_new[0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // sticky status
  logic [7:0] sticky_set;
  logic [7:0] sticky_clear;

  always_comb begin
    sticky_set    = '0;
    sticky_set[0] = event_flip[0];
    sticky_set[1] = write_verdict & request_cmd[0] & ~answer_ok[0];
    sticky_set[2] = event_flip[1];
    sticky_set[3] = event_flip[2];
    sticky_set[4] = event_flip[3];
    sticky_set[5] = event_flip[4];
    sticky_set[6] = event_flip[5];
    sticky_set[7] = event_flip[6];
  end

  assign sticky_clear = (write_plain & (aw_word == WORD_STATUS_CLR) & w_strb[1]) ? w_data[15:8] : 8'd0;

  // An event in the cycle of a clear stays set, so none is lost.
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

endmodule
