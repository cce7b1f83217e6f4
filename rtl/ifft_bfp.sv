// IFFT block exponent tracker
module ifft_bfp (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         word_valid,
  input  logic [255:0] word,
  input  logic         update,
  input  logic         radix2,
  output logic [1:0]   shift,
  output logic [4:0]   exponent
);

  // magnitude bits of every part written, v or -v - 1
  logic [14:0] folded;

  always_comb begin
    folded = 15'd0;
    for (int part = 0; part < 16; part++) begin
      folded = folded | (word[16 * part +: 15] ^ {15{word[16 * part + 15]}});
    end
  end

  // OR over the values that the next pass reads
  logic [14:0] magnitude;
  logic [1:0]  next_shift;

  always_comb begin
    if (radix2) begin
      next_shift = magnitude[14] ? 2'd2 : (magnitude[13] ? 2'd1 : 2'd0);
    end else begin
      next_shift = magnitude[14] ? 2'd3 : (magnitude[13] ? 2'd2 : (magnitude[12] ? 2'd1 : 2'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      magnitude <= 15'd0;
      shift <= 2'd0;
      exponent <= 5'd0;
    end else if (update) begin
      magnitude <= 15'd0;
      shift <= next_shift;
      exponent <= exponent + 5'(next_shift);
    end else if (word_valid) begin
      magnitude <= magnitude | folded;
    end
  end

endmodule
