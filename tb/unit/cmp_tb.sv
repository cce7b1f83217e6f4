// Compression unit testbench
module cmp_tb;

  // clock and reset
  logic clk = 1'b0;
  logic rst;

  always #5 clk = ~clk;

  // unit under test
  logic [15:0]  window_count;
  logic         cmp_valid;
  logic [2:0]   cmp_trp;
  logic [7:0]   cmp_tau;
  logic [31:0]  cmp_value;
  logic         cmp_has;
  logic         cmp_idle;
  logic         ps_rd_req;
  logic [7:0]   ps_rd_addr;
  logic         ps_rd_ack;
  logic [127:0] ps_rd_data;
  logic         scan_en = 1'b0;

  cmp dut (.*);

  // reference store
  logic [127:0] expected [256];
  bit           written [256];
  logic [127:0] previous [256];
  int           errors;
  int           checks;
  int           dump;

  // one store word as the specification gives it
  function automatic logic [127:0] store_word(logic [31:0] taps [16], int trp, int group, bit valid, int count);
    logic [31:0] largest;
    int          length;
    int          exponent;
    logic [127:0] word;
    largest = 0;
    for (int i = 0; i < 16; i++) begin
      if (taps[i] > largest) largest = taps[i];
    end
    length = 0;
    for (int b = 0; b < 32; b++) begin
      if (largest[b]) length = b + 1;
    end
    exponent = (length > 7) ? length - 7 : 0;
    word = '0;
    if (valid) begin
      for (int i = 0; i < 16; i++) begin
        word[7*i +: 7] = 7'(taps[i] >> exponent);
      end
      word[116:112] = 5'(exponent);
    end
    word[119:117] = 3'(trp);
    word[123:120] = 4'(group);
    word[124]     = valid;
    word[127:125] = 3'(count);
    return word;
  endfunction

  // random tap whose bit length is chosen per group
  function automatic logic [31:0] random_tap(int length);
    logic [31:0] value;
    if (length == 0) return 32'd0;
    value = $urandom();
    if (length < 32) value = value & ((32'd1 << length) - 1);
    if ($urandom_range(3) == 0) value = (length == 32) ? 32'hFFFF_FFFF : ((32'd1 << length) - 1);
    return value;
  endfunction

  // profile-store reads in the style of the register block
  task automatic ps_read(logic [7:0] address, output logic [127:0] data);
    int cycles;
    @(negedge clk);
    ps_rd_req  = 1'b1;
    ps_rd_addr = address;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!ps_rd_ack && cycles < 200);
    if (!ps_rd_ack) begin
      errors++;
      $error("no acknowledge for read of %02h", address);
    end
    data = ps_rd_data;
    ps_rd_req = 1'b0;
  endtask

  // background reads while the compression runs
  bit background;
  int background_reads;

  initial begin
    logic [127:0] data;
    logic [7:0]   address;
    background_reads = 0;
    forever begin
      @(negedge clk);
      if (background) begin
        address = 8'($urandom());
        ps_read(address, data);
        background_reads++;
        checks++;
        if (data !== expected[address] && data !== previous[address]) begin
          errors++;
          $error("read of %02h during compression: %h is neither old %h nor new %h",
                 address, data, previous[address], expected[address]);
        end
        repeat ($urandom_range(3)) @(negedge clk);
      end
    end
  end

  // stream one window into the unit
  task automatic compress_window(int count, int gap_percent);
    logic [31:0] taps [16];
    bit has;
    for (int a = 0; a < 256; a++) previous[a] = expected[a];
    window_count = 16'(count);
    if (dump != 0) $fdisplay(dump, "window %0d", count);
    for (int t = 0; t < 8; t++) begin
      has = ($urandom_range(3) != 0);
      for (int g = 0; g < 16; g++) begin
        int length;
        int address;
        length = $urandom_range(32);
        if ($urandom_range(7) == 0) length = 0;
        for (int i = 0; i < 16; i++) begin
          taps[i] = has ? random_tap($urandom_range(length)) : 32'd0;
          if (i == 5 && has) taps[i] = random_tap(length);
        end
        if (dump != 0) begin
          $fwrite(dump, "group %0d %0d %0d", t, g, has);
          for (int i = 0; i < 16; i++) $fwrite(dump, " %0d", taps[i]);
          $fwrite(dump, "\n");
        end
        address = (count % 2) * 128 + t * 16 + g;
        expected[address] = store_word(taps, t, g, has, count % 8);
        written[address] = 1;
        for (int i = 0; i < 16; i++) begin
          while ($urandom_range(99) < gap_percent) begin
            @(negedge clk);
            cmp_valid = 1'b0;
          end
          @(negedge clk);
          cmp_valid = 1'b1;
          cmp_trp   = 3'(t);
          cmp_tau   = 8'(16 * g + i);
          cmp_value = taps[i];
          cmp_has   = has;
        end
      end
    end
    @(negedge clk);
    cmp_valid = 1'b0;
    checks++;
    if (cmp_idle) begin
      errors++;
      $error("cmp_idle high right after the last tap");
    end
    while (!cmp_idle) @(negedge clk);
  endtask

  // read back every written word
  task automatic check_store();
    logic [127:0] data;
    for (int a = 0; a < 256; a++) begin
      if (!written[a]) continue;
      ps_read(8'(a), data);
      if (dump != 0) $fdisplay(dump, "word %0d %h", a, data);
      checks++;
      if (data !== expected[a]) begin
        errors++;
        if (errors < 20) $error("store word %02h: got %h, want %h", a, data, expected[a]);
      end
    end
  endtask

  initial begin
    string dump_name;
    dump = 0;
    if ($value$plusargs("dump=%s", dump_name)) dump = $fopen(dump_name, "w");
    errors = 0;
    checks = 0;
    background = 0;
    for (int a = 0; a < 256; a++) written[a] = 0;
    window_count = '0;
    cmp_valid = 1'b0;
    cmp_trp = '0;
    cmp_tau = '0;
    cmp_value = '0;
    cmp_has = 1'b0;
    ps_rd_req = 1'b0;
    ps_rd_addr = '0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    checks++;
    if (!cmp_idle) begin
      errors++;
      $error("cmp_idle low after reset");
    end

    $display("window 5: continuous stream");
    compress_window(5, 0);
    check_store();

    $display("window 6: stream with gaps");
    compress_window(6, 30);
    check_store();

    $display("window 7: reads during compression");
    background = 1;
    compress_window(7, 0);
    background = 0;
    repeat (40) @(negedge clk);
    check_store();
    $display("%0d reads answered during compression", background_reads);

    $display("window 8: region 0 rewritten, region 1 kept");
    background = 1;
    compress_window(8, 10);
    background = 0;
    repeat (40) @(negedge clk);
    check_store();

    if (dump != 0) $fclose(dump);
    $display("cmp_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS cmp_tb");
    end else begin
      $error("FAIL cmp_tb");
    end
    $finish;
  end

endmodule
