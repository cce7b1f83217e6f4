// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SCAN_PERIOD = 10.0;

  // shift mode
  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;

  // functional ports, held
  logic [63:0] rpt_data;
  logic        rpt_valid;
  logic        awready;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  ibiza_prs dut (
    .clk_hi        (1'b0),
    .clk_lo        (1'b0),
    .clk_sel       (1'b0),
    .aclk          (1'b0),
    .clk_sleep     (1'b0),
    .scan_clk      (scan_clk),
    .rst_core_n    (1'b1),
    .aresetn       (1'b1),
    .rst_sleep_n   (1'b1),
    .re_data       (32'd0),
    .re_valid      (1'b0),
    .re_index      (12'd0),
    .re_sos        (1'b0),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // Each line holds the bits that the next rising edge takes in and the chain outputs just before that edge.
  initial begin
    int    cycles;
    int    seed;
    string record_name;
    int    record;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("record=%s", record_name)) begin
      record_name = "scan_record.txt";
    end
    void'($urandom(seed));
    record = $fopen(record_name, "w");
    if (record == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", record_name);
    end

    $display("scan_shift_tb: shifting %0d cycles of scan_clk", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      #1.0;
      scan_in = 16'($urandom());
      #(SCAN_PERIOD / 2.0 - 2.0);
      $fdisplay(record, "%b %b", scan_in, scan_out);
      if (cycle % 500 == 0) begin
        $display("scan_shift_tb: cycle %0d", cycle);
      end
    end
    $fclose(record);
    $display("scan_shift_tb: record written to %s", record_name);
    $finish;
  end

endmodule
