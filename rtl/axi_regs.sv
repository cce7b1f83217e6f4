// AXI4-Lite registers
module axi_regs
  import ibiza_pkg::*;
(
  input  logic                   aclk,
  input  logic                   axi_rst,
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   rst_core_n,
  input  logic                   aresetn,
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

  // link between the clock domains
  logic                   request;
  logic                   request_ps;
  logic [2:0]             request_cmd;
  logic [7:0]             request_ps_addr;
  logic [1:0]             request_ps_word;
  trp_cfg_t [NUM_TRP-1:0] hold_trp;
  win_cfg_t               hold_win;
  logic                   answer;
  logic [2:0]             answer_ok;
  logic [31:0]            answer_data;
  logic                   answer_due;
  logic                   status_request;
  core_status_t           status_held;
  logic                   status_ack;
  logic                   activity;
  logic                   cancel;

  axi_regs_bus u_bus (
    .aclk            (aclk),
    .axi_rst         (axi_rst),
    .aresetn         (aresetn),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .clk_lo_active   (clk_lo_active),
    .request         (request),
    .request_ps      (request_ps),
    .request_cmd     (request_cmd),
    .request_ps_addr (request_ps_addr),
    .request_ps_word (request_ps_word),
    .hold_trp        (hold_trp),
    .hold_win        (hold_win),
    .answer          (answer),
    .answer_ok       (answer_ok),
    .answer_data     (answer_data),
    .answer_due      (answer_due),
    .status_request  (status_request),
    .status_held     (status_held),
    .status_ack      (status_ack),
    .activity        (activity),
    .cancel          (cancel)
  );

  axi_regs_core u_core (
    .clk             (clk),
    .core_rst        (core_rst),
    .rst_core_n      (rst_core_n),
    .aresetn         (aresetn),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .request         (request),
    .request_ps      (request_ps),
    .request_cmd     (request_cmd),
    .request_ps_addr (request_ps_addr),
    .request_ps_word (request_ps_word),
    .hold_trp        (hold_trp),
    .hold_win        (hold_win),
    .answer          (answer),
    .answer_ok       (answer_ok),
    .answer_data     (answer_data),
    .answer_due      (answer_due),
    .status_request  (status_request),
    .status_held     (status_held),
    .status_ack      (status_ack),
    .activity        (activity),
    .cancel          (cancel),
    .trp_cfg         (trp_cfg),
    .win_cfg         (win_cfg),
    .win_active      (win_active),
    .cmd_start       (cmd_start),
    .cmd_end         (cmd_end),
    .core_status     (core_status),
    .ps_rd_req       (ps_rd_req),
    .ps_rd_addr      (ps_rd_addr),
    .ps_rd_ack       (ps_rd_ack),
    .ps_rd_data      (ps_rd_data)
  );

endmodule
