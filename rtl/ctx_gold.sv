// NR Gold sequence generator
module ctx_gold (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        stop,
  input  logic [11:0] n_id,
  input  logic [4:0]  n_s,
  input  logic [3:0]  l,
  output logic        ready,
  input  logic [1:0]  take,
  output logic [3:0]  bits
);

  typedef enum logic [2:0] {
    IDLE,
    FACTOR,
    PRODUCT,
    SEED,
    WARM,
    STREAM
  } state_t;

  state_t      state;
  logic [11:0] id;
  logic [4:0]  slot;
  logic [3:0]  symbol;
  logic [8:0]  factor;
  logic [10:0] odd_id;
  logic [13:0] part [3];
  logic [7:0]  warm_left;
  logic [30:0] x1;
  logic [30:0] x2;

  // one step of each LFSR of TS 38.211 section 5.2.1
  function automatic logic [30:0] x1_steps(input logic [30:0] s, input int count);
    for (int i = 0; i < count; i++) begin
      s = {s[3] ^ s[0], s[30:1]};
    end
    return s;
  endfunction

  function automatic logic [30:0] x2_steps(input logic [30:0] s, input int count);
    for (int i = 0; i < count; i++) begin
      s = {s[3] ^ s[2] ^ s[1] ^ s[0], s[30:1]};
    end
    return s;
  endfunction

  // c_init of the PRS, split over three cycles
  logic [20:0] seed_high;

  assign seed_high = {7'd0, part[0]}
                   + {4'd0, part[1], 3'd0}
                   + {1'b0, part[2], 6'd0}
                   + {7'd0, id[11:10], 12'd0};

  always_ff @(posedge clk) begin
    if (start) begin
      id     <= n_id;
      slot   <= n_s;
      symbol <= l;
    end
    if (state == FACTOR) begin
      factor <= {slot, 4'd0} - {3'd0, slot, 1'b0} + {5'd0, symbol} + 9'd1;
      odd_id <= {id[9:0], 1'b1};
    end
    if (state == PRODUCT) begin
      part[0] <= factor[2:0] * odd_id;
      part[1] <= factor[5:3] * odd_id;
      part[2] <= factor[8:6] * odd_id;
    end
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (rst || stop) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= FACTOR;
          end
        end
        FACTOR: begin
          state <= PRODUCT;
        end
        PRODUCT: begin
          state <= SEED;
        end
        SEED: begin
          state <= WARM;
        end
        WARM: begin
          if (warm_left == 8'd0) begin
            state <= STREAM;
          end
        end
        default: begin
          if (start) begin
            state <= FACTOR;
          end
        end
      endcase
    end
  end

  // N_C = 1600 steps at eight a cycle, then 0, 2 or 4 steps a cycle
  always_ff @(posedge clk) begin
    case (state)
      SEED: begin
        x1        <= 31'd1;
        x2        <= {seed_high, id[9:0]};
        warm_left <= 8'd199;
      end
      WARM: begin
        x1        <= x1_steps(x1, 8);
        x2        <= x2_steps(x2, 8);
        warm_left <= warm_left - 8'd1;
      end
      STREAM: begin
        if (take == 2'd1) begin
          x1 <= x1_steps(x1, 2);
          x2 <= x2_steps(x2, 2);
        end else if (take == 2'd2) begin
          x1 <= x1_steps(x1, 4);
          x2 <= x2_steps(x2, 4);
        end
      end
      default: begin
      end
    endcase
  end

  assign ready = state == STREAM;
  assign bits  = x1[3:0] ^ x2[3:0];

endmodule
