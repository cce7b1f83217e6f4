// Profile compression and store
module cmp (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [15:0]  window_count,
  input  logic         cmp_valid,
  input  logic [2:0]   cmp_trp,
  input  logic [7:0]   cmp_tau,
  input  logic [31:0]  cmp_value,
  input  logic         cmp_has,
  output logic         cmp_idle,
  input  logic         ps_rd_req,
  input  logic [7:0]   ps_rd_addr,
  output logic         ps_rd_ack,
  output logic [127:0] ps_rd_data
);

  // input registers
  logic        in_valid;
  logic [2:0]  in_trp;
  logic [7:0]  in_tau;
  logic [31:0] in_value;
  logic        in_has;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_trp   <= cmp_trp;
    in_tau   <= cmp_tau;
    in_value <= cmp_value;
    in_has   <= cmp_has;
  end

  // running OR of the group, whose bit length equals that of its largest tap
  logic        or_valid;
  logic [2:0]  or_trp;
  logic [7:0]  or_tau;
  logic [31:0] or_value;
  logic        or_has;
  logic [31:0] group_or;

  always_ff @(posedge clk) begin
    if (rst) begin
      or_valid <= 1'b0;
    end else begin
      or_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    or_trp   <= in_trp;
    or_tau   <= in_tau;
    or_value <= in_value;
    or_has   <= in_has;
    if (in_valid) begin
      if (in_tau[3:0] == 4'd0) begin
        group_or <= in_value;
      end else begin
        group_or <= group_or | in_value;
      end
    end
  end

  // bit length
  logic        len_valid;
  logic [2:0]  len_trp;
  logic [7:0]  len_tau;
  logic [31:0] len_value;
  logic        len_has;
  logic [5:0]  len_bits;
  logic [5:0]  bit_length;

  always_comb begin
    bit_length = '0;
    for (int i = 0; i < 32; i++) begin
      if (group_or[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      len_valid <= 1'b0;
    end else begin
      len_valid <= or_valid;
    end
  end

  always_ff @(posedge clk) begin
    len_trp   <= or_trp;
    len_tau   <= or_tau;
    len_value <= or_value;
    len_has   <= or_has;
    len_bits  <= bit_length;
  end

  // exponent so far and mantissa of the new tap
  logic        man_valid;
  logic [2:0]  man_trp;
  logic [7:0]  man_tau;
  logic        man_has;
  logic [4:0]  man_exp;
  logic [4:0]  man_shift;
  logic [6:0]  man_new;
  logic [4:0]  exponent;
  logic [4:0]  previous_exp;
  logic [31:0] scaled;

  assign exponent = (len_bits > 6'd7) ? 5'(len_bits - 6'd7) : 5'd0;
  assign scaled   = len_value >> exponent;

  always_ff @(posedge clk) begin
    if (rst) begin
      man_valid <= 1'b0;
    end else begin
      man_valid <= len_valid;
    end
  end

  always_ff @(posedge clk) begin
    man_trp   <= len_trp;
    man_tau   <= len_tau;
    man_has   <= len_has;
    man_exp   <= exponent;
    man_new   <= scaled[6:0];
    man_shift <= (len_tau[3:0] == 4'd0) ? 5'd0 : exponent - previous_exp;
    if (len_valid) begin
      previous_exp <= exponent;
    end
  end

  // mantissas rescaled in place as the exponent grows, since (v >> a) >> b = v >> (a + b)
  logic [6:0]   mantissa [16];
  logic [6:0]   rescaled [16];
  logic [111:0] packed_mantissas;
  logic [127:0] store_word;
  logic         group_end;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (i == int'(man_tau[3:0])) begin
        rescaled[i] = man_new;
      end else begin
        rescaled[i] = mantissa[i] >> man_shift;
      end
      packed_mantissas[7*i +: 7] = rescaled[i];
    end
  end

  assign group_end  = man_valid & (man_tau[3:0] == 4'hF);
  assign store_word = {window_count[2:0], man_has, man_tau[7:4], man_trp, man_exp, packed_mantissas};

  always_ff @(posedge clk) begin
    if (man_valid) begin
      for (int i = 0; i < 16; i++) begin
        mantissa[i] <= rescaled[i];
      end
    end
  end

  // profile store port, compression writes first
  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] mem_rdata;
  logic         read_accept;
  logic         read_busy;
  logic         read_block;
  logic [1:0]   read_pipe;

  assign read_accept = ps_rd_req & ~read_busy & ~read_block & ~group_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else if (group_end) begin
      mem_ce   <= 1'b1;
      mem_we   <= 1'b1;
      mem_addr <= {window_count[0], man_trp, man_tau[7:4]};
    end else if (read_accept) begin
      mem_ce   <= 1'b1;
      mem_we   <= 1'b0;
      mem_addr <= ps_rd_addr;
    end else begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end
  end

  // Load the write data only with a group's write, so that it stays still
  // while the store is idle.
  logic wdata_clk;

  clk_gate u_wdata_gate (
    .clk     (clk),
    .en      (group_end),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    mem_wdata <= store_word;
  end

  sram_256x128 u_store (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .rdata   (mem_rdata)
  );

  // read handshake; a new request is taken only after ps_rd_req was seen low
  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy  <= 1'b0;
      read_block <= 1'b0;
      read_pipe  <= '0;
      ps_rd_ack  <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[0], read_accept};
      ps_rd_ack <= read_pipe[1];
      if (read_accept) begin
        read_busy <= 1'b1;
      end else if (read_pipe[1]) begin
        read_busy <= 1'b0;
      end
      if (read_accept) begin
        read_block <= 1'b1;
      end else if (!ps_rd_req) begin
        read_block <= 1'b0;
      end
    end
  end

  // gate the read data with the store's read pipe
  logic read_clk;

  clk_gate u_read_gate (
    .clk     (clk),
    .en      (read_pipe[1]),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ps_rd_data <= mem_rdata;
  end

  assign cmp_idle = ~(in_valid | or_valid | len_valid | man_valid | (mem_ce & mem_we));

endmodule
