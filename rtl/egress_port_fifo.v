// Small synchronous FIFO in flops for egress descriptors and releases
module egress_port_fifo #(
  parameter WIDTH     = 20,
  parameter ADDR_BITS = 4
) (
  input                  clk,
  input                  rst_n,
  input                  push,
  input  [WIDTH-1:0]     push_data,
  input                  pop,
  output [WIDTH-1:0]     head,
  output                 empty,
  output                 full
);

  localparam DEPTH = 1 << ADDR_BITS;

  reg [WIDTH-1:0]     storage [0:DEPTH-1];
  reg [ADDR_BITS-1:0] write_ptr;
  reg [ADDR_BITS-1:0] read_ptr;
  reg [ADDR_BITS:0]   fill;
  reg                 empty_q;
  reg                 full_q;

  wire do_push;
  wire do_pop;
  wire [ADDR_BITS:0] fill_next;

  assign do_push   = push & ~full_q;
  assign do_pop    = pop & ~empty_q;
  assign fill_next = fill + {{ADDR_BITS{1'b0}}, do_push} - {{ADDR_BITS{1'b0}}, do_pop};

  always @(posedge clk) begin
    if (do_push) begin
      storage[write_ptr] <= push_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {ADDR_BITS{1'b0}};
      read_ptr  <= {ADDR_BITS{1'b0}};
      fill      <= {(ADDR_BITS+1){1'b0}};
      empty_q   <= 1'b1;
      full_q    <= 1'b0;
    end else begin
      if (do_push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      fill    <= fill_next;
      empty_q <= (fill_next == {(ADDR_BITS+1){1'b0}});
      full_q  <= fill_next[ADDR_BITS];
    end
  end

  assign head  = storage[read_ptr];
  assign empty = empty_q;
  assign full  = full_q;

endmodule
