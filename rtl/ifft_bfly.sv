// IFFT radix-4 butterfly
module ifft_bfly (
  input  logic             clk,
  input  logic             radix2,
  input  logic [3:0][31:0] lanes_in,
  output logic [3:0][31:0] lanes_out
);

  logic signed [15:0] in_re [4];
  logic signed [15:0] in_im [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      in_re[lane] = lanes_in[lane][15:0];
      in_im[lane] = lanes_in[lane][31:16];
    end
  end

  // first stage, also the two radix-2 butterflies (a0, a2) and (a1, a3)
  logic signed [15:0] sum02_re;
  logic signed [15:0] sum02_im;
  logic signed [15:0] diff02_re;
  logic signed [15:0] diff02_im;
  logic signed [15:0] sum13_re;
  logic signed [15:0] sum13_im;
  logic signed [15:0] diff13_re;
  logic signed [15:0] diff13_im;

  always_ff @(posedge clk) begin
    sum02_re <= in_re[0] + in_re[2];
    sum02_im <= in_im[0] + in_im[2];
    diff02_re <= in_re[0] - in_re[2];
    diff02_im <= in_im[0] - in_im[2];
    sum13_re <= in_re[1] + in_re[3];
    sum13_im <= in_im[1] + in_im[3];
    diff13_re <= in_re[1] - in_re[3];
    diff13_im <= in_im[1] - in_im[3];
  end

  // second stage, y1 = d02 + j d13 and y3 = d02 - j d13
  always_ff @(posedge clk) begin
    if (radix2) begin
      lanes_out[0] <= {sum02_im, sum02_re};
      lanes_out[1] <= {diff02_im, diff02_re};
      lanes_out[2] <= {sum13_im, sum13_re};
      lanes_out[3] <= {diff13_im, diff13_re};
    end else begin
      lanes_out[0] <= {sum02_im + sum13_im, sum02_re + sum13_re};
      lanes_out[1] <= {diff02_im + diff13_re, diff02_re - diff13_im};
      lanes_out[2] <= {sum02_im - sum13_im, sum02_re - sum13_re};
      lanes_out[3] <= {diff02_im - diff13_re, diff02_re + diff13_im};
    end
  end

endmodule
