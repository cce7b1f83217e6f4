// Unknown-state check of the block
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real HI_PERIOD    = 0.813802;
  localparam real LO_PERIOD    = 1.627604;
  localparam real AXI_PERIOD   = 1.627604;
  localparam real SLEEP_PERIOD = 30517.578;
  localparam int  RESET_CYCLES = 16;
  localparam int  SLEEP_CYCLES = 4;
  localparam int  MIN_SAMPLES  = 5000;

  localparam logic [31:0] BLOCK_ID     = 32'h4950_5253;
  localparam logic [31:0] PERIOD_RESET = 32'h927C_0000;

  // sources
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic aclk = 1'b0;
  logic clk_sleep = 1'b0;

  task automatic run_clock(ref logic clk, input real period, input real phase);
    real next_edge;
    next_edge = phase;
    forever begin
      #(next_edge - $realtime);
      clk = 1'b1;
      next_edge += period / 2.0;
      #(next_edge - $realtime);
      clk = 1'b0;
      next_edge += period / 2.0;
    end
  endtask

  initial begin
    fork
      run_clock(clk_hi, HI_PERIOD, 0.100);
      run_clock(clk_lo, LO_PERIOD, 0.377);
      run_clock(aclk, AXI_PERIOD * 1.000013, 0.611);
      run_clock(clk_sleep, SLEEP_PERIOD, 5.0);
    join_none
  end

  // block inputs
  logic        clk_sel = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        rst_sleep_n = 1'b0;
  logic [31:0] re_data = '0;
  logic        re_valid = 1'b0;
  logic [11:0] re_index = '0;
  logic        re_sos = 1'b0;
  logic        rpt_ready = 1'b1;
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        bready = 1'b1;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        rready = 1'b0;
  logic [15:0] scan_in = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  // block outputs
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
  logic [15:0] scan_out;

  ibiza_prs dut (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .clk_sel       (clk_sel),
    .aclk          (aclk),
    .clk_sleep     (clk_sleep),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .aresetn       (aresetn),
    .rst_sleep_n   (rst_sleep_n),
    .re_data       (re_data),
    .re_valid      (re_valid),
    .re_index      (re_index),
    .re_sos        (re_sos),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // control outputs, in the order of the report
  wire [21:0] controls = {rpt_valid, awready, wready, bvalid, arready, rvalid, scan_out};
  string      control_names [22] = '{"rpt_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                                     "s_axi_arready", "s_axi_rvalid", "scan_out[15]", "scan_out[14]",
                                     "scan_out[13]", "scan_out[12]", "scan_out[11]", "scan_out[10]",
                                     "scan_out[9]", "scan_out[8]", "scan_out[7]", "scan_out[6]",
                                     "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]",
                                     "scan_out[1]", "scan_out[0]"};

  int  errors = 0;
  int  samples = 0;
  bit  watching = 1'b0;
  bit  axi_watching = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0.3f ns  ERROR %s", $realtime, message);
    end
  endtask

  function automatic string unknown_names(logic [21:0] value, bit axi_only);
    string names;
    names = "";
    for (int bit_index = 21; bit_index >= 0; bit_index--) begin
      if ($isunknown(value[bit_index]) && (!axi_only || (bit_index >= 16 && bit_index <= 20))) begin
        names = {names, " ", control_names[21 - bit_index], "=", $sformatf("%b", value[bit_index])};
      end
    end
    return names;
  endfunction

  // sample at every edge of the fast clocks
  task automatic sample(string clock);
    string names;
    if (watching) begin
      samples++;
      names = unknown_names(controls, 1'b0);
      if (names != "") begin
        fail($sformatf("at %s edge:%s", clock, names));
      end
    end else if (axi_watching) begin
      names = unknown_names(controls, 1'b1);
      if (names != "") begin
        fail($sformatf("in reset, at %s edge:%s", clock, names));
      end
    end
  endtask

  always @(posedge clk_hi) sample("clk_hi");
  always @(posedge clk_lo) sample("clk_lo");
  always @(posedge aclk) sample("aclk");
  always @(negedge aclk) sample("aclk falling");

  // every settled change between edges
  always @(controls) begin
    #0.001;
    if (watching && $isunknown(controls)) begin
      fail($sformatf("between edges:%s", unknown_names(controls, 1'b0)));
    end
  end

  // AXI read, driven at the falling edge
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    @(negedge aclk);
    araddr  = address;
    arvalid = 1'b1;
    cycles  = 0;
    do begin
      @(posedge aclk);
      cycles++;
    end while (arready !== 1'b1 && cycles < 200);
    if (arready !== 1'b1) begin
      fail($sformatf("read of %03h not accepted", address));
    end
    @(negedge aclk);
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b1;
    cycles  = 0;
    do begin
      @(posedge aclk);
      cycles++;
    end while (rvalid !== 1'b1 && cycles < 200);
    if (rvalid !== 1'b1) begin
      fail($sformatf("no answer to the read of %03h", address));
    end
    data     = rdata;
    response = rresp;
    @(negedge aclk);
    rready = 1'b0;
  endtask

  // stop a run that hangs
  initial begin
    #(SLEEP_PERIOD * (SLEEP_CYCLES + 4));
    $display("xcheck_tb: watchdog expired");
    $display("xcheck_tb: 0 passed, 1 failed");
    $fatal(1, "xcheck_tb timed out");
  end

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          polls;
    int          sleep_edges;

    // power-up with every reset low and every clock running
    $display("xcheck_tb: power-up from the unknown state, resets low for %0d clk_lo cycles", RESET_CYCLES);
    repeat (4) @(posedge aclk);
    axi_watching = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_lo);

    // release in the order of the integration rules
    @(negedge clk_lo);
    rst_core_n = 1'b1;
    repeat (2) @(negedge aclk);
    aresetn = 1'b1;
    rst_sleep_n = 1'b1;
    repeat (24) @(posedge aclk);
    watching = 1'b1;
    $display("xcheck_tb: resets released, watching the control outputs");

    // simple reads
    axi_read(12'h000, data, response);
    if (data !== BLOCK_ID || response !== 2'b00) begin
      fail($sformatf("ID read %h with response %b", data, response));
    end
    $display("xcheck_tb: ID %h, response %b", data, response);
    polls = 0;
    do begin
      axi_read(12'h008, data, response);
      polls++;
    end while (data[0] !== 1'b1 && polls < 50);
    if (data[0] !== 1'b1 || $isunknown(data)) begin
      fail($sformatf("STATUS %h after %0d reads, CORE_READY not set", data, polls));
    end
    $display("xcheck_tb: STATUS %h after %0d reads", data, polls);
    axi_read(12'h024, data, response);
    if (data !== PERIOD_RESET || response !== 2'b00) begin
      fail($sformatf("PERIOD read %h with response %b", data, response));
    end
    $display("xcheck_tb: PERIOD %h, response %b", data, response);

    // idle until the sleep domain has counted a few periods
    sleep_edges = 0;
    while (sleep_edges < SLEEP_CYCLES) begin
      @(posedge clk_sleep);
      sleep_edges++;
      $display("xcheck_tb: clk_sleep edge %0d, %0d samples", sleep_edges, samples);
    end
    axi_read(12'h000, data, response);
    if (data !== BLOCK_ID || response !== 2'b00) begin
      fail($sformatf("second ID read %h with response %b", data, response));
    end
    repeat (100) @(posedge aclk);

    if (samples < MIN_SAMPLES) begin
      fail($sformatf("only %0d samples", samples));
    end
    $display("xcheck_tb: %0d samples of %0d control outputs, %0d errors", samples, 22, errors);
    if (errors == 0) begin
      $display("xcheck_tb: 1 passed, 0 failed");
    end else begin
      $display("xcheck_tb: 0 passed, 1 failed");
      $fatal(1, "xcheck_tb failed");
    end
    $finish;
  end

endmodule
