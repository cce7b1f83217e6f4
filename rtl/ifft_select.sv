// IFFT read crossbar and butterfly inputs
module ifft_select (
  input  logic                  clk,
  input  logic [1:0][255:0]     read_data,
  input  logic                  load_first,
  input  logic                  first_bank,
  input  logic                  load_second,
  input  logic                  second_bank,
  input  logic                  bypass,
  input  logic                  radix2,
  input  logic [2:0]            step,
  input  logic [1:0]            shift,
  output logic [3:0][31:0]      lanes
);

  // group buffer, one word per value of the pass digit
  logic [3:0][255:0] words;

  always_ff @(posedge clk) begin
    if (load_first) begin
      words[0] <= read_data[first_bank];
      words[1] <= read_data[~first_bank];
    end
    if (load_second) begin
      words[3] <= read_data[second_bank];
      words[2] <= read_data[~second_bank];
    end
  end

  // The second pair of a group is still in the bank registers for the first
  // butterfly, so that step reads it there instead of from the buffer.
  logic [255:0] word_two;
  logic [255:0] word_three;

  assign word_two = bypass ? read_data[~second_bank] : words[2];
  assign word_three = bypass ? read_data[second_bank] : words[3];

  // slot and word of each lane
  logic [2:0]   slot_even;
  logic [2:0]   slot_odd;
  logic         pair;
  logic [255:0] source [4];
  logic [31:0]  point [4];

  assign pair = radix2 & step[1];
  assign slot_even = radix2 ? {step[2], step[0], 1'b0} : step;
  assign slot_odd = radix2 ? {step[2], step[0], 1'b1} : step;

  always_comb begin
    source[0] = pair ? words[1] : words[0];
    source[2] = pair ? word_three : word_two;
    if (radix2) begin
      source[1] = source[0];
      source[3] = source[2];
    end else begin
      source[1] = words[1];
      source[3] = word_three;
    end
  end

  assign point[0] = source[0][32 * slot_even +: 32];
  assign point[1] = source[1][32 * slot_odd +: 32];
  assign point[2] = source[2][32 * slot_even +: 32];
  assign point[3] = source[3][32 * slot_odd +: 32];

  // butterfly inputs before the block shift
  logic [3:0][31:0] raw;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      raw[lane] <= point[lane];
    end
  end

  // block shift with rounding, rshift(v, s)
  function automatic logic [15:0] round_shift(input logic [15:0] value, input logic [1:0] amount);
    logic signed [16:0] widened;
    logic signed [16:0] rounded;
    widened = $signed({value[15], value});
    case (amount)
      2'd1: rounded = (widened + 17'sd1) >>> 1;
      2'd2: rounded = (widened + 17'sd2) >>> 2;
      2'd3: rounded = (widened + 17'sd4) >>> 3;
      default: rounded = widened;
    endcase
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] <= {round_shift(raw[lane][31:16], shift), round_shift(raw[lane][15:0], shift)};
    end
  end

endmodule
