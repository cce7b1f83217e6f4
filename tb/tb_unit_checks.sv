// Checks bound into the units
`timescale 1ns/1ps

module tb_re_buf_checks
  import tb_prs_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input logic       swap,
  input logic       write_half,
  input logic [3:0] bank_ce,
  input logic [3:0] bank_we,
  input logic [7:0] bank_addr [4]
);

  // judge nothing before the first reset has acted
  bit armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end
  end

  // words written since the bank's half was last emptied
  logic [255:0] filled [4];
  logic [3:0]   bank_write;
  logic [3:0]   repeated;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = bank_ce[bank] & bank_we[bank];
      repeated[bank]   = bank_write[bank] & filled[bank][bank_addr[bank]];
    end
  end

  // Empty a half's map at the swap that makes it the half being written. The write of the old staging word
  // that the swap triggers reaches the other half one cycle later.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rst || (swap && write_half != bank[1])) begin
        filled[bank] <= '0;
      end else if (bank_write[bank]) begin
        filled[bank][bank_addr[bank]] <= 1'b1;
      end
    end
  end

  one_write_per_word: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) repeated == 4'd0)
    else begin
      unit_check_failures++;
      if (unit_check_failures <= UNIT_CHECK_MESSAGES)
        $error("RE buffer: bank write %b repeats a word already written in this symbol (addresses %h %h %h %h)",
               $sampled(repeated), $sampled(bank_addr[0]), $sampled(bank_addr[1]), $sampled(bank_addr[2]),
               $sampled(bank_addr[3]));
    end

endmodule

module tb_pwr_checks
  import tb_prs_pkg::*;
#(
  parameter int CLOSE_CYCLES = 12
) (
  input logic       clk,
  input logic       rst,
  input logic       gate_en,
  input logic       tap_valid,
  input logic       eow_start,
  input logic [3:0] eow_state,
  input logic [2:0] token_valid,
  input logic [2:0] eow_trp,
  input logic [7:0] eow_count
);

  localparam logic [3:0] EOW_IDLE = 4'd0;

  // judge nothing before the first reset has acted
  bit armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end
  end

  // cycles since the last tap or end-of-window step
  logic busy;
  int   quiet;

  assign busy = tap_valid | eow_start | (eow_state != EOW_IDLE) | (token_valid != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= 0;
    end else if (busy) begin
      quiet <= 1;
    end else if (quiet < CLOSE_CYCLES) begin
      quiet <= quiet + 1;
    end
  end

  gate_closed_when_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed)
                                          (quiet >= CLOSE_CYCLES && !busy) |-> !gate_en)
    else begin
      unit_check_failures++;
      if (unit_check_failures <= UNIT_CHECK_MESSAGES)
        $error("power unit: accumulator clock gate open with no tap for %0d cycles and no end-of-window step",
               CLOSE_CYCLES);
    end

  // Check without disable iff, because the reset itself is the antecedent.
  eow_reset: assert property (@(posedge clk) rst |=> (eow_state == EOW_IDLE && eow_trp == 3'd0 && eow_count == 8'd0))
    else begin
      unit_check_failures++;
      if (unit_check_failures <= UNIT_CHECK_MESSAGES)
        $error("power unit: end-of-window state %0d, TRP %0d, count %0d after a core reset", $sampled(eow_state),
               $sampled(eow_trp), $sampled(eow_count));
    end

endmodule

module tb_sram_checks
  import tb_prs_pkg::*;
#(
  parameter int WIDTH      = 256,
  parameter bit HOLD_WDATA = 1'b0,
  parameter bit GATED      = 1'b1
) (
  input logic             clk,
  input logic             macro_clk,
  input logic             scan_en,
  input logic             ce,
  input logic [7:0]       addr,
  input logic [WIDTH-1:0] wdata
);

  // count rising edges at the macro's clock pin
  int unsigned macro_edges = 0;

  always @(posedge macro_clk) begin
    macro_edges <= macro_edges + 1;
  end

  // Judge a cycle only when ce was known in it and in the cycle before, and
  // scan_en was low in both, because the gate opens for scan_en. The enables
  // of the data registers are unknown until the core reset, so a change from
  // an unknown address or write data is not judged either.
  logic [1:0] ce_history   = 2'bxx;
  logic [1:0] scan_history = 2'b11;
  logic       judged;

  always @(posedge clk) begin
    ce_history   <= {ce_history[0], ce};
    scan_history <= {scan_history[0], scan_en};
  end

  assign judged = !$isunknown(ce_history) && scan_history === 2'b00;

  // The edge of a cycle with ce high is counted by the next edge of clk. A
  // wrapper built without its gate passes every edge.
  edge_per_access: assert property (@(posedge clk) disable iff (scan_en !== 1'b0)
                                    judged |-> (macro_edges - $past(macro_edges)) == (($past(ce) || !GATED) ? 1 : 0))
    else begin
      unit_check_failures++;
      if (unit_check_failures <= UNIT_CHECK_MESSAGES)
        $error("%m: %0d macro clock edges in a cycle with ce %b", $sampled(macro_edges) - $past(macro_edges),
               $past(ce));
    end

  address_held: assert property (@(posedge clk) disable iff (scan_en !== 1'b0)
                                 (judged && ce === 1'b0 && !$isunknown($past(addr))) |-> addr === $past(addr))
    else begin
      unit_check_failures++;
      if (unit_check_failures <= UNIT_CHECK_MESSAGES)
        $error("%m: address changed from %h to %h with ce low", $past(addr), $sampled(addr));
    end

  if (HOLD_WDATA) begin : g_wdata
    write_data_held: assert property (@(posedge clk) disable iff (scan_en !== 1'b0)
                                      (judged && ce === 1'b0 && !$isunknown($past(wdata))) |-> wdata === $past(wdata))
      else begin
        unit_check_failures++;
        if (unit_check_failures <= UNIT_CHECK_MESSAGES)
          $error("%m: write data changed with ce low");
      end
  end

endmodule

module tb_clk_gate_checks
  import tb_prs_pkg::*;
(
  input logic clk,
  input logic en,
  input logic scan_en,
  input logic gclk
);

  // count rising edges of the gated clock
  int unsigned gated_edges = 0;

  always @(posedge gclk) begin
    gated_edges <= gated_edges + 1;
  end

  // judge a cycle only with en known and scan_en low in it and the cycle before
  logic [1:0] en_history   = 2'bxx;
  logic [1:0] scan_history = 2'b11;
  logic       judged;

  always @(posedge clk) begin
    en_history   <= {en_history[0], en};
    scan_history <= {scan_history[0], scan_en};
  end

  assign judged = !$isunknown(en_history) && scan_history === 2'b00;

  // The gate passes the edge of a cycle whose en was high, which the next edge of clk counts.
  edge_per_enable: assert property (@(posedge clk) disable iff (scan_en !== 1'b0)
                                    judged |-> (gated_edges - $past(gated_edges)) == ($past(en) ? 1 : 0))
    else begin
      unit_check_failures++;
      if (unit_check_failures <= UNIT_CHECK_MESSAGES)
        $error("%m: %0d gated clock edges in a cycle with en %b", $sampled(gated_edges) - $past(gated_edges),
               $past(en));
    end

endmodule

bind re_buf tb_re_buf_checks u_checks (
  .clk        (clk),
  .rst        (rst),
  .swap       (swap),
  .write_half (write_half),
  .bank_ce    (bank_ce),
  .bank_we    (bank_we),
  .bank_addr  (bank_addr)
);

bind pwr tb_pwr_checks u_checks (
  .clk         (clk),
  .rst         (rst),
  .gate_en     (gate_en),
  .tap_valid   (tap_valid),
  .eow_start   (eow_start),
  .eow_state   (eow_state),
  .token_valid (token_valid),
  .eow_trp     (eow_trp),
  .eow_count   (eow_count)
);

// The IFFT store and the accumulator share their write data between banks or
// load it a cycle ahead of the write, so only the profile store's is held.
bind sram_256x256 tb_sram_checks #(
  .WIDTH      (256),
  .HOLD_WDATA (1'b0),
  .GATED      (GATED)
) u_checks (
  .clk       (clk),
  .macro_clk (u_macro.clk),
  .scan_en   (scan_en),
  .ce        (ce),
  .addr      (addr),
  .wdata     (wdata)
);

bind sram_256x128 tb_sram_checks #(
  .WIDTH      (128),
  .HOLD_WDATA (1'b1)
) u_checks (
  .clk       (clk),
  .macro_clk (u_macro.clk),
  .scan_en   (scan_en),
  .ce        (ce),
  .addr      (addr),
  .wdata     (wdata)
);

// check every clock gate against its own enable
bind clk_gate tb_clk_gate_checks u_checks (
  .clk     (clk),
  .en      (en),
  .scan_en (scan_en),
  .gclk    (gclk)
);
