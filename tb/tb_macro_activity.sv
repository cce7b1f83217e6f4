// SRAM activity probe
`timescale 1ns/1ps

// Cycle counts of one SRAM wrapper
// Every count runs from time zero to the end of the run, the window over which the sign-off takes the workload's
// power. A change of addr or wdata is seen at the next clock edge, so several changes within one cycle count once.
module tb_macro_activity #(
  parameter int WIDTH = 256
) (
  input logic             clk,
  input logic             ce,
  input logic             we,
  input logic [7:0]       addr,
  input logic [WIDTH-1:0] wdata
);

  longint edges = 0;
  longint enabled = 0;
  longint writes = 0;
  longint idle_changes = 0;
  longint idle_addr_toggles = 0;
  longint idle_data_toggles = 0;
  logic [7:0]       last_addr;
  logic [WIDTH-1:0] last_wdata;

  // count at each wrapper clock edge
  always @(posedge clk) begin
    edges++;
    if (ce === 1'b1) begin
      enabled++;
      if (we === 1'b1)
        writes++;
    end else if (edges > 1 && (addr !== last_addr || wdata !== last_wdata)) begin
      idle_changes++;
      idle_addr_toggles += $countones(addr ^ last_addr);
      idle_data_toggles += $countones(wdata ^ last_wdata);
    end
    last_addr = addr;
    last_wdata = wdata;
  end

  final
    $display("MACRO ACTIVITY %m width %0d edges %0d ce_high %0d writes %0d idle_changes %0d idle_addr_toggles %0d idle_data_toggles %0d end_ns %.3f",
             WIDTH, edges, enabled, writes, idle_changes, idle_addr_toggles, idle_data_toggles, $realtime);

endmodule

// clk_core cycles of the whole block
module tb_core_cycles (
  input logic clk_core
);

  longint cycles = 0;

  always @(posedge clk_core)
    cycles++;

  final
    $display("CORE CYCLES %m clk_core %0d end_ns %.3f", cycles, $realtime);

endmodule

bind sram_256x256 tb_macro_activity #(.WIDTH(256)) u_activity (
  .clk   (clk),
  .ce    (ce),
  .we    (we),
  .addr  (addr),
  .wdata (wdata)
);

bind sram_256x128 tb_macro_activity #(.WIDTH(128)) u_activity (
  .clk   (clk),
  .ce    (ce),
  .we    (we),
  .addr  (addr),
  .wdata (wdata)
);

bind ibiza_prs tb_core_cycles u_core_cycles (
  .clk_core (clk_core)
);
