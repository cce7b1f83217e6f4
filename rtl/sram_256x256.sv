// 256 x 256 SRAM wrapper
module sram_256x256 #(
  parameter bit GATED = 1'b1
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // The macro draws clock power on every edge, whether ce is high or not, so
  // its clock runs only in the cycles that access it. A macro whose clock is
  // already gated close to its accesses goes without a second gate, which
  // would shorten its clock's high phase.
  logic macro_clk;

  if (GATED) begin : g_gate
    clk_gate u_gate (
      .clk     (clk),
      .en      (ce),
      .scan_en (scan_en),
      .gclk    (macro_clk)
    );
  end else begin : g_free
    assign macro_clk = clk;
  end

  fakeram7_256x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
