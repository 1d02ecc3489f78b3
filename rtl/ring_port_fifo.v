// Small synchronous FIFO with registered level and flags
module ring_port_fifo #(
  parameter WIDTH      = 20,
  parameter ADDR_BITS  = 3,
  parameter WRITE_FREE = 0
) (
  input                clk,
  input                rst_n,
  input                push,
  input  [WIDTH-1:0]   push_data,
  input                pop,
  output [WIDTH-1:0]   head,
  output [ADDR_BITS:0] count,
  output               empty,
  output               full
);

  localparam DEPTH = 1 << ADDR_BITS;

  reg  [WIDTH-1:0]     storage [0:DEPTH-1];
  reg  [ADDR_BITS-1:0] write_ptr;
  reg  [ADDR_BITS-1:0] read_ptr;
  reg  [ADDR_BITS:0]   level;
  reg                  empty_q;
  reg                  full_q;
  wire [ADDR_BITS:0]   level_next;

  assign level_next = level + {{ADDR_BITS{1'b0}}, push} - {{ADDR_BITS{1'b0}}, pop};

  // With WRITE_FREE the free entry takes push_data in every cycle, so a late push stays off
  // the storage enables. It is only for users that never push into a full FIFO.
  wire store;

  assign store = (WRITE_FREE != 0) ? ~full_q : push;

  always @(posedge clk) begin
    if (store) begin
      storage[write_ptr] <= push_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {ADDR_BITS{1'b0}};
      read_ptr  <= {ADDR_BITS{1'b0}};
      level     <= {(ADDR_BITS+1){1'b0}};
      empty_q   <= 1'b1;
      full_q    <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {{(ADDR_BITS-1){1'b0}}, push};
      read_ptr  <= read_ptr + {{(ADDR_BITS-1){1'b0}}, pop};
      level     <= level_next;
      empty_q   <= (level_next == {(ADDR_BITS+1){1'b0}});
      full_q    <= level_next[ADDR_BITS];
    end
  end

  assign head  = storage[read_ptr];
  assign count = level;
  assign empty = empty_q;
  assign full  = full_q;

endmodule
