// Tap power and alignment
module pwr_tap #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic [15:0]           in_re,
  input  logic [15:0]           in_im,
  input  logic signed [5:0]     in_diff,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic [31:0]           out_value,
  output logic                  out_overflow,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic                  busy
);

  // valid and side band through the five stages
  logic [4:0]            valid;
  logic [SIDE_WIDTH-1:0] side [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    side[0] <= in_side;
    for (int s = 1; s < 4; s++) begin
      side[s] <= side[s-1];
    end
  end

  // stage 1: products of each part with its four nibbles, the top nibble signed
  logic signed [20:0] re_part [4];
  logic signed [20:0] im_part [4];
  logic signed [5:0]  diff_1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      re_part[k] <= $signed(in_re) * $signed({1'b0, in_re[4*k +: 4]});
      im_part[k] <= $signed(in_im) * $signed({1'b0, in_im[4*k +: 4]});
    end
    re_part[3] <= $signed(in_re) * $signed(in_re[15:12]);
    im_part[3] <= $signed(in_im) * $signed(in_im[15:12]);
    diff_1     <= in_diff;
  end

  // stage 2: pairs of nibble products, and the shift direction
  logic signed [25:0] re_low_2;
  logic signed [25:0] re_high_2;
  logic signed [25:0] im_low_2;
  logic signed [25:0] im_high_2;
  logic               left_2;
  logic [6:0]         amount_2;

  always_ff @(posedge clk) begin
    re_low_2  <= 26'(re_part[0]) + 26'(re_part[1] <<< 4);
    re_high_2 <= 26'(re_part[2]) + 26'(re_part[3] <<< 4);
    im_low_2  <= 26'(im_part[0]) + 26'(im_part[1] <<< 4);
    im_high_2 <= 26'(im_part[2]) + 26'(im_part[3] <<< 4);
    left_2    <= (diff_1 >= 6'sd2);
    if (diff_1 >= 6'sd2) begin
      amount_2 <= 7'(2 * int'(diff_1) - 4);
    end else begin
      amount_2 <= 7'(4 - 2 * int'(diff_1));
    end
  end

  // stage 3: squares and overflow mask
  logic signed [33:0] re_square;
  logic signed [33:0] im_square;
  logic [30:0]        re_square_3;
  logic [30:0]        im_square_3;
  logic               left_3;
  logic               big_3;
  logic [4:0]         amount_3;
  logic [31:0]        lost_mask_3;

  assign re_square = 34'(re_low_2) + 34'(re_high_2 <<< 8);
  assign im_square = 34'(im_low_2) + 34'(im_high_2 <<< 8);

  always_ff @(posedge clk) begin
    re_square_3 <= re_square[30:0];
    im_square_3 <= im_square[30:0];
    left_3      <= left_2;
    big_3       <= (amount_2 >= 7'd32);
    amount_3    <= amount_2[4:0];
    lost_mask_3 <= ~(32'hFFFF_FFFF >> amount_2[4:0]);
  end

  // stage 4: power
  logic [31:0] power_4;
  logic        left_4;
  logic        big_4;
  logic [4:0]  amount_4;
  logic [31:0] lost_mask_4;

  always_ff @(posedge clk) begin
    power_4     <= {1'b0, re_square_3} + {1'b0, im_square_3};
    left_4      <= left_3;
    big_4       <= big_3;
    amount_4    <= amount_3;
    lost_mask_4 <= lost_mask_3;
  end

  // stage 5: alignment to the accumulator exponent
  logic [31:0] shifted;
  logic        lost;

  always_comb begin
    if (big_4) begin
      shifted = '0;
    end else if (left_4) begin
      shifted = power_4 << amount_4;
    end else begin
      shifted = power_4 >> amount_4;
    end
    if (big_4) begin
      lost = |power_4;
    end else begin
      lost = |(power_4 & lost_mask_4);
    end
  end

  always_ff @(posedge clk) begin
    out_side     <= side[3];
    out_value    <= shifted;
    out_overflow <= left_4 & lost;
  end

  assign out_valid = valid[4];
  assign busy      = |valid;

endmodule
