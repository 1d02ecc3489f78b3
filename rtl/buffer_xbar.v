// Crossbar between the ten buffer requesters and the buffer banks. Every bank takes one
// request a cycle by fixed priority (requesters 0..7 in order, then the two ring
// requesters in turn) and registers the winner's address, write data and read
// destination in front of its macro. Read data is steered by that destination tag onto
// the reader's OR bus and registered there, four cycles after the request was taken.
module buffer_xbar #(
  parameter BANKS = 8
) (
  input          clk,
  input          rst_n,
  input  [9:0]   req_valid,
  input  [109:0] req_addr,
  output [9:0]   req_ready,
  input  [639:0] wr_data,
  output [4:0]   rd_valid,
  output [639:0] rd_data
);

  integer i;
  integer j;

  wire [BANKS-1:0]    bank_turn;
  wire [5*BANKS-1:0]   bank_dest;
  wire [128*BANKS-1:0] bank_read;

  genvar b;
  genvar h;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_bank
      localparam [2:0] BANK = b;
      wire [9:0] hit;
      wire [9:0] grant;
      wire [4:0] write_select;
      reg        ring_turn;
      reg        access;
      reg        write;
      reg  [4:0] dest_access;
      reg  [4:0] dest_wait;
      reg  [4:0] dest_ready;
      reg  [7:0] addr_next;
      reg  [127:0] data_next;
      reg  [7:0] addr_q;
      reg  [127:0] data_q;

      for (h = 0; h < 10; h = h + 1) begin : g_hit
        assign hit[h] = req_valid[h] & (req_addr[11*h+8 +: 3] == BANK);
      end

      // Lanes by index, then ring ingress and egress in turn
      assign grant[0] = hit[0];
      assign grant[1] = hit[1] & ~hit[0];
      assign grant[2] = hit[2] & ~|hit[1:0];
      assign grant[3] = hit[3] & ~|hit[2:0];
      assign grant[4] = hit[4] & ~|hit[3:0];
      assign grant[5] = hit[5] & ~|hit[4:0];
      assign grant[6] = hit[6] & ~|hit[5:0];
      assign grant[7] = hit[7] & ~|hit[6:0];
      assign grant[8] = hit[8] & ~|hit[7:0] & (~hit[9] | ~ring_turn);
      assign grant[9] = hit[9] & ~|hit[7:0] & (~hit[8] | ring_turn);

      // Write data follows the first writer on the bank and ignores readers, to keep the
      // select shallow. When a reader wins, the loaded word is never written.
      assign write_select[0] = hit[0];
      assign write_select[1] = hit[1] & ~hit[0];
      assign write_select[2] = hit[2] & ~|hit[1:0];
      assign write_select[3] = hit[3] & ~|hit[2:0];
      assign write_select[4] = hit[8] & ~|hit[3:0];

      always @* begin
        addr_next = 8'd0;
        for (i = 0; i < 10; i = i + 1) begin
          if (grant[i]) begin
            addr_next = addr_next | req_addr[11*i +: 8];
          end
        end
        data_next = 128'd0;
        for (i = 0; i < 5; i = i + 1) begin
          if (write_select[i]) begin
            data_next = data_next | wr_data[128*i +: 128];
          end
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          ring_turn <= 1'b0;
          access <= 1'b0;
          write <= 1'b0;
          dest_access <= 5'd0;
          dest_wait <= 5'd0;
          dest_ready <= 5'd0;
        end else begin
          if (grant[8]) begin
            ring_turn <= 1'b1;
          end else if (grant[9]) begin
            ring_turn <= 1'b0;
          end
          access <= |hit;
          write <= |{grant[8], grant[3:0]};
          dest_access <= {grant[9], grant[7:4]};
          dest_wait <= dest_access;
          dest_ready <= dest_wait;
        end
      end

      // Bank inputs load every cycle
      always @(posedge clk) begin
        addr_q <= addr_next;
        data_q <= data_next;
      end

      sram_256x128 u_bank (
        .clk   (clk),
        .ce    (access),
        .we    (write),
        .addr  (addr_q),
        .wdata (data_q),
        .rdata (bank_read[128*b +: 128])
      );

      assign bank_turn[b] = ring_turn;
      assign bank_dest[5*b +: 5] = dest_ready;
    end
  endgenerate

  // Ready repeats the bank arbitration from pairwise bank compares, so its path stays
  // clear of the wide select nets of the bank inputs.
  reg  [7:0] turn_by_bank;
  reg  [9:0] blocked;
  wire [9:0] ready;

  always @* begin
    turn_by_bank = 8'd0;
    for (i = 0; i < BANKS; i = i + 1) begin
      turn_by_bank[i] = bank_turn[i];
    end
  end

  always @* begin
    for (i = 0; i < 10; i = i + 1) begin
      blocked[i] = 1'b0;
      for (j = 0; j < 8; j = j + 1) begin
        if (j < i && req_valid[j] && req_addr[11*j+8 +: 3] == req_addr[11*i+8 +: 3]) begin
          blocked[i] = 1'b1;
        end
      end
    end
  end

  wire ring_same_bank = req_addr[96 +: 3] == req_addr[107 +: 3];
  wire ring_in_yields = req_valid[9] & ring_same_bank & turn_by_bank[req_addr[96 +: 3]];
  wire ring_out_yields = req_valid[8] & ring_same_bank & ~turn_by_bank[req_addr[107 +: 3]];

  assign ready[7:0] = req_valid[7:0] & ~blocked[7:0];
  assign ready[8] = req_valid[8] & ~blocked[8] & ~ring_in_yields;
  assign ready[9] = req_valid[9] & ~blocked[9] & ~ring_out_yields;

  // Read buses
  reg  [4:0]   bus_valid;
  reg  [639:0] bus_data;
  reg  [4:0]   rd_valid_q;
  reg  [639:0] rd_data_q;
  integer r;

  always @* begin
    bus_valid = 5'd0;
    bus_data = 640'd0;
    for (i = 0; i < BANKS; i = i + 1) begin
      bus_valid = bus_valid | bank_dest[5*i +: 5];
      for (r = 0; r < 5; r = r + 1) begin
        if (bank_dest[5*i+r]) begin
          bus_data[128*r +: 128] = bus_data[128*r +: 128] | bank_read[128*i +: 128];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 5'd0;
    end else begin
      rd_valid_q <= bus_valid;
    end
  end

  always @(posedge clk) begin
    rd_data_q <= bus_data;
  end

  assign req_ready = ready;
  assign rd_valid = rd_valid_q;
  assign rd_data = rd_data_q;

endmodule
