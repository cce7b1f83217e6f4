// Memory-based IFFT
module ifft #(
  parameter int LANES = 4,
  parameter int READ_TO_WRITE_LIMIT = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         n_half,
  input  logic         start,
  input  logic         abort,
  input  logic [2:0]   trp,
  input  logic [11:0]  w0,
  output logic         idle,
  input  logic         ld_valid,
  input  logic         ld_last,
  input  logic [9:0]   ld_addr,
  input  logic [127:0] ld_data,
  output logic         tap_valid,
  output logic         tap_last,
  output logic [7:0]   tap_tau,
  output logic [15:0]  tap_re,
  output logic [15:0]  tap_im,
  output logic [4:0]   tap_exp,
  output logic [2:0]   tap_trp
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    PASS,
    UNLOAD
  } state_t;

  state_t      state;
  logic [2:0]  pass;
  logic [10:0] count;
  logic        half;
  logic [2:0]  trp_held;
  logic [11:0] w0_held;

  // datapath clock
  logic gclk;
  logic busy;

  assign busy = state != IDLE;
  assign idle = ~busy;

  clk_gate u_gate (
    .clk     (clk),
    .en      (busy | ld_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // load inputs
  logic         load_valid;
  logic         load_last;
  logic [9:0]   load_addr;
  logic [127:0] load_data;
  logic [127:0] low_half;
  logic         load_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= ld_valid;
    end
    load_last <= ld_last;
    load_addr <= ld_addr;
  end

  always_ff @(posedge gclk) begin
    if (ld_valid) begin
      load_data <= ld_data;
    end
    if (state == LOAD && load_valid && !load_addr[0]) begin
      low_half <= load_data;
    end
  end

  assign load_write = state == LOAD && load_valid && load_addr[0];

  // pass schedule
  // Count c runs 0 .. 8G + 9 in a pass of G groups. Group g issues its reads
  // at c = 8g and 8g + 1, takes its butterflies at c = 8g + 4 .. 8g + 11 and
  // issues its writes at c = 8g + 11, 13, 15 and 18 (17 in the last group).
  logic        in_pass;
  logic        pass_enter;
  logic        reading;
  logic        selecting;
  logic [10:0] read_end;
  logic [10:0] select_end;
  logic [10:0] pass_end;
  logic        read_issue;
  logic        load_first;
  logic        load_second;
  logic        select_valid;
  logic [2:0]  select_step;
  logic        bypass;
  logic        radix2;
  logic        pass_start;
  logic        pass_last;
  logic        shift_update;

  assign in_pass = state == PASS;
  assign pass_enter = (load_write && load_last) || (pass_last && pass != 3'd5);
  assign read_end = half ? 11'd511 : 11'd1023;
  assign select_end = half ? 11'd515 : 11'd1027;
  assign pass_end = half ? 11'd520 : 11'd1032;
  assign read_issue = reading && count[2:1] == 2'b00;
  assign load_first = reading && count[2:0] == 3'd3;
  assign load_second = reading && count[2:0] == 3'd4;
  assign select_valid = selecting;
  assign select_step = {~count[2], count[1:0]};
  assign bypass = count[2:0] == 3'd4;
  assign pass_start = in_pass && count == 11'd0;
  assign shift_update = in_pass && count == 11'd2;

  // phase flags, decoded a cycle early
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      reading <= 1'b0;
      selecting <= 1'b0;
      pass_last <= 1'b0;
      radix2 <= 1'b0;
    end else begin
      if (pass_enter) begin
        reading <= 1'b1;
      end else if (in_pass && count == read_end) begin
        reading <= 1'b0;
      end
      if (in_pass && count == 11'd3) begin
        selecting <= 1'b1;
      end else if (in_pass && count == select_end) begin
        selecting <= 1'b0;
      end
      pass_last <= in_pass && count == pass_end;
      if (load_write && load_last) begin
        radix2 <= half;
      end else if (pass_last) begin
        radix2 <= 1'b0;
      end
    end
  end

  // addresses and twiddle indices
  logic [8:0]       group_base;
  logic [8:0]       high_mask;
  logic [8:0]       low_mask;
  logic [3:1][11:0] twiddle_index;
  logic [8:0]       unload_word;
  logic [2:0]       unload_slot;
  logic [8:0]       select_base;
  logic             select_bank;
  logic [11:0]      sample;
  logic [6:0]       next_group;
  logic [8:0]       read_base;
  logic             read_bank;

  assign next_group = count[9:3] + 7'd1;

  ifft_agen u_agen (
    .half          (half),
    .pass          (pass),
    .group         (next_group),
    .select_base   (select_base),
    .select_step   (select_step),
    .sample        (sample),
    .group_base    (group_base),
    .high_mask     (high_mask),
    .low_mask      (low_mask),
    .twiddle_index (twiddle_index),
    .unload_word   (unload_word),
    .unload_slot   (unload_slot)
  );

  // base address of the next group to read; group 0 starts at 0 in every pass
  always_ff @(posedge clk) begin
    if (pass_enter) begin
      read_base <= 9'd0;
      read_bank <= 1'b0;
    end else if (count[2:0] == 3'd7) begin
      read_base <= group_base;
      read_bank <= ^group_base;
    end
    if (load_first) begin
      select_base <= read_base;
      select_bank <= read_bank;
    end
  end

  // read addresses, words 0 and 1 first, then 3 and 2
  logic [8:0] read_even;
  logic [8:0] read_odd;

  assign read_even = count[0] ? (read_base | high_mask | low_mask) : read_base;
  assign read_odd = count[0] ? (read_base | high_mask) : (read_base | low_mask);

  // butterfly pipeline tokens
  logic [5:0] token_valid;
  logic [2:0] token_step [6];

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      token_valid <= 6'd0;
    end else begin
      token_valid <= {token_valid[4:0], select_valid};
    end
    token_step[0] <= select_step;
    for (int stage = 1; stage < 6; stage++) begin
      token_step[stage] <= token_step[stage - 1];
    end
  end

  // bank registers behind the macros
  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][7:0]   bank_addr;
  logic [255:0]      write_data;
  logic [1:0][255:0] bank_rdata;
  logic [1:0][255:0] read_data;
  logic [1:0]        read_pending;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= bank_ce & ~bank_we;
    end
  end

  always_ff @(posedge gclk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_pending[bank]) begin
        read_data[bank] <= bank_rdata[bank];
      end
    end
  end

  // butterfly inputs
  logic [1:0]       shift;
  logic [4:0]       exponent;
  logic [3:0][31:0] shifted;
  logic [3:0][31:0] butterfly;

  ifft_select u_select (
    .clk         (gclk),
    .read_data   (read_data),
    .load_first  (load_first),
    .first_bank  (read_bank),
    .load_second (load_second),
    .second_bank (select_bank),
    .bypass      (bypass),
    .radix2      (radix2),
    .step        (select_step),
    .shift       (shift),
    .lanes       (shifted)
  );

  ifft_bfly u_bfly (
    .clk       (gclk),
    .radix2    (radix2),
    .lanes_in  (shifted),
    .lanes_out (butterfly)
  );

  // twiddle tables, three cycles from index to value
  logic [3:1][11:0] rom_index;
  logic [3:1][23:0] cosine;
  logic [3:1][23:0] sine;
  logic [3:1][31:0] product;

  always_ff @(posedge gclk) begin
    rom_index <= twiddle_index;
  end

  for (genvar lane = 1; lane < 4; lane++) begin : g_twiddle
    twiddle_rom u_rom (
      .clk       (gclk),
      .index     (rom_index[lane]),
      .cos_booth (cosine[lane]),
      .sin_booth (sine[lane])
    );

    ifft_cmul u_cmul (
      .clk       (gclk),
      .value     (butterfly[lane]),
      .cos_booth (cosine[lane]),
      .sin_booth (sine[lane]),
      .product   (product[lane])
    );
  end

  // lanes past the multipliers: y0 always, y2 at radix 2
  logic [31:0] plain_zero [2];
  logic [31:0] plain_two [2];

  always_ff @(posedge gclk) begin
    plain_zero[0] <= butterfly[0];
    plain_zero[1] <= plain_zero[0];
    plain_two[0] <= butterfly[2];
    plain_two[1] <= plain_two[0];
  end

  logic [3:0][31:0] result;
  logic [3:0][31:0] result_held;

  always_comb begin
    result[0] = plain_zero[1];
    result[1] = product[1];
    result[2] = radix2 ? plain_two[1] : product[2];
    result[3] = product[3];
  end

  always_ff @(posedge gclk) begin
    result_held <= result;
  end

  // Output words hold two butterflies each. The fourth word of a group meets
  // the second read of the group after next, so it waits a cycle when that
  // read is there.
  logic       word_ready;
  logic [1:0] word_index;
  logic       write_pending;
  logic       write_issue;
  logic [1:0] write_word;
  logic [8:0] write_base;
  logic       write_base_bank;
  logic [8:0] write_addr;
  logic       write_bank;

  assign word_ready = token_valid[5] && token_step[5][0];
  assign word_index = token_step[5][2:1];
  assign write_issue = (word_ready && (word_index != 2'd3 || !read_issue)) || write_pending;
  assign write_word = write_pending ? 2'd3 : word_index;
  assign write_addr = write_base | (write_word[1] ? high_mask : 9'd0) | (write_word[0] ? low_mask : 9'd0);
  assign write_bank = write_base_bank ^ write_word[1] ^ write_word[0];

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= word_ready && word_index == 2'd3 && read_issue;
    end
    if (token_valid[5] && token_step[5] == 3'd0) begin
      write_base <= select_base;
      write_base_bank <= select_bank;
    end
  end

  // write data and block exponent
  logic word_written;

  always_ff @(posedge gclk) begin
    if (load_write) begin
      write_data <= {load_data, low_half};
    end else if (word_ready) begin
      write_data <= {result, result_held};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      word_written <= 1'b0;
    end else begin
      word_written <= load_write || word_ready;
    end
  end

  ifft_bfp u_bfp (
    .clk        (clk),
    .rst        (rst),
    .clear      (start && idle),
    .word_valid (word_written),
    .word       (write_data),
    .update     (shift_update),
    .radix2     (radix2),
    .shift      (shift),
    .exponent   (exponent)
  );

  // unload: one tap a cycle, three cycles from address to data
  logic       unload_issue;
  logic       unload_bank;
  logic [2:0] unload_valid;
  logic [2:0] unload_last;
  logic [7:0] unload_tau [3];
  logic       unload_from [3];
  logic [2:0] unload_from_slot [3];

  assign unload_issue = state == UNLOAD && count[10:8] == 3'd0;
  assign unload_bank = ^unload_word;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      unload_valid <= 3'd0;
    end else begin
      unload_valid <= {unload_valid[1:0], unload_issue};
    end
    unload_last <= {unload_last[1:0], count[7:0] == 8'd255};
    unload_tau[0] <= count[7:0];
    unload_from[0] <= unload_bank;
    unload_from_slot[0] <= unload_slot;
    for (int stage = 1; stage < 3; stage++) begin
      unload_tau[stage] <= unload_tau[stage - 1];
      unload_from[stage] <= unload_from[stage - 1];
      unload_from_slot[stage] <= unload_from_slot[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      sample <= 12'd0;
    end else if (pass_last && pass == 3'd5) begin
      sample <= half ? {1'b0, w0_held[10:0]} : w0_held;
    end else if (unload_issue) begin
      sample <= half ? {1'b0, sample[10:0] + 11'd1} : sample + 12'd1;
    end
  end

  // macro commands
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      bank_ce <= 2'b00;
      bank_we <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_ce[bank] <= 1'b0;
        bank_we[bank] <= 1'b0;
        if (read_issue) begin
          bank_ce[bank] <= 1'b1;
          bank_addr[bank] <= (bank == int'(read_bank)) ? read_even[7:0] : read_odd[7:0];
        end
        if (write_issue && bank == int'(write_bank)) begin
          bank_ce[bank] <= 1'b1;
          bank_we[bank] <= 1'b1;
          bank_addr[bank] <= write_addr[7:0];
        end
        if (load_write && bank == int'(^load_addr[9:1])) begin
          bank_ce[bank] <= 1'b1;
          bank_we[bank] <= 1'b1;
          bank_addr[bank] <= load_addr[8:1];
        end
        if (unload_issue && bank == int'(unload_bank)) begin
          bank_ce[bank] <= 1'b1;
          bank_addr[bank] <= unload_word[7:0];
        end
      end
    end
  end

  // IFFT store
  // A word sits in the bank given by the parity of its nine-bit address, so
  // every group has two words in each bank.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_256x256 u_store (
      .clk     (gclk),
      .scan_en (scan_en),
      .ce      (bank_ce[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_addr[bank]),
      .wdata   (write_data),
      .rdata   (bank_rdata[bank])
    );
  end

  // taps
  logic [31:0] tap_point;

  assign tap_point = read_data[unload_from[2]][32 * unload_from_slot[2] +: 32];

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= unload_valid[2];
    end
    tap_last <= unload_last[2];
    tap_tau <= unload_tau[2];
  end

  always_ff @(posedge gclk) begin
    if (unload_valid[2]) begin
      tap_re <= tap_point[15:0];
      tap_im <= tap_point[31:16];
    end
  end

  assign tap_exp = exponent;
  assign tap_trp = trp_held;

  // profile state
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state <= IDLE;
      pass <= 3'd0;
      count <= 11'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (load_write && load_last) begin
            state <= PASS;
            pass <= 3'd0;
            count <= 11'd0;
          end
        end
        PASS: begin
          count <= count + 11'd1;
          if (pass_last) begin
            count <= 11'd0;
            if (pass == 3'd5) begin
              state <= UNLOAD;
            end else begin
              pass <= pass + 3'd1;
            end
          end
        end
        default: begin
          count <= count + 11'd1;
          if (unload_valid[2] && unload_last[2]) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start && idle) begin
      half <= n_half;
      trp_held <= trp;
      w0_held <= w0;
    end
  end

  // read-to-write latency of each pass
  logic       read_access;
  logic       write_access;
  logic       first_read_seen;
  logic       first_write_seen;
  logic [4:0] read_age;
  logic       first_write;

  assign read_access = |(bank_ce & ~bank_we);
  assign write_access = |(bank_ce & bank_we);
  assign first_write = in_pass && write_access && first_read_seen && !first_write_seen;

  always_ff @(posedge clk) begin
    if (rst || abort || pass_start) begin
      first_read_seen <= 1'b0;
      first_write_seen <= 1'b0;
      read_age <= 5'd0;
    end else begin
      if (in_pass && read_access && !first_read_seen) begin
        first_read_seen <= 1'b1;
        read_age <= 5'd1;
      end else if (first_read_seen && read_age != 5'd31) begin
        read_age <= read_age + 5'd1;
      end
      if (first_write) begin
        first_write_seen <= 1'b1;
      end
    end
  end

  read_to_write : assert property (@(posedge clk) disable iff (rst !== 1'b0) first_write |-> int'(read_age) <= READ_TO_WRITE_LIMIT);

  one_command : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_issue && write_issue));

  four_lanes : assert property (@(posedge clk) LANES == 4);

endmodule
