// Core rate and clk_sel change
module core_rate (
  input  logic clk,
  input  logic rst,
  input  logic clk_sel,
  input  logic win_active,
  output logic n_half,
  output logic clk_sel_changed
);

  logic n_half_last;

  // synchronise clk_sel
  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sel_sync (
    .clk (clk),
    .rst (rst),
    .d   (clk_sel),
    .q   (n_half)
  );

  // flag a change inside a window
  always_ff @(posedge clk) begin
    if (rst) begin
      n_half_last <= 1'b0;
    end else begin
      n_half_last <= n_half;
    end
  end

  assign clk_sel_changed = win_active & (n_half ^ n_half_last);

endmodule
