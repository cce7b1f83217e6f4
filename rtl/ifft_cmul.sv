// IFFT twiddle multiplier
module ifft_cmul (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [23:0] cos_booth,
  input  logic [23:0] sin_booth,
  output logic [31:0] product
);

  // Each 16 x 16 product is two sums of four Booth rows, digits 0-3 and 4-7,
  // in the first stage. The second stage joins the halves and rounds.
  logic signed [15:0] value_re;
  logic signed [15:0] value_im;

  assign value_re = value[15:0];
  assign value_im = value[31:16];

  // row for one digit {negative, double, single}, inverted when negative
  function automatic logic signed [24:0] row(input logic signed [15:0] operand, input logic [2:0] digit);
    logic signed [24:0] magnitude;
    if (digit[1]) begin
      magnitude = 25'(operand) <<< 1;
    end else if (digit[0]) begin
      magnitude = 25'(operand);
    end else begin
      magnitude = 25'sd0;
    end
    return digit[2] ? ~magnitude : magnitude;
  endfunction

  // four rows and the +1 of each inverted row
  function automatic logic signed [24:0] half_product(input logic signed [15:0] operand, input logic [11:0] digits);
    logic [24:0] carries;
    carries = {18'd0, digits[11], 1'b0, digits[8], 1'b0, digits[5], 1'b0, digits[2]};
    return row(operand, digits[2:0]) + (row(operand, digits[5:3]) <<< 2) + (row(operand, digits[8:6]) <<< 4)
           + (row(operand, digits[11:9]) <<< 6) + $signed(carries);
  endfunction

  // partial products
  logic signed [24:0] re_cos_high;
  logic signed [24:0] re_cos_low;
  logic signed [24:0] im_sin_high;
  logic signed [24:0] im_sin_low;
  logic signed [24:0] re_sin_high;
  logic signed [24:0] re_sin_low;
  logic signed [24:0] im_cos_high;
  logic signed [24:0] im_cos_low;

  always_ff @(posedge clk) begin
    re_cos_high <= half_product(value_re, cos_booth[23:12]);
    re_cos_low <= half_product(value_re, cos_booth[11:0]);
    im_sin_high <= half_product(value_im, sin_booth[23:12]);
    im_sin_low <= half_product(value_im, sin_booth[11:0]);
    re_sin_high <= half_product(value_re, sin_booth[23:12]);
    re_sin_low <= half_product(value_re, sin_booth[11:0]);
    im_cos_high <= half_product(value_im, cos_booth[23:12]);
    im_cos_low <= half_product(value_im, cos_booth[11:0]);
  end

  // sums with rshift(x, 15) rounding
  logic signed [33:0] real_high;
  logic signed [33:0] real_low;
  logic signed [33:0] imag_high;
  logic signed [33:0] imag_low;
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;

  assign real_high = 34'(re_cos_high) - 34'(im_sin_high);
  assign real_low = 34'(re_cos_low) - 34'(im_sin_low);
  assign imag_high = 34'(re_sin_high) + 34'(im_cos_high);
  assign imag_low = 34'(re_sin_low) + 34'(im_cos_low);
  assign real_sum = (real_high <<< 8) + real_low + 34'sd16384;
  assign imag_sum = (imag_high <<< 8) + imag_low + 34'sd16384;

  always_ff @(posedge clk) begin
    product <= {imag_sum[30:15], real_sum[30:15]};
  end

endmodule
