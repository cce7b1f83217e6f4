// 256 x 256 SRAM wrapper
module sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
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

  fakeram7_256x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
