// Plain-write model of fakeram7_256x256
module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] mem [0:255];

  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      // poison the output and every word the access may have written
      rd_out <= {256{1'bx}};
      if (we_in !== 1'b0 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= {256{1'bx}};
      end else if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= {256{1'bx}};
        end
      end
    end
  end

endmodule
