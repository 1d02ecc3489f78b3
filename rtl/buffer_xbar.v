// Crossbar between the ten buffer requesters and the buffer banks. Lane requests are
// arbitrated one cycle ahead from their held address, least recently served lane first, and
// win a registered grant, which is their ready and selects them into the bank register in
// the cycle they are taken. The two ring requesters take turns on a registered ready, are
// captured into a ring register and go to their bank the next cycle ahead of the lanes,
// backing off while a lane they pushed aside still waits. Lane reads leave through a read
// register, ring reads leave straight from the bank's read register, so every reader sees
// its data four cycles after the handshake.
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

  // Select copies, one per 32-bit group of a word
  localparam COPIES = 4;
  localparam GROUP = 128 / COPIES;

  integer i;
  integer j;

  reg  [9:0] ready_q;
  reg  [7:0] pushed_aside;
  reg        prefer_egress;

  // Lane service order
  // One flop per pair of lanes says whether the lower index goes first. A lane that was
  // served goes behind every lane that was not, so a waiting lane is passed by each other
  // lane at most once. The order follows ready_q, a cycle after the grant, which is early
  // enough because a served lane sits out the cycle of its ready. Pair (i, j) with j < i
  // sits at bit i * (i - 1) / 2 + j, and bit 8 * i + j of ahead is set when lane j goes
  // before lane i.
  reg  [27:0] lower_first;
  reg  [63:0] ahead;
  integer     row;
  integer     column;

  always @(posedge clk) begin
    if (!rst_n) begin
      lower_first <= {28{1'b1}};
    end else begin
      for (row = 1; row < 8; row = row + 1) begin
        for (column = 0; column < row; column = column + 1) begin
          if (ready_q[column] & ~ready_q[row]) begin
            lower_first[row * (row - 1) / 2 + column] <= 1'b0;
          end else if (ready_q[row] & ~ready_q[column]) begin
            lower_first[row * (row - 1) / 2 + column] <= 1'b1;
          end
        end
      end
    end
  end

  always @* begin
    ahead = 64'd0;
    for (i = 1; i < 8; i = i + 1) begin
      for (j = 0; j < i; j = j + 1) begin
        ahead[8*i+j] = lower_first[i * (i - 1) / 2 + j];
        ahead[8*j+i] = ~lower_first[i * (i - 1) / 2 + j];
      end
    end
  end

  // Lane arbitration, one cycle ahead
  wire [7:0] eligible = req_valid[7:0] & ~ready_q[7:0];
  wire       ingress_taken = req_valid[8] & ready_q[8];
  wire       egress_taken = req_valid[9] & ready_q[9];
  wire       ring_taken = ingress_taken | egress_taken;
  wire [2:0] ring_bank = ready_q[9] ? req_addr[107 +: 3] : req_addr[96 +: 3];

  reg  [7:0] blocked;
  reg  [7:0] ring_hit;

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      blocked[i] = 1'b0;
      for (j = 0; j < 8; j = j + 1) begin
        if (ahead[8*i+j] && eligible[j] && req_addr[11*j+8 +: 3] == req_addr[11*i+8 +: 3]) begin
          blocked[i] = 1'b1;
        end
      end
      ring_hit[i] = ring_taken & (ring_bank == req_addr[11*i+8 +: 3]);
    end
  end

  wire [7:0] lane_grant = eligible & ~blocked & ~ring_hit;
  wire [7:0] pushed_next = (pushed_aside | (eligible & ring_hit)) & ~lane_grant;

  // Ring turn
  wire prefer_next = ingress_taken ? 1'b1 : (egress_taken ? 1'b0 : prefer_egress);
  wire pick_egress = req_valid[9] ? (~req_valid[8] | prefer_next) : (~req_valid[8] & prefer_next);
  wire ring_open = ~|pushed_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 10'd0;
      pushed_aside <= 8'd0;
      prefer_egress <= 1'b0;
    end else begin
      ready_q <= {ring_open & pick_egress, ring_open & ~pick_egress, lane_grant};
      pushed_aside <= pushed_next;
      prefer_egress <= prefer_next;
    end
  end

  // Ring register, loaded every cycle and used only after a take
  reg  [7:0]   ring_addr_q;
  reg  [127:0] ring_data_q;

  always @(posedge clk) begin
    ring_addr_q <= ready_q[9] ? req_addr[99 +: 8] : req_addr[88 +: 8];
    ring_data_q <= wr_data[512 +: 128];
  end

  wire [5*BANKS-1:0]   bank_dest;
  wire [128*BANKS-1:0] bank_read;
  wire [128*BANKS-1:0] bank_ring;

  genvar b;
  genvar c;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_bank
      localparam [2:0] BANK = b;
      wire [7:0]  lane_hit;
      reg  [7:0]  lane_select;
      reg         ring_select;
      reg         ingress_select;
      reg         egress_select;
      reg         access;
      reg         write;
      reg  [4:0]  dest_access;
      reg  [4:0]  dest_wait;
      reg  [4:0]  dest_ready;
      reg  [7:0]  addr_next;
      reg  [7:0]  addr_q;
      wire [127:0] data_next;
      reg  [127:0] data_q;

      for (c = 0; c < 8; c = c + 1) begin : g_hit
        assign lane_hit[c] = lane_grant[c] & (req_addr[11*c+8 +: 3] == BANK);
      end

      // Registered one-hot grant
      always @(posedge clk) begin
        if (!rst_n) begin
          lane_select <= 8'd0;
          ring_select <= 1'b0;
          ingress_select <= 1'b0;
          egress_select <= 1'b0;
        end else begin
          lane_select <= lane_hit;
          ring_select <= ring_taken & (ring_bank == BANK);
          ingress_select <= ingress_taken & (ring_bank == BANK);
          egress_select <= egress_taken & (ring_bank == BANK);
        end
      end

      // Write data, one select copy per group
      for (c = 0; c < COPIES; c = c + 1) begin : g_copy
        (* keep *) reg [4:0] data_select;
        reg [GROUP-1:0] group_next;

        always @(posedge clk) begin
          if (!rst_n) begin
            data_select <= 5'd0;
          end else begin
            data_select <= {ingress_taken & (ring_bank == BANK), lane_hit[3:0]};
          end
        end

        always @* begin
          group_next = {GROUP{data_select[4]}} & ring_data_q[GROUP*c +: GROUP];
          for (i = 0; i < 4; i = i + 1) begin
            group_next = group_next | ({GROUP{data_select[i]}} & wr_data[128*i+GROUP*c +: GROUP]);
          end
        end

        assign data_next[GROUP*c +: GROUP] = group_next;

        // Ring read tag, one copy per group
        (* keep *) reg ring_read;

        always @(posedge clk) begin
          if (!rst_n) begin
            ring_read <= 1'b0;
          end else begin
            ring_read <= dest_wait[4];
          end
        end

        assign bank_ring[128*b+GROUP*c +: GROUP] = {GROUP{ring_read}} & bank_read[128*b+GROUP*c +: GROUP];
      end

      always @* begin
        addr_next = {8{ring_select}} & ring_addr_q;
        for (i = 0; i < 8; i = i + 1) begin
          addr_next = addr_next | ({8{lane_select[i]}} & req_addr[11*i +: 8]);
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          access <= 1'b0;
          write <= 1'b0;
          dest_access <= 5'd0;
          dest_wait <= 5'd0;
          dest_ready <= 5'd0;
        end else begin
          access <= |{ring_select, lane_select};
          write <= |{ingress_select, lane_select[3:0]};
          dest_access <= {egress_select, lane_select[7:4]};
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

      assign bank_dest[5*b +: 5] = dest_ready;
    end
  endgenerate

  // Read buses
  reg  [4:0]   bus_valid;
  reg  [639:0] bus_data;
  reg  [3:0]   lane_valid_q;
  reg  [511:0] lane_data_q;
  integer r;

  always @* begin
    bus_valid = 5'd0;
    bus_data = 640'd0;
    for (i = 0; i < BANKS; i = i + 1) begin
      bus_valid = bus_valid | bank_dest[5*i +: 5];
      for (r = 0; r < 4; r = r + 1) begin
        bus_data[128*r +: 128] = bus_data[128*r +: 128] | ({128{bank_dest[5*i+r]}} & bank_read[128*i +: 128]);
      end
      bus_data[512 +: 128] = bus_data[512 +: 128] | bank_ring[128*i +: 128];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 4'd0;
    end else begin
      lane_valid_q <= bus_valid[3:0];
    end
  end

  always @(posedge clk) begin
    lane_data_q <= bus_data[511:0];
  end

  // Ring reads are a cycle later at the bank, so they skip the read register.
  assign req_ready = ready_q;
  assign rd_valid = {bus_valid[4], lane_valid_q};
  assign rd_data = {bus_data[639:512], lane_data_q};

  // Lane wait check
  // A lane that asks in cycle 0 sees its ready by cycle 9 (plan, Crossbar waits). The count
  // runs over the cycles in which a request waits without its ready, and the tenth such
  // cycle is a fault. Nothing else reads the counts.
  reg [3:0] lane_wait [0:7];
  integer   waiting;

  always @(posedge clk) begin
    for (waiting = 0; waiting < 8; waiting = waiting + 1) begin
      if (!rst_n || !eligible[waiting]) begin
        lane_wait[waiting] <= 4'd0;
      end else if (lane_wait[waiting] != 4'd15) begin
        lane_wait[waiting] <= lane_wait[waiting] + 4'd1;
      end
      if (rst_n && eligible[waiting]) begin
        assert (lane_wait[waiting] < 4'd9) else $error("buffer_xbar: lane requester %0d waited more than 9 cycles", waiting);
      end
    end
  end

endmodule
