// Report queue
module pwr_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             nonempty,
  output logic             dropped
);

  localparam int PTR_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [PTR_WIDTH-1:0] read_ptr;
  logic [PTR_WIDTH-1:0] write_ptr;
  logic [PTR_WIDTH:0]   count;
  logic                 full;
  logic                 take;
  logic                 accept;

  assign full     = (count == (PTR_WIDTH + 1)'(DEPTH));
  assign nonempty = (count != '0);
  assign take     = pop & nonempty;
  assign accept   = push & ~full;
  assign head     = entries[read_ptr];

  // storage
  always_ff @(posedge clk) begin
    if (accept) begin
      entries[write_ptr] <= push_data;
    end
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
      dropped   <= 1'b0;
    end else begin
      if (take) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (accept) begin
        write_ptr <= write_ptr + 1'b1;
      end
      count   <= count + (PTR_WIDTH + 1)'(accept) - (PTR_WIDTH + 1)'(take);
      dropped <= push & full;
    end
  end

endmodule
