// Sequential shift-add multiplier
module drift_mul (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [47:0] multiplicand,
  input  logic [23:0] multiplier,
  input  logic [4:0]  steps,
  output logic        done,
  output logic [47:0] product
);

  // each step adds the low half, then the high half with the carry
  logic        running;
  logic        high_half;
  logic [4:0]  remaining;
  logic [47:0] addend;
  logic [23:0] bits;
  logic        carry;
  logic [24:0] sum_low;
  logic [23:0] sum_high;

  assign sum_low  = {1'b0, product[23:0]} + {1'b0, addend[23:0]};
  assign sum_high = product[47:24] + addend[47:24] + {23'd0, carry};

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
      end else if (running && high_half && remaining == 5'd1) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      product   <= '0;
      addend    <= multiplicand;
      bits      <= multiplier;
      remaining <= steps;
      high_half <= 1'b0;
      carry     <= 1'b0;
    end else if (running) begin
      high_half <= ~high_half;
      if (!high_half) begin
        if (bits[0]) begin
          product[23:0] <= sum_low[23:0];
          carry         <= sum_low[24];
        end else begin
          carry <= 1'b0;
        end
      end else begin
        if (bits[0]) begin
          product[47:24] <= sum_high;
        end
        addend    <= addend << 1;
        bits      <= bits >> 1;
        remaining <= remaining - 5'd1;
      end
    end
  end

endmodule
