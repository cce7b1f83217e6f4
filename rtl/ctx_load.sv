// Comb walk, RE buffer read and descrambling
module ctx_load (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         n_half,
  input  logic         start,
  input  logic         abort,
  input  logic [1:0]   comb,
  input  logic [3:0]   k_prime,
  input  logic [11:0]  k_start,
  input  logic [11:0]  re_count,
  output logic         done,
  output logic [1:0]   gold_take,
  input  logic [3:0]   gold_bits,
  output logic         rd_en,
  output logic [8:0]   rd_addr,
  input  logic         rd_valid,
  input  logic [255:0] rd_data,
  output logic         hw_valid,
  output logic         hw_last,
  output logic [11:0]  hw_index,
  output logic [1:0]   hw_use,
  output logic [1:0]   hw_lane0,
  output logic [1:0]   hw_lane1,
  output logic [31:0]  hw_re0,
  output logic [31:0]  hw_re1
);

  // walker over the half-words of the grid
  logic               walk_active;
  logic [9:0]         walk_half;
  logic signed [13:0] walk_dist;
  logic [11:0]        walk_left;
  logic               walk_comb_two;
  logic signed [4:0]  walk_step;
  logic               walk_last;
  logic               first_here;
  logic               second_here;
  logic signed [13:0] dist_next;

  // walk_dist is the grid index of the next comb RE minus the first index of
  // the current half-word.
  assign walk_last   = n_half ? (walk_half[8:0] == 9'h1ff) : (walk_half == 10'h3ff);
  assign first_here  = (walk_dist[13:2] == 12'd0) & (walk_left != 12'd0);
  assign second_here = first_here & walk_comb_two & ~walk_dist[1] & (walk_left[11:1] != 11'd0);

  always_comb begin
    if (second_here) begin
      dist_next = walk_dist;
    end else if (first_here) begin
      dist_next = walk_dist + 14'(walk_step);
    end else begin
      dist_next = walk_dist - 14'sd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      walk_active <= 1'b0;
    end else if (start) begin
      walk_active <= 1'b1;
    end else if (walk_last) begin
      walk_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_half     <= '0;
      walk_dist     <= 14'(k_start) + 14'(k_prime);
      walk_left     <= re_count;
      walk_comb_two <= comb == 2'd0;
      case (comb)
        2'd0:    walk_step <= -5'sd2;
        2'd1:    walk_step <= 5'sd0;
        2'd2:    walk_step <= 5'sd2;
        default: walk_step <= 5'sd8;
      endcase
    end else if (walk_active) begin
      walk_half <= walk_half + 10'd1;
      walk_dist <= dist_next;
      walk_left <= walk_left - {10'd0, second_here, first_here & ~second_here};
    end
  end

  // walk stage and word read
  logic       step1_valid;
  logic       step1_last;
  logic [9:0] step1_half;
  logic [1:0] step1_use;
  logic [1:0] step1_lane;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      step1_valid <= 1'b0;
      rd_en       <= 1'b0;
    end else begin
      step1_valid <= walk_active;
      rd_en       <= walk_active & ~walk_half[0];
    end
  end

  always_ff @(posedge clk) begin
    step1_last <= walk_last;
    step1_half <= walk_half;
    step1_use  <= {second_here, first_here};
    step1_lane <= walk_dist[1:0];
  end

  assign rd_addr   = step1_half[9:1];
  assign gold_take = step1_valid ? {step1_use[1], step1_use[0] & ~step1_use[1]} : 2'd0;

  // sequence bits, then wait for the word
  localparam int WAIT = 4;

  logic       pipe_valid [WAIT];
  logic       pipe_last  [WAIT];
  logic [9:0] pipe_half  [WAIT];
  logic [1:0] pipe_use   [WAIT];
  logic [1:0] pipe_lane  [WAIT];
  logic [3:0] pipe_bits  [WAIT];

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      for (int stage = 0; stage < WAIT; stage++) begin
        pipe_valid[stage] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= step1_valid;
      for (int stage = 1; stage < WAIT; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_last[0] <= step1_last;
    pipe_half[0] <= step1_half;
    pipe_use[0]  <= step1_use;
    pipe_lane[0] <= step1_lane;
    pipe_bits[0] <= gold_bits;
    for (int stage = 1; stage < WAIT; stage++) begin
      pipe_last[stage] <= pipe_last[stage-1];
      pipe_half[stage] <= pipe_half[stage-1];
      pipe_use[stage]  <= pipe_use[stage-1];
      pipe_lane[stage] <= pipe_lane[stage-1];
      pipe_bits[stage] <= pipe_bits[stage-1];
    end
  end

  // word register, loaded three cycles after rd_en
  logic [255:0] word;
  logic         word_clk;

  clk_gate u_word_gate (
    .clk     (clk),
    .en      (rd_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= rd_data;
  end

  // RE selection
  logic        pick_valid;
  logic        pick_last;
  logic [9:0]  pick_half;
  logic [1:0]  pick_use;
  logic [1:0]  pick_lane;
  logic [3:0]  pick_bits;
  logic [31:0] pick_re [2];
  logic [2:0]  slot0;
  logic [2:0]  slot1;

  assign slot0 = {pipe_half[WAIT-1][0], pipe_lane[WAIT-1]};
  assign slot1 = {pipe_half[WAIT-1][0], 1'b1, pipe_lane[WAIT-1][0]};

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pipe_valid[WAIT-1];
    end
  end

  always_ff @(posedge clk) begin
    pick_last  <= pipe_last[WAIT-1];
    pick_half  <= pipe_half[WAIT-1];
    pick_use   <= pipe_use[WAIT-1];
    pick_lane  <= pipe_lane[WAIT-1];
    pick_bits  <= pipe_bits[WAIT-1];
    pick_re[0] <= word[32*slot0 +: 32];
    pick_re[1] <= word[32*slot1 +: 32];
  end

  // descrambling by the conjugate of (a + jb), scaled by one half
  // The negations are folded into XOR masks and carry-ins so that each part
  // is one three-operand add. A sum of 65,535 or more saturates to 32767.
  function automatic logic [15:0] half_sum(input logic [15:0] x, input logic negate_x,
                                           input logic [15:0] y, input logic negate_y);
    logic [17:0] x_ext;
    logic [17:0] y_ext;
    logic [17:0] sum;
    x_ext = {{2{x[15]}}, x} ^ {18{negate_x}};
    y_ext = {{2{y[15]}}, y} ^ {18{negate_y}};
    sum   = x_ext + y_ext + {16'd0, 2'(negate_x) + 2'(negate_y) + 2'd1};
    if (!sum[17] && sum[16]) begin
      return 16'h7fff;
    end
    return sum[16:1];
  endfunction

  logic [31:0] descrambled [2];

  always_comb begin
    for (int re = 0; re < 2; re++) begin
      logic [15:0] in_i;
      logic [15:0] in_q;
      logic        bit_a;
      logic        bit_b;
      in_i  = pick_re[re][15:0];
      in_q  = pick_re[re][31:16];
      bit_a = pick_bits[2*re];
      bit_b = pick_bits[2*re+1];
      descrambled[re][15:0]  = half_sum(in_i, bit_a, in_q, bit_b);
      descrambled[re][31:16] = half_sum(in_q, bit_a, in_i, ~bit_b);
      if (!pick_use[re]) begin
        descrambled[re] = 32'd0;
      end
    end
  end

  // half-word stream
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      hw_valid <= 1'b0;
      hw_last  <= 1'b0;
    end else begin
      hw_valid <= pick_valid;
      hw_last  <= pick_valid & pick_last;
    end
  end

  always_ff @(posedge clk) begin
    hw_index <= {pick_half, 2'd0};
    hw_use   <= pick_use;
    hw_lane0 <= pick_lane;
    hw_lane1 <= {1'b1, pick_lane[0]};
    hw_re0   <= descrambled[0];
    hw_re1   <= descrambled[1];
  end

  assign done = hw_valid & hw_last;

endmodule
