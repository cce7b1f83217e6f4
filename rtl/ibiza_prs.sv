// Ibiza-PRS top
module ibiza_prs
  import ibiza_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk_hi,
  input  logic        clk_lo,
  input  logic        clk_sel,
  input  logic        aclk,
  input  logic        clk_sleep,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        aresetn,
  input  logic        rst_sleep_n,

  input  logic [31:0] re_data,
  input  logic        re_valid,
  input  logic [11:0] re_index,
  input  logic        re_sos,

  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // clocks and resets
  logic clk_core;
  logic aclk_int;
  logic clk_sleep_int;
  logic clk_lo_active;
  logic core_rst;
  logic axi_rst;
  logic sleep_rst;

  clk_ctrl u_clk (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .scan_clk      (scan_clk),
    .clk_sel       (clk_sel),
    .test_mode     (test_mode),
    .rst_core_n    (rst_core_n),
    .aresetn       (aresetn),
    .rst_sleep_n   (rst_sleep_n),
    .aclk          (aclk),
    .clk_sleep     (clk_sleep),
    .clk_core      (clk_core),
    .aclk_int      (aclk_int),
    .clk_sleep_int (clk_sleep_int),
    .clk_lo_active (clk_lo_active),
    .core_rst      (core_rst),
    .axi_rst       (axi_rst),
    .sleep_rst     (sleep_rst)
  );

  // working set and commands
  trp_cfg_t [NUM_TRP-1:0] trp_cfg;
  win_cfg_t               win_cfg;
  logic                   cmd_start;
  logic                   cmd_end;
  logic                   win_active;
  core_status_t           core_status;
  logic                   ps_rd_req;
  logic [7:0]             ps_rd_addr;
  logic                   ps_rd_ack;
  logic [127:0]           ps_rd_data;

  // rate seen by the core
  logic n_half;
  logic clk_sel_changed;

  core_rate u_rate (
    .clk             (clk_core),
    .rst             (core_rst),
    .clk_sel         (clk_sel),
    .win_active      (win_active),
    .n_half          (n_half),
    .clk_sel_changed (clk_sel_changed)
  );

  axi_regs u_regs (
    .aclk          (aclk_int),
    .axi_rst       (axi_rst),
    .clk           (clk_core),
    .core_rst      (core_rst),
    .rst_core_n    (rst_core_n),
    .aresetn       (aresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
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
    .clk_lo_active (clk_lo_active),
    .trp_cfg       (trp_cfg),
    .win_cfg       (win_cfg),
    .win_active    (win_active),
    .cmd_start     (cmd_start),
    .cmd_end       (cmd_end),
    .core_status   (core_status),
    .ps_rd_req     (ps_rd_req),
    .ps_rd_addr    (ps_rd_addr),
    .ps_rd_ack     (ps_rd_ack),
    .ps_rd_data    (ps_rd_data)
  );

  // sleep counter and drift
  logic [23:0] sleep_gray;
  logic        sleep_restart;
  logic        restart_clear;

  sleep_cnt u_sleep (
    .clk           (clk_sleep_int),
    .rst           (sleep_rst),
    .rst_n_in      (rst_sleep_n),
    .restart_clear (restart_clear),
    .gray          (sleep_gray),
    .restart       (sleep_restart)
  );

  logic        win_start;
  logic        win_end;
  logic        win_abort;
  logic        ref_reported;
  logic [7:0]  ref_peak;
  logic [31:0] phase_step;
  logic        pred_valid;
  logic [31:0] period;
  logic [31:0] drift_word;
  logic        ev_sleep_restart;

  drift u_drift (
    .clk              (clk_core),
    .rst              (core_rst),
    .n_half           (n_half),
    .win_cfg          (win_cfg),
    .ref_w0           (trp_cfg[win_cfg.ref_trp].w0),
    .sleep_gray       (sleep_gray),
    .sleep_restart    (sleep_restart),
    .restart_clear    (restart_clear),
    .win_start        (win_start),
    .win_end          (win_end),
    .ref_reported     (ref_reported),
    .ref_peak         (ref_peak),
    .phase_step       (phase_step),
    .pred_valid       (pred_valid),
    .period           (period),
    .drift_word       (drift_word),
    .ev_sleep_restart (ev_sleep_restart)
  );

  // RE buffer
  logic         capture_en;
  logic         sos_seen;
  logic         order_error;
  logic         close_half;
  logic         rb_rd_en;
  logic [8:0]   rb_rd_addr;
  logic         rb_rd_valid;
  logic [255:0] rb_rd_data;

  re_buf u_re_buf (
    .clk         (clk_core),
    .rst         (core_rst),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .n_half      (n_half),
    .capture_en  (capture_en),
    .re_valid    (re_valid),
    .re_data     (re_data),
    .re_index    (re_index),
    .re_sos      (re_sos),
    .sos_seen    (sos_seen),
    .order_error (order_error),
    .close_half  (close_half),
    .rd_en       (rb_rd_en),
    .rd_addr     (rb_rd_addr),
    .rd_valid    (rb_rd_valid),
    .rd_data     (rb_rd_data)
  );

  // scheduler, Gold sequence, descrambler
  logic         hw_valid;
  logic         hw_last;
  logic [11:0]  hw_index;
  logic [1:0]   hw_use;
  logic [1:0]   hw_lane0;
  logic [1:0]   hw_lane1;
  logic [31:0]  hw_re0;
  logic [31:0]  hw_re1;
  logic         ifft_start;
  logic         ifft_abort;
  logic [2:0]   ifft_trp;
  logic [11:0]  ifft_w0;
  logic         ifft_idle;
  logic         acc_done;
  logic         eow_start;
  logic         eow_commit;
  logic         eow_done;
  logic         ev_overrun;
  logic         ev_clk_abort;
  logic         ev_window_done;
  logic [15:0]  window_count;
  logic [15:0]  max_profile;

  ctx u_ctx (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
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
    .rd_en           (rb_rd_en),
    .rd_addr         (rb_rd_addr),
    .rd_valid        (rb_rd_valid),
    .rd_data         (rb_rd_data),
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

  // rotator
  logic         ld_valid;
  logic         ld_last;
  logic [9:0]   ld_addr;
  logic [127:0] ld_data;

  rot u_rot (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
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

  // IFFT
  logic         tap_valid;
  logic         tap_last;
  logic [7:0]   tap_tau;
  logic [15:0]  tap_re;
  logic [15:0]  tap_im;
  logic [4:0]   tap_exp;
  logic [2:0]   tap_trp;

  ifft #(
    .LANES (LANES)
  ) u_ifft (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .n_half     (n_half),
    .start      (ifft_start),
    .abort      (ifft_abort),
    .trp        (ifft_trp),
    .w0         (ifft_w0),
    .idle       (ifft_idle),
    .ld_valid   (ld_valid),
    .ld_last    (ld_last),
    .ld_addr    (ld_addr),
    .ld_data    (ld_data),
    .tap_valid  (tap_valid),
    .tap_last   (tap_last),
    .tap_tau    (tap_tau),
    .tap_re     (tap_re),
    .tap_im     (tap_im),
    .tap_exp    (tap_exp),
    .tap_trp    (tap_trp)
  );

  // power, accumulation, reports
  logic         cmp_valid;
  logic [2:0]   cmp_trp;
  logic [7:0]   cmp_tau;
  logic [31:0]  cmp_value;
  logic         cmp_has;
  logic         cmp_idle;
  logic         ev_report_drop;
  logic [15:0]  report_drops;
  logic         window_empty;

  pwr u_pwr (
    .clk            (clk_core),
    .rst            (core_rst),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .n_half         (n_half),
    .trp_cfg        (trp_cfg),
    .win_cfg        (win_cfg),
    .win_start      (win_start),
    .pred_valid     (pred_valid),
    .tap_valid      (tap_valid),
    .tap_last       (tap_last),
    .tap_tau        (tap_tau),
    .tap_re         (tap_re),
    .tap_im         (tap_im),
    .tap_exp        (tap_exp),
    .tap_trp        (tap_trp),
    .acc_done       (acc_done),
    .eow_start      (eow_start),
    .win_abort      (win_abort),
    .eow_commit     (eow_commit),
    .eow_done       (eow_done),
    .cmp_valid      (cmp_valid),
    .cmp_trp        (cmp_trp),
    .cmp_tau        (cmp_tau),
    .cmp_value      (cmp_value),
    .cmp_has        (cmp_has),
    .cmp_idle       (cmp_idle),
    .ref_reported   (ref_reported),
    .ref_peak       (ref_peak),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .ev_report_drop (ev_report_drop),
    .report_drops   (report_drops),
    .window_empty   (window_empty)
  );

  // compression and profile store
  cmp u_cmp (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .window_count (window_count),
    .cmp_valid    (cmp_valid),
    .cmp_trp      (cmp_trp),
    .cmp_tau      (cmp_tau),
    .cmp_value    (cmp_value),
    .cmp_has      (cmp_has),
    .cmp_idle     (cmp_idle),
    .ps_rd_req    (ps_rd_req),
    .ps_rd_addr   (ps_rd_addr),
    .ps_rd_ack    (ps_rd_ack),
    .ps_rd_data   (ps_rd_data)
  );

  // status toward aclk
  logic ev_re_order;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ev_re_order <= 1'b0;
    end else if (order_error) begin
      ev_re_order <= ~ev_re_order;
    end
  end

  always_comb begin
    core_status                    = '0;
    core_status.window_active      = win_active;
    core_status.prediction_invalid = ~pred_valid;
    core_status.ev_window_done     = ev_window_done;
    core_status.ev_overrun         = ev_overrun;
    core_status.ev_re_order        = ev_re_order;
    core_status.ev_clk_abort       = ev_clk_abort;
    core_status.ev_sleep_restart   = ev_sleep_restart;
    core_status.ev_report_drop     = ev_report_drop;
    core_status.ev_empty_window    = window_empty;
    core_status.report_drops       = report_drops;
    core_status.window_count       = window_count;
    core_status.period             = period;
    core_status.phase_step         = phase_step;
    core_status.drift              = drift_word;
    core_status.max_profile        = max_profile;
  end

  // scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
