// 256 x 128 SRAM wrapper
module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro draws clock power on every edge, whether ce is high or not, so
  // its clock runs only in the cycles that access it.
  logic macro_clk;

  clk_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
