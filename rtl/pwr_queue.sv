// Report queue
module pwr_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             commit,
  input  logic             discard,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             nonempty,
  output logic             full
);

  localparam int PTR_WIDTH = $clog2(DEPTH);

  // Pointers carry a wrap bit. Entries between commit_ptr and write_ptr are
  // held back until the window's reports are released, and a discard drops
  // them.
  logic [WIDTH-1:0]   entries [DEPTH];
  logic [PTR_WIDTH:0] read_ptr;
  logic [PTR_WIDTH:0] commit_ptr;
  logic [PTR_WIDTH:0] write_ptr;
  logic [PTR_WIDTH:0] used;
  logic               take;
  logic               accept;

  assign used     = write_ptr - read_ptr;
  assign full     = (used == (PTR_WIDTH + 1)'(DEPTH));
  assign nonempty = (commit_ptr != read_ptr);
  assign take     = pop & nonempty;
  assign accept   = push & ~full & ~discard;
  assign head     = entries[read_ptr[PTR_WIDTH-1:0]];

  // storage
  always_ff @(posedge clk) begin
    if (accept) begin
      entries[write_ptr[PTR_WIDTH-1:0]] <= push_data;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr   <= '0;
      commit_ptr <= '0;
      write_ptr  <= '0;
    end else begin
      if (take) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (discard) begin
        write_ptr <= commit_ptr;
      end else if (accept) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (commit && !discard) begin
        commit_ptr <= write_ptr;
      end
    end
  end

endmodule
