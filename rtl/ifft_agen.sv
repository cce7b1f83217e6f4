// IFFT address generator
module ifft_agen (
  input  logic        half,
  input  logic [2:0]  pass,
  input  logic [6:0]  group,
  input  logic [8:0]  select_base,
  input  logic [2:0]  select_step,
  input  logic [11:0] sample,
  output logic [8:0]  group_base,
  output logic [8:0]  high_mask,
  output logic [8:0]  low_mask,
  output logic [3:1][11:0] twiddle_index,
  output logic [8:0]  unload_word,
  output logic [2:0]  unload_slot
);

  // Group g of a pass owns the four words that differ in the two address bits
  // of the pass digit. The other seven bits take g in order, so at half rate
  // bit 8 always receives g[6] = 0.
  always_comb begin
    case ({half, pass})
      4'b0_000: group_base = {2'b00, group[6:0]};
      4'b0_001: group_base = {group[6:5], 2'b00, group[4:0]};
      4'b0_010: group_base = {group[6:3], 2'b00, group[2:0]};
      4'b0_011: group_base = {group[6:1], 2'b00, group[0]};
      4'b0_100: group_base = {1'b0, group[6:0], 1'b0};
      4'b0_101: group_base = {group[6], 2'b00, group[5:0]};
      4'b1_000: group_base = {group[6], 2'b00, group[5:0]};
      4'b1_001: group_base = {group[6:5], 2'b00, group[4:0]};
      4'b1_010: group_base = {group[6:3], 2'b00, group[2:0]};
      4'b1_011: group_base = {group[6:1], 2'b00, group[0]};
      4'b1_100: group_base = {group[6], 1'b0, group[5:0], 1'b0};
      4'b1_101: group_base = {group[6:5], 2'b00, group[4:0]};
      default:  group_base = 9'd0;
    endcase
  end

  // Pass digit bits, word index m = {high, low}. Output word w of a group goes
  // back to the address of input word w, so the positions move pass by pass.
  always_comb begin
    case ({half, pass})
      4'b0_000: high_mask = 9'h100;
      4'b0_001: high_mask = 9'h040;
      4'b0_010: high_mask = 9'h010;
      4'b0_011: high_mask = 9'h004;
      4'b0_100: high_mask = 9'h001;
      4'b0_101: high_mask = 9'h080;
      4'b1_000: high_mask = 9'h080;
      4'b1_001: high_mask = 9'h040;
      4'b1_010: high_mask = 9'h010;
      4'b1_011: high_mask = 9'h004;
      4'b1_100: high_mask = 9'h001;
      4'b1_101: high_mask = 9'h040;
      default:  high_mask = 9'h000;
    endcase
  end

  always_comb begin
    case ({half, pass})
      4'b0_000: low_mask = 9'h080;
      4'b0_001: low_mask = 9'h020;
      4'b0_010: low_mask = 9'h008;
      4'b0_011: low_mask = 9'h002;
      4'b0_100: low_mask = 9'h100;
      4'b0_101: low_mask = 9'h040;
      4'b1_000: low_mask = 9'h040;
      4'b1_001: low_mask = 9'h020;
      4'b1_010: low_mask = 9'h008;
      4'b1_011: low_mask = 9'h002;
      4'b1_100: low_mask = 9'h080;
      4'b1_101: low_mask = 9'h020;
      default:  low_mask = 9'h000;
    endcase
  end

  // twiddle step of the butterfly, j N / L in table units
  logic [9:0]  step;
  logic [11:0] step_double;
  logic [11:0] step_triple;
  logic        pair;
  logic [2:0]  slot_even;
  logic [2:0]  slot_odd;

  always_comb begin
    case ({half, pass})
      4'b0_000: step = {select_base[6:0], select_step};
      4'b0_001: step = {select_base[4:0], select_base[8:7], select_step[2], 2'b00};
      4'b0_010: step = {select_base[2:0], select_base[8:6], 4'b0000};
      4'b0_011: step = {select_base[0], select_base[8:6], 6'b000000};
      4'b0_100: step = {select_base[7:6], 8'h00};
      4'b1_001: step = {select_base[4:0], select_base[7], select_step[2:1], 2'b00};
      4'b1_010: step = {select_base[2:0], select_base[7:5], 4'b0000};
      4'b1_011: step = {select_base[0], select_base[7:5], 6'b000000};
      4'b1_100: step = {select_base[6:5], 8'h00};
      default:  step = 10'd0;
    endcase
  end

  assign step_double = {1'b0, step, 1'b0};
  assign step_triple = {2'b00, step} + step_double;

  // Radix 2 runs two butterflies a cycle, from slots {b, t0, 0} and {b, t0, 1}
  // of the pair of words t1, and reads the table at 2j.
  assign pair = select_step[1];
  assign slot_even = {select_step[2], select_step[0], 1'b0};
  assign slot_odd = {select_step[2], select_step[0], 1'b1};

  always_comb begin
    if (half && pass == 3'd0) begin
      twiddle_index[1] = {1'b0, pair, select_base[5:0], slot_even, 1'b0};
      twiddle_index[2] = 12'd0;
      twiddle_index[3] = {1'b0, pair, select_base[5:0], slot_odd, 1'b0};
    end else begin
      twiddle_index[1] = {2'b00, step};
      twiddle_index[2] = step_double;
      twiddle_index[3] = step_triple;
    end
  end

  // time sample to memory position: digit reversal, then the layout after pass 5
  logic [11:0] position;

  always_comb begin
    if (half) begin
      position = {1'b0, sample[0], sample[2:1], sample[4:3], sample[6:5], sample[8:7], sample[10:9]};
      unload_word = {1'b0, position[5:3], position[10:6]};
    end else begin
      position = {sample[1:0], sample[3:2], sample[5:4], sample[7:6], sample[9:8], sample[11:10]};
      unload_word = {position[5:3], position[11:6]};
    end
  end

  assign unload_slot = position[2:0];

endmodule
