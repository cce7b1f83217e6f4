// Glitch-free clock switch
module clk_mux (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic sel_lo,
  input  logic rst_n,
  output logic clk_out_n,
  output logic lo_active
);

  logic hi_first;
  logic hi_enable;
  logic lo_first;
  logic lo_enable;
  logic hi_gated;
  logic lo_gated;

  // The reset enters as data, so a leg only turns off after a whole high phase
  // and a zero in it flushes unknown power-up states of both chains.

  // clk_hi leg enable
  always_ff @(negedge clk_hi) begin
    hi_first  <= ~sel_lo & ~lo_enable & rst_n;
    hi_enable <= hi_first;
  end

  // clk_lo leg enable
  always_ff @(negedge clk_lo) begin
    lo_first  <= sel_lo & ~hi_enable & rst_n;
    lo_enable <= lo_first;
  end

  // ICGs gate the legs, because their latch holds the enable through the high phase where a bare AND would clip a pulse if the enable changed before the clock fell at the gate.
  clk_gate u_hi_gate (
    .clk     (clk_hi),
    .en      (hi_enable),
    .scan_en (1'b0),
    .gclk    (hi_gated)
  );

  clk_gate u_lo_gate (
    .clk     (clk_lo),
    .en      (lo_enable),
    .scan_en (1'b0),
    .gclk    (lo_gated)
  );

  // Merge the legs inverted. Every buffer delays its fall more than its rise, so the merge and the core select
  // both invert and their two differences take the tree's back off each clk_core phase instead of adding to it.
  NOR2x1_ASAP7_75t_L u_merge (
    .A (hi_gated),
    .B (lo_gated),
    .Y (clk_out_n)
  );

  assign lo_active = lo_enable;

endmodule
