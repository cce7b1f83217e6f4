// AXI4-Lite master for the testbench
`timescale 1ns/1ps
module tb_axi_master (
  input  logic        clk,
  input  logic        aresetn,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // Inputs are driven at the falling edge and the handshake is sampled just
  // after it, which is what the slave sees at the next rising edge.
  localparam real SAMPLE_DELAY = 0.01;

  int timeout_cycles = 400;
  longint edge_count = 0;
  longint write_edge = 0;
  longint read_edge = 0;
  longint response_edge = 0;
  int response_cycles = 0;
  bit aborted = 1'b0;

  initial begin
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b1;
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  task automatic give_up(string what);
    $display("%0d ns  AXI: %s did not complete within %0d cycles", longint'($realtime), what, timeout_cycles);
    $display("BENCH FAIL");
    $finish;
  endtask

  // wait for the point where the next rising edge is sampled
  task automatic to_sample_point();
    if (clk !== 1'b0)
      @(negedge clk);
    #(SAMPLE_DELAY);
  endtask

  // Each transfer runs in a process of its own, and write and read only pass
  // the request to it. This keeps the simulator from copying the whole
  // handshake into every place that calls them.
  logic [11:0] write_address       = '0;
  logic [31:0] write_data          = '0;
  logic [3:0]  write_strobe        = '0;
  int          write_address_delay = 0;
  int          write_data_delay    = 0;
  logic [1:0]  write_result        = '0;
  int          write_requests      = 0;
  int          write_completions   = 0;
  logic [11:0] read_address        = '0;
  int          read_ready_delay    = 0;
  logic [31:0] read_data           = '0;
  logic [1:0]  read_result         = '0;
  int          read_requests       = 0;
  int          read_completions    = 0;

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output logic [1:0] response,
                       input int address_delay = 0, input int data_delay = 0);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_requests++;
    wait (write_completions == write_requests);
    response = write_result;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      output logic [1:0] response, input int ready_delay = 0);
    read_address = address;
    read_ready_delay = ready_delay;
    read_requests++;
    wait (read_completions == read_requests);
    data = read_data;
    response = read_result;
  endtask

  initial begin
    forever begin
      wait (write_requests != write_completions);
      do_write(write_address, write_data, write_strobe, write_result, write_address_delay, write_data_delay);
      write_completions++;
    end
  end

  initial begin
    forever begin
      wait (read_requests != read_completions);
      do_read(read_address, read_data, read_result, read_ready_delay);
      read_completions++;
    end
  end

  task automatic do_write(input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, output logic [1:0] response,
                          input int address_delay, input int data_delay);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    int cycles;

    aborted = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    @(negedge clk);

    // address and data phases
    while (!(address_done && data_done)) begin
      if (!address_done && cycles >= address_delay) begin
        awaddr  = address;
        awvalid = 1'b1;
      end
      if (!data_done && cycles >= data_delay) begin
        wdata  = data;
        wstrb  = strobe;
        wvalid = 1'b1;
      end
      #(SAMPLE_DELAY);
      address_fire = awvalid && awready === 1'b1;
      data_fire = wvalid && wready === 1'b1;
      if (address_fire)
        write_edge = edge_count + 1;
      @(negedge clk);
      cycles++;
      if (address_fire) begin
        awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (!aresetn) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        aborted = 1'b1;
        response = 2'b11;
        return;
      end
      if (cycles > timeout_cycles)
        give_up($sformatf("write of 0x%03h (request)", address));
    end

    // response
    cycles = 0;
    forever begin
      #(SAMPLE_DELAY);
      if (bvalid === 1'b1 && bready) begin
        response = bresp;
        response_edge = edge_count + 1;
        break;
      end
      @(negedge clk);
      cycles++;
      if (!aresetn) begin
        aborted = 1'b1;
        response = 2'b11;
        return;
      end
      if (cycles > timeout_cycles)
        give_up($sformatf("write of 0x%03h (response)", address));
    end
    response_cycles = int'(response_edge - write_edge);
    @(negedge clk);
  endtask

  task automatic do_read(input logic [11:0] address, output logic [31:0] data,
                         output logic [1:0] response, input int ready_delay);
    bit address_fire;
    int cycles;

    aborted = 1'b0;
    cycles = 0;
    @(negedge clk);

    // address phase
    araddr  = address;
    arvalid = 1'b1;
    forever begin
      #(SAMPLE_DELAY);
      address_fire = arvalid && arready === 1'b1;
      if (address_fire)
        read_edge = edge_count + 1;
      @(negedge clk);
      cycles++;
      if (address_fire) begin
        arvalid = 1'b0;
        break;
      end
      if (!aresetn) begin
        arvalid = 1'b0;
        aborted = 1'b1;
        response = 2'b11;
        data = '0;
        return;
      end
      if (cycles > timeout_cycles)
        give_up($sformatf("read of 0x%03h (request)", address));
    end

    // data, with rready held back for ready_delay cycles
    cycles = 0;
    rready = (ready_delay == 0);
    forever begin
      if (cycles >= ready_delay)
        rready = 1'b1;
      #(SAMPLE_DELAY);
      if (rvalid === 1'b1 && rready) begin
        data = rdata;
        response = rresp;
        response_edge = edge_count + 1;
        break;
      end
      @(negedge clk);
      cycles++;
      if (!aresetn) begin
        aborted = 1'b1;
        response = 2'b11;
        data = '0;
        rready = 1'b1;
        return;
      end
      if (cycles > timeout_cycles)
        give_up($sformatf("read of 0x%03h (data)", address));
    end
    response_cycles = int'(response_edge - read_edge);
    @(negedge clk);
    rready = 1'b1;
  endtask

  // Present a write and a read at the release of aresetn and return, for each
  // channel, the rising edge after the release at which it was accepted.
  // This too runs in a process of the module, because the bench calls it from
  // a class method and Verilator does not order the logic that reads the
  // channel inputs after a write made there.
  logic [11:0] release_write_target = '0;
  logic [31:0] release_data         = '0;
  logic [11:0] release_read_target  = '0;
  int          release_aw_edge      = 0;
  int          release_w_edge       = 0;
  int          release_ar_edge      = 0;
  logic [1:0]  release_write_result = '0;
  logic [1:0]  release_read_result  = '0;
  logic [31:0] release_read_word    = '0;
  int          release_requests     = 0;
  int          release_completions  = 0;

  task automatic present_at_release(input logic [11:0] write_target, input logic [31:0] data,
                                    input logic [11:0] read_target,
                                    output int aw_edge, output int w_edge, output int ar_edge,
                                    output logic [1:0] write_response, output logic [1:0] read_response,
                                    output logic [31:0] read_word);
    release_write_target = write_target;
    release_data = data;
    release_read_target = read_target;
    release_requests++;
    wait (release_completions == release_requests);
    aw_edge = release_aw_edge;
    w_edge = release_w_edge;
    ar_edge = release_ar_edge;
    write_response = release_write_result;
    read_response = release_read_result;
    read_word = release_read_word;
  endtask

  initial begin
    forever begin
      wait (release_requests != release_completions);
      do_present_at_release(release_write_target, release_data, release_read_target, release_aw_edge,
                            release_w_edge, release_ar_edge, release_write_result, release_read_result,
                            release_read_word);
      release_completions++;
    end
  end

  task automatic do_present_at_release(input logic [11:0] write_target, input logic [31:0] data,
                                       input logic [11:0] read_target,
                                       output int aw_edge, output int w_edge, output int ar_edge,
                                       output logic [1:0] write_response, output logic [1:0] read_response,
                                       output logic [31:0] read_word);
    int edge_number;

    awaddr  = write_target;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = 4'hF;
    wvalid  = 1'b1;
    araddr  = read_target;
    arvalid = 1'b1;
    aw_edge = 0;
    w_edge  = 0;
    ar_edge = 0;
    edge_number = 0;

    // requests
    while (awvalid || wvalid || arvalid) begin
      edge_number++;
      to_sample_point();
      if (awvalid && awready === 1'b1)
        aw_edge = edge_number;
      if (wvalid && wready === 1'b1)
        w_edge = edge_number;
      if (arvalid && arready === 1'b1)
        ar_edge = edge_number;
      @(negedge clk);
      if (aw_edge != 0)
        awvalid = 1'b0;
      if (w_edge != 0)
        wvalid = 1'b0;
      if (ar_edge != 0)
        arvalid = 1'b0;
      if (edge_number > timeout_cycles)
        give_up("transfer after reset");
    end

    // responses
    write_response = 2'b11;
    read_response = 2'b11;
    read_word = '0;
    edge_number = 0;
    while (write_response === 2'b11 || read_response === 2'b11) begin
      to_sample_point();
      if (bvalid === 1'b1 && write_response === 2'b11)
        write_response = bresp;
      if (rvalid === 1'b1 && read_response === 2'b11) begin
        read_response = rresp;
        read_word = rdata;
      end
      @(negedge clk);
      edge_number++;
      if (edge_number > timeout_cycles)
        give_up("response after reset");
    end
  endtask

endmodule
