// Clock and reset control
module clk_ctrl (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic scan_clk,
  input  logic clk_sel,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic aresetn,
  input  logic rst_sleep_n,
  input  logic aclk,
  input  logic clk_sleep,
  output logic clk_core,
  output logic aclk_int,
  output logic clk_sleep_int,
  output logic clk_lo_active,
  output logic core_rst,
  output logic axi_rst,
  output logic sleep_rst
);

  logic       clk_function_n;
  logic       scan_clk_n;
  logic       test_mode_n;
  logic       core_sync_n;
  logic [1:0] core_delay;
  logic       axi_sync_n;
  logic [1:0] axi_delay;
  logic       sleep_sync_n;
  logic [1:0] sleep_delay;

  // clk_hi and clk_lo switch
  clk_mux u_mux (
    .clk_hi    (clk_hi),
    .clk_lo    (clk_lo),
    .sel_lo    (clk_sel),
    .rst_n     (rst_core_n),
    .clk_out_n (clk_function_n),
    .lo_active (clk_lo_active)
  );

  // test selects
  INVx1_ASAP7_75t_R u_test_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // scan_clk enters the core select inverted and is held high outside test mode. The select's delays on the
  // functional clock depend on the level at B1, so a fixed level gives each edge one delay.
  NAND2x1_ASAP7_75t_R u_scan_invert (
    .A (scan_clk),
    .B (test_mode),
    .Y (scan_clk_n)
  );

  // The output pin of this cell is the source of the generated clock clk_core. It inverts both clocks back.
  AOI22x1_ASAP7_75t_R u_core_select (
    .A1 (clk_function_n),
    .A2 (test_mode_n),
    .B1 (scan_clk_n),
    .B2 (test_mode),
    .Y  (clk_core)
  );

  AO22x2_ASAP7_75t_R u_aclk_select (
    .A1 (aclk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (aclk_int)
  );

  AO22x2_ASAP7_75t_R u_sleep_select (
    .A1 (clk_sleep),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_sleep_int)
  );

  // core reset chain
  rst_sync u_core_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_n)
  );

  // Two more stages keep the asynchronous assertion away from every core D input.
  always_ff @(posedge clk_core) begin
    core_delay[0] <= core_sync_n;
    core_delay[1] <= core_delay[0];
  end

  assign core_rst = ~core_delay[1];

  // AXI reset
  // The AXI and sleep resets get the same two plain stages as the core reset, and the ports that must drop at
  // once take the reset input itself.
  rst_sync u_axi_sync (
    .clk       (aclk_int),
    .rst_n_in  (aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_sync_n)
  );

  always_ff @(posedge aclk_int) begin
    axi_delay[0] <= axi_sync_n;
    axi_delay[1] <= axi_delay[0];
  end

  assign axi_rst = ~axi_delay[1];

  // sleep reset
  rst_sync u_sleep_sync (
    .clk       (clk_sleep_int),
    .rst_n_in  (rst_sleep_n),
    .test_mode (test_mode),
    .rst_n_out (sleep_sync_n)
  );

  always_ff @(posedge clk_sleep_int) begin
    sleep_delay[0] <= sleep_sync_n;
    sleep_delay[1] <= sleep_delay[0];
  end

  assign sleep_rst = ~sleep_delay[1];

endmodule
