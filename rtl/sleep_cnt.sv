// Sleep counter
module sleep_cnt (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n_in,
  input  logic        restart_clear,
  output logic [23:0] gray,
  output logic        restart
);

  // free-running count with a registered Gray copy
  logic [23:0] count;
  logic [23:0] count_next;
  logic [23:0] gray_count;
  logic        restart_flag;

  assign count_next = count + 24'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= '0;
      gray_count <= '0;
    end else begin
      count      <= count_next;
      gray_count <= count_next ^ (count_next >> 1);
    end
  end

  // The reset input raises the restart flag at once, because a window may
  // start before the synchronised reset reaches the flip-flops three clk_sleep
  // edges later. The Gray count comes straight from its flip-flops, so it
  // changes only at clk_sleep edges.
  logic hold;

  assign hold    = rst | ~rst_n_in;
  assign gray    = gray_count;
  assign restart = hold | restart_flag;

  // clear request from the core
  logic clear_sync;
  logic clear_seen;

  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_clear_sync (
    .clk (clk),
    .rst (rst),
    .d   (restart_clear),
    .q   (clear_sync)
  );

  // restart flag, held from reset until a clear request
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_flag <= 1'b1;
      clear_seen   <= 1'b0;
    end else begin
      clear_seen <= clear_sync;
      if (clear_sync != clear_seen) begin
        restart_flag <= 1'b0;
      end
    end
  end

endmodule
