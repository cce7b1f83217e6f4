// Commit checker
module axi_regs_check
  import ibiza_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  trp_cfg_t [NUM_TRP-1:0] trp,
  input  win_cfg_t               win,
  output logic                   done,
  output logic                   pass
);

  // occupancy of symbol l by a TRP starting at l_start, modulo 14
  function automatic logic in_symbol(logic [3:0] l, logic [3:0] l_start, logic [1:0] l_prs);
    logic [3:0] behind;
    logic [3:0] index;
    logic [3:0] length;
    behind = l_start - l;
    if (l >= l_start) begin
      index = l - l_start;
    end else if (behind <= 4'd14) begin
      index = 4'd14 - behind;
    end else begin
      index = 4'd13;
    end
    case (l_prs)
      2'd0:    length = 4'd2;
      2'd1:    length = 4'd4;
      2'd2:    length = 4'd6;
      default: length = 4'd12;
    endcase
    in_symbol = (index < length);
  endfunction

  function automatic logic [3:0] comb_size(logic [1:0] comb);
    case (comb)
      2'd0:    comb_size = 4'd2;
      2'd1:    comb_size = 4'd4;
      2'd2:    comb_size = 4'd6;
      default: comb_size = 4'd12;
    endcase
  endfunction

  // walk the 14 symbols and the eight TRPs, two of each a cycle
  logic       running;
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step    <= '0;
    end else if (start) begin
      running <= 1'b1;
      step    <= '0;
    end else if (running) begin
      step <= step + 3'd1;
      if (step == 3'd6) begin
        running <= 1'b0;
      end
    end
  end

  // stage 1: occupancy and TRP fields
  logic                    first_valid;
  logic                    first_last;
  logic [1:0][NUM_TRP-1:0] first_occupied;
  logic                    first_has_trp;
  trp_cfg_t [1:0]          first_trp;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid    <= 1'b0;
      first_last     <= 1'b0;
      first_occupied <= '0;
      first_has_trp  <= 1'b0;
      first_trp      <= '0;
    end else begin
      first_valid   <= running;
      first_last    <= running & (step == 3'd6);
      first_has_trp <= running & ~step[2];
      for (int lane = 0; lane < 2; lane++) begin
        first_trp[lane] <= trp[{step[1:0], 1'(lane)}];
        for (int t = 0; t < NUM_TRP; t++) begin
          first_occupied[lane][t] <= trp[t].enable & in_symbol({step, 1'(lane)}, trp[t].l_start, trp[t].l_prs);
        end
      end
    end
  end

  // stage 2: symbol load and simple TRP limits
  logic              second_valid;
  logic              second_last;
  logic [1:0]        second_crowded;
  logic [1:0]        second_bad;
  logic [1:0]        second_band_check;
  logic [1:0][11:0]  second_k_start;
  logic [1:0][12:0]  second_band_width;
  logic [1:0][3:0]   occupied_count;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      occupied_count[lane] = '0;
      for (int t = 0; t < NUM_TRP; t++) begin
        occupied_count[lane] = occupied_count[lane] + {3'd0, first_occupied[lane][t]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid      <= 1'b0;
      second_last       <= 1'b0;
      second_crowded    <= '0;
      second_bad        <= '0;
      second_band_check <= '0;
      second_k_start    <= '0;
      second_band_width <= '0;
    end else begin
      second_valid <= first_valid;
      second_last  <= first_last;
      for (int lane = 0; lane < 2; lane++) begin
        second_crowded[lane]    <= first_valid & (occupied_count[lane] > 4'd4);
        second_bad[lane]        <= first_has_trp & first_trp[lane].enable &
                                   ((first_trp[lane].n_prb == 9'd0) |
                                    (first_trp[lane].l_start > 4'd13) |
                                    (first_trp[lane].comb_offset >= comb_size(first_trp[lane].comb)));
        second_band_check[lane] <= first_has_trp & first_trp[lane].enable;
        second_k_start[lane]    <= first_trp[lane].k_start;
        second_band_width[lane] <= {first_trp[lane].n_prb, 3'b000} + {1'b0, first_trp[lane].n_prb, 2'b00};
      end
    end
  end

  // stage 3: band end and verdict
  logic [1:0][13:0] band_end;
  logic [1:0]       band_over;
  logic             failed;
  logic             failed_now;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      band_end[lane]  = {2'b00, second_k_start[lane]} + {1'b0, second_band_width[lane]};
      band_over[lane] = second_band_check[lane] & (band_end[lane] > 14'd4096);
    end
  end

  // window start outside the frame
  logic start_bad;

  assign start_bad  = (win.slot0 > 5'd19) | (win.l0 > 4'd13);
  assign failed_now = |(second_crowded | second_bad | band_over) | (second_valid & start_bad);

  always_ff @(posedge clk) begin
    if (rst) begin
      failed <= 1'b0;
      done   <= 1'b0;
      pass   <= 1'b0;
    end else begin
      done <= second_last;
      if (start) begin
        failed <= 1'b0;
      end else if (second_valid) begin
        failed <= failed | failed_now;
      end
      if (second_last) begin
        pass <= ~(failed | failed_now);
      end
    end
  end

endmodule
