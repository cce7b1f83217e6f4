// Drift phase ramp
module rot (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         n_half,
  input  logic [31:0]  phase_step,
  input  logic         hw_valid,
  input  logic         hw_last,
  input  logic [11:0]  hw_index,
  input  logic [1:0]   hw_use,
  input  logic [1:0]   hw_lane0,
  input  logic [1:0]   hw_lane1,
  input  logic [31:0]  hw_re0,
  input  logic [31:0]  hw_re1,
  output logic         ld_valid,
  output logic         ld_last,
  output logic [9:0]   ld_addr,
  output logic [127:0] ld_data
);

  localparam int DEPTH = 8;

  // rate and multiples of the phase step, stable during a window
  logic        half_rate;
  logic [31:0] step;
  logic [31:0] step_neg;
  logic [31:0] step_triple;
  logic [31:0] step_neg_triple;

  always_ff @(posedge clk) begin
    half_rate       <= n_half;
    step            <= phase_step;
    step_neg        <= 32'd0 - step;
    step_triple     <= step + {step[30:0], 1'b0};
    step_neg_triple <= 32'd0 - step_triple;
  end

  // valid and last run on the free clock, the datapath on the gated one
  logic [DEPTH-1:0] valid_pipe;
  logic [DEPTH-1:0] last_pipe;
  logic             gate_en;
  logic             gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], hw_valid};
      last_pipe  <= {last_pipe[DEPTH-2:0], hw_valid & hw_last};
    end
  end

  assign gate_en = hw_valid | (|valid_pipe[DEPTH-2:0]);

  clk_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign ld_valid = valid_pipe[DEPTH-1];
  assign ld_last  = last_pipe[DEPTH-1];

  // half-word fields along the pipeline
  logic [9:0]  addr_pipe [DEPTH];
  logic [1:0]  use_pipe  [DEPTH];
  logic [1:0]  lane_pipe [DEPTH][2];
  logic [31:0] re_pipe   [4][2];

  always_ff @(posedge gclk) begin
    addr_pipe[0]    <= hw_index[11:2];
    use_pipe[0]     <= hw_use;
    lane_pipe[0][0] <= hw_lane0;
    lane_pipe[0][1] <= hw_lane1;
    re_pipe[0][0]   <= hw_re0;
    re_pipe[0][1]   <= hw_re1;
    for (int stage = 1; stage < DEPTH; stage++) begin
      addr_pipe[stage] <= addr_pipe[stage-1];
      use_pipe[stage]  <= use_pipe[stage-1];
      lane_pipe[stage] <= lane_pipe[stage-1];
    end
    for (int stage = 1; stage < 4; stage++) begin
      re_pipe[stage] <= re_pipe[stage-1];
    end
  end

  assign ld_addr = addr_pipe[DEPTH-1];

  // carry-save adder
  function automatic logic [63:0] csa(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[30:0], 1'b0, sum};
  endfunction

  // theta = -k_s * step mod 2^32 in six radix-4 rows of k_s = k - N/2
  // k_s is k with its top bit inverted, read as a signed number of 12 bits
  // (full rate) or 11 bits (half rate). The top row carries the negative
  // weight of that sign bit, so -step and -2 step come from the positive
  // multiples.
  logic [31:0] row_sum   [2];
  logic [31:0] row_carry [2];

  always_ff @(posedge gclk) begin
    for (int re = 0; re < 2; re++) begin
      logic [11:0] offset;
      logic [31:0] rows [6];
      logic [63:0] level_a;
      logic [63:0] level_b;
      logic [63:0] level_c;
      logic [63:0] level_d;
      offset = {addr_pipe[0], lane_pipe[0][re]} ^ (half_rate ? 12'h400 : 12'h800);
      for (int row = 0; row < 5; row++) begin
        case (offset[2*row +: 2])
          2'd0:    rows[row] = 32'd0;
          2'd1:    rows[row] = step_neg << (2 * row);
          2'd2:    rows[row] = step_neg << (2 * row + 1);
          default: rows[row] = step_neg_triple << (2 * row);
        endcase
      end
      if (half_rate) begin
        rows[5] = offset[10] ? step << 10 : 32'd0;
      end else begin
        case (offset[11:10])
          2'd0:    rows[5] = 32'd0;
          2'd1:    rows[5] = step_neg << 10;
          2'd2:    rows[5] = step << 11;
          default: rows[5] = step << 10;
        endcase
      end
      level_a = csa(rows[0], rows[1], rows[2]);
      level_b = csa(rows[3], rows[4], rows[5]);
      level_c = csa(level_a[31:0], level_a[63:32], level_b[31:0]);
      level_d = csa(level_c[31:0], level_c[63:32], level_b[63:32]);
      row_sum[re]   <= level_d[31:0];
      row_carry[re] <= level_d[63:32];
    end
  end

  // rotation table address
  logic [9:0] psi [2];

  always_ff @(posedge gclk) begin
    for (int re = 0; re < 2; re++) begin
      logic [31:0] theta;
      theta   = row_sum[re] + row_carry[re];
      psi[re] <= theta[31:22];
    end
  end

  // rotation table, registered
  logic signed [15:0] cosine [2];
  logic signed [15:0] sine   [2];

  for (genvar re = 0; re < 2; re++) begin : g_table
    rot_rom u_rom (
      .clk   (gclk),
      .psi   (psi[re]),
      .cos_q (cosine[re]),
      .sin_q (sine[re])
    );
  end

  // products split at bit 8 of the table value
  logic signed [24:0] part_ic_low  [2];
  logic signed [23:0] part_ic_high [2];
  logic signed [24:0] part_qs_low  [2];
  logic signed [23:0] part_qs_high [2];
  logic signed [24:0] part_is_low  [2];
  logic signed [23:0] part_is_high [2];
  logic signed [24:0] part_qc_low  [2];
  logic signed [23:0] part_qc_high [2];

  always_ff @(posedge gclk) begin
    for (int re = 0; re < 2; re++) begin
      logic signed [15:0] in_i;
      logic signed [15:0] in_q;
      logic signed [8:0]  cos_low;
      logic signed [7:0]  cos_high;
      logic signed [8:0]  sin_low;
      logic signed [7:0]  sin_high;
      in_i     = re_pipe[3][re][15:0];
      in_q     = re_pipe[3][re][31:16];
      cos_low  = {1'b0, cosine[re][7:0]};
      cos_high = cosine[re][15:8];
      sin_low  = {1'b0, sine[re][7:0]};
      sin_high = sine[re][15:8];
      part_ic_low[re]  <= in_i * cos_low;
      part_ic_high[re] <= in_i * cos_high;
      part_qs_low[re]  <= in_q * sin_low;
      part_qs_high[re] <= in_q * sin_high;
      part_is_low[re]  <= in_i * sin_low;
      part_is_high[re] <= in_i * sin_high;
      part_qc_low[re]  <= in_q * cos_low;
      part_qc_high[re] <= in_q * cos_high;
    end
  end

  // real and imaginary halves, with the rounding constant of the shift by 15
  logic signed [24:0] real_high [2];
  logic signed [25:0] real_low  [2];
  logic signed [24:0] imag_high [2];
  logic signed [25:0] imag_low  [2];

  always_ff @(posedge gclk) begin
    for (int re = 0; re < 2; re++) begin
      real_high[re] <= 25'(part_ic_high[re]) - 25'(part_qs_high[re]);
      real_low[re]  <= 26'(part_ic_low[re]) - 26'(part_qs_low[re]) + 26'sd16384;
      imag_high[re] <= 25'(part_is_high[re]) + 25'(part_qc_high[re]);
      imag_low[re]  <= 26'(part_is_low[re]) + 26'(part_qc_low[re]) + 26'sd16384;
    end
  end

  // full sums shifted by 15
  logic signed [18:0] real_shifted [2];
  logic signed [18:0] imag_shifted [2];

  always_ff @(posedge gclk) begin
    for (int re = 0; re < 2; re++) begin
      logic signed [33:0] real_full;
      logic signed [33:0] imag_full;
      real_full        = 34'($signed({real_high[re], 8'd0})) + 34'(real_low[re]);
      imag_full        = 34'($signed({imag_high[re], 8'd0})) + 34'(imag_low[re]);
      real_shifted[re] <= real_full[33:15];
      imag_shifted[re] <= imag_full[33:15];
    end
  end

  // saturation and placement in the half-word
  function automatic logic [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge gclk) begin
    for (int point = 0; point < 4; point++) begin
      ld_data[32*point +: 32] <= 32'd0;
      for (int re = 0; re < 2; re++) begin
        if (use_pipe[DEPTH-2][re] && lane_pipe[DEPTH-2][re] == point[1:0]) begin
          ld_data[32*point +: 32] <= {sat16(imag_shifted[re]), sat16(real_shifted[re])};
        end
      end
    end
  end

endmodule
