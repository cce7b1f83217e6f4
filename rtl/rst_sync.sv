// Reset synchroniser
module rst_sync #(
  parameter int STAGES = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic second;
  logic synced_n;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  // bypass in test mode
  assign synced_n = test_mode ? rst_n_in : second;

  // Plain stages after the synchroniser keep its asynchronous assertion off
  // every D input and gate enable that the output feeds.
  if (STAGES == 0) begin : g_bare
    assign rst_n_out = synced_n;
  end else begin : g_stages
    logic [STAGES-1:0] stage;

    always_ff @(posedge clk) begin
      stage[0] <= synced_n;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end

    assign rst_n_out = stage[STAGES-1];
  end

endmodule
