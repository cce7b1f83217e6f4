// RE ping-pong buffer
module re_buf (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         n_half,
  input  logic         capture_en,
  input  logic         re_valid,
  input  logic [31:0]  re_data,
  input  logic [11:0]  re_index,
  input  logic         re_sos,
  output logic         sos_seen,
  output logic         order_error,
  input  logic         close_half,
  input  logic         rd_en,
  input  logic [8:0]   rd_addr,
  output logic         rd_valid,
  output logic [255:0] rd_data
);

  // port registers
  logic        port_valid;
  logic [31:0] port_data;
  logic [11:0] port_index;
  logic        port_sos;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= re_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data  <= re_data;
    port_index <= re_index;
    port_sos   <= re_sos;
  end

  // capture gate and order check
  // rst_core_n gates capture directly, because the core reset reaches the
  // flip-flops only some clk_core edges after the port falls.
  logic        take;
  logic        opens;
  logic        in_symbol;
  logic [11:0] last_index;
  logic        above_last;
  logic        accept;
  logic        out_of_order;
  logic        new_word;

  assign take         = port_valid & rst_core_n & capture_en;
  assign opens        = take & port_sos;
  assign above_last   = port_index > last_index;
  assign accept       = opens | (take & in_symbol & above_last);
  assign out_of_order = take & ~port_sos & in_symbol & ~above_last;
  assign new_word     = port_sos | (port_index[11:3] != last_index[11:3]);

  // Pass a re_sos to the window in the cycle that takes it, so that an ending
  // re_sos drops capture_en before the next RE. rst_core_n is left out to
  // keep the asynchronous port off the window's state, which the core reset
  // that follows clears.
  assign sos_seen = port_valid & capture_en & port_sos;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_symbol   <= 1'b0;
      last_index  <= '0;
      order_error <= 1'b0;
    end else begin
      order_error <= out_of_order;
      if (!capture_en) begin
        in_symbol <= 1'b0;
      end else if (opens) begin
        in_symbol <= 1'b1;
      end
      if (accept) begin
        last_index <= port_index;
      end
    end
  end

  // accepted RE and close token
  logic        item_valid;
  logic        item_sos;
  logic        item_new_word;
  logic        item_close;
  logic [8:0]  item_word;
  logic [2:0]  item_slot;
  logic [31:0] item_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
      item_close <= 1'b0;
    end else begin
      item_valid <= accept;
      item_close <= close_half;
    end
  end

  always_ff @(posedge clk) begin
    item_sos      <= port_sos;
    item_new_word <= new_word;
    item_word     <= port_index[11:3];
    item_slot     <= port_index[2:0];
    item_data     <= port_data;
  end

  // staging word and half swap
  logic         stage_valid;
  logic [8:0]   stage_word;
  logic [255:0] stage_data;
  logic         write_half;
  logic         flush;
  logic         swap;
  logic         start_word;

  assign flush      = stage_valid & ((item_valid & item_new_word) | item_close);
  assign swap       = (item_valid & item_sos) | item_close;
  assign start_word = item_valid & item_new_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      write_half  <= 1'b0;
    end else begin
      if (item_valid) begin
        stage_valid <= 1'b1;
      end else if (item_close) begin
        stage_valid <= 1'b0;
      end
      if (swap) begin
        write_half <= ~write_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_word) begin
      stage_word <= item_word;
    end
  end

  // gate the staging word with item_valid
  logic stage_clk;

  clk_gate u_stage_gate (
    .clk     (clk),
    .en      (item_valid),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (item_valid && (start_word || item_slot == slot[2:0])) begin
        stage_data[32*slot +: 32] <= (item_slot == slot[2:0]) ? item_data : 32'd0;
      end
    end
  end

  // written maps, one bit per word of each half
  // Each half's map has its own clock gate, open on a reset, a clear or a
  // flush into that half.
  logic [511:0] written [2];

  for (genvar half = 0; half < 2; half++) begin : g_written
    logic [511:0] map;
    logic         clear;
    logic         mark;
    logic         written_en;
    logic         written_clk;

    assign clear      = swap & (write_half != half[0]);
    assign mark       = flush & (write_half == half[0]);
    assign written_en = rst | clear | mark;

    clk_gate u_gate (
      .clk     (clk),
      .en      (written_en),
      .scan_en (scan_en),
      .gclk    (written_clk)
    );

    always_ff @(posedge written_clk) begin
      if (rst || clear) begin
        map <= '0;
      end else if (mark) begin
        map[stage_word] <= 1'b1;
      end
    end

    assign written[half] = map;
  end

  // macro input registers
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr [4];
  logic [255:0] bank_wdata;
  logic [1:0]   write_bank;
  logic [1:0]   read_bank;
  logic [3:0]   write_hit;
  logic [3:0]   read_hit;

  assign write_bank = {write_half, stage_word[8]};
  assign read_bank  = {~write_half, rd_addr[8]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_hit[bank] = flush & (write_bank == bank[1:0]);
      read_hit[bank]  = rd_en & (read_bank == bank[1:0]) & ~write_hit[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= write_hit | read_hit;
      bank_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (write_hit[bank]) begin
        bank_addr[bank] <= stage_word[7:0];
      end else if (read_hit[bank]) begin
        bank_addr[bank] <= rd_addr[7:0];
      end
    end
  end

  // gate the write data with flush
  logic wdata_clk;

  clk_gate u_wdata_gate (
    .clk     (clk),
    .en      (flush),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bank_wdata <= stage_data;
  end

  // banks 0 and 1 form half A, banks 2 and 3 half B
  logic [255:0] bank_rdata [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_256x256 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_addr[bank]),
      .wdata   (bank_wdata),
      .rdata   (bank_rdata[bank])
    );
  end

  // read pipeline
  logic [3:0]   read_pending [2];
  logic [2:0]   read_valid_pipe;
  logic [1:0]   read_sel [3];
  logic [8:0]   read_word;
  logic         read_half;
  logic [1:0]   read_written;
  logic [255:0] bank_out [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_pipe <= '0;
      read_pending[0] <= '0;
      read_pending[1] <= '0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[1:0], rd_en};
      read_pending[0] <= read_hit;
      read_pending[1] <= read_pending[0];
    end
  end

  always_ff @(posedge clk) begin
    read_sel[0]     <= read_bank;
    read_sel[1]     <= read_sel[0];
    read_sel[2]     <= read_sel[1];
    read_word       <= rd_addr;
    read_half       <= ~write_half;
    read_written[0] <= written[read_half][read_word];
    read_written[1] <= read_written[0];
  end

  // one clock gate for each bank's output register
  for (genvar bank = 0; bank < 4; bank++) begin : g_out
    logic [255:0] data;
    logic         out_clk;

    clk_gate u_gate (
      .clk     (clk),
      .en      (read_pending[1][bank]),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      data <= bank_rdata[bank];
    end

    assign bank_out[bank] = data;
  end

  // words not written since the half was emptied read as zero
  assign rd_valid = read_valid_pipe[2];
  assign rd_data  = read_written[1] ? bank_out[read_sel[2]] : 256'd0;

endmodule
