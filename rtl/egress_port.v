// Egress port of one lane. Descriptors from the commit bus wait in an 8-entry TT table
// searched by VL, oldest first, or in the RC and BE queues. The schedule walker opens the TT
// windows, and RC (then BE) frames start only between windows when they end before the next
// one opens.
// Every reference we give up (sent, dropped, aged out or abandoned) leaves by one release queue.
module egress_port #(
  parameter LANE = 0
) (
  input          clk,
  input          rst_n,
  input  [31:0]  sync_time,
  input  [31:0]  cycle_len,
  input  [8:0]   sched_len,
  input  [15:0]  guard,
  input  [31:0]  tt_max_age,
  input          bus_valid,
  input  [4:0]   bus_ports,
  input  [1:0]   bus_class,
  input  [9:0]   bus_vl,
  input  [8:0]   bus_first,
  input  [10:0]  bus_len,
  input          tbl_req,
  input          tbl_write,
  input  [7:0]   tbl_addr,
  input  [63:0]  tbl_wdata,
  output         tbl_ack,
  output [63:0]  tbl_rdata,
  output         buf_req_valid,
  output [10:0]  buf_req_addr,
  input          buf_req_ready,
  input          buf_rd_valid,
  input  [127:0] buf_rd_data,
  output         link_req,
  output [8:0]   link_page,
  input          link_ack,
  input  [8:0]   link_next,
  output         done_req,
  output [8:0]   done_first,
  output [4:0]   done_pages,
  input          done_ack,
  output         fifo_wr_en,
  output [36:0]  fifo_wr_data,
  input          fifo_full,
  input          fifo_peer_reset,
  output         release_hold,
  output         ev_tx_frame,
  output         ev_tt_drop,
  output         ev_queue_drop
);

  // The gate asks for the backlog, lane_time, GUARD and this margin before the next opening.
  // The margin is the 21 cycles that lane_time leaves out and one for the phase of tx_clk.
  // The window distance is as old when the gate compares it as the opening is when the
  // walker reports it, and the TT frame of the opening takes the same read and FIFO path,
  // so neither needs a margin.
  localparam [16:0] START_MARGIN = 17'd22;

  // A frame may start only this long after every frame but the newest one has left the
  // lane by the backlog count. This covers the read and FIFO latency by which the lane runs
  // behind that count, so a transmit reset finds at most two frames past the queues.
  localparam [12:0] LEAVE_MARGIN = 13'd40;

  // Reader and age releases wait below RELEASE_LIMIT, so only bus drops reach RELEASE_HOLD.
  // From there on the page allocator admits no frame, and the at most ten frames already
  // admitted can still drop here, so the 16 entries never overflow.
  localparam [4:0] RELEASE_LIMIT = 5'd5;
  localparam [4:0] RELEASE_HOLD  = 5'd6;

  function [2:0] lowest;
    input [7:0] bits;
    integer k;
    begin
      lowest = 3'd0;
      for (k = 7; k >= 0; k = k - 1) begin
        if (bits[k]) begin
          lowest = k[2:0];
        end
      end
    end
  endfunction

  // ceil((16 + len) / 64)
  function [4:0] page_count;
    input [10:0] length;
    begin
      page_count = length[10:6] + 5'd1 + {4'd0, length[5:0] > 6'd48};
    end
  endfunction

  // Lane time of a frame less its fixed 21 cycles, from its whole lane words (len / 4).
  // The lane takes up to 3 cycles more than 0.75 * (len + 24), because it sends three whole
  // Idle words after the word that holds the Terminate.
  function [10:0] lane_time;
    input [8:0] words;
    begin
      lane_time = {1'b0, words, 1'b0} + {2'b00, words};
    end
  endfunction

  // local copies of time and settings
  // The settings are static and are registered on arrival from the register block.
  reg [31:0] sync_q;
  reg [31:0] cycle_len_q;
  reg [31:0] max_age_q;
  reg [8:0]  sched_len_q;
  reg [15:0] guard_q;

  always @(posedge clk) begin
    sync_q      <= sync_time;
    cycle_len_q <= cycle_len;
    max_age_q   <= tt_max_age;
    sched_len_q <= sched_len;
    guard_q     <= guard;
  end

  // commit bus stage
  // The bus is registered once more here, because it comes from the far side of the die
  // and fans out to every queue entry. SYNC frames (class 3) queue as RC.
  wire        bus_mine;
  reg         bus_tt;
  reg         bus_rc;
  reg         bus_be;
  reg  [9:0]  bus_vl_q;
  reg  [8:0]  bus_first_q;
  reg  [10:0] bus_len_q;
  reg  [4:0]  bus_pages_q;

  assign bus_mine = bus_valid & bus_ports[LANE];

  always @(posedge clk) begin
    if (!rst_n) begin
      bus_tt <= 1'b0;
      bus_rc <= 1'b0;
      bus_be <= 1'b0;
    end else begin
      bus_tt <= bus_mine & (bus_class == 2'd0);
      bus_rc <= bus_mine & bus_class[0];
      bus_be <= bus_mine & (bus_class == 2'd2);
    end
  end

  // TT age clock
  // sync_time wraps at the schedule cycle, so TT entries are stamped with a free-running
  // count of core cycles instead.
  reg [31:0] core_time;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_time <= 32'd0;
    end else begin
      core_time <= core_time + 32'd1;
    end
  end

  always @(posedge clk) begin
    bus_vl_q    <= bus_vl;
    bus_first_q <= bus_first;
    bus_len_q   <= bus_len;
    bus_pages_q <= page_count(bus_len);
  end

  // commit bus routing
  wire tt_full;
  wire rc_full;
  wire be_full;
  wire tt_insert;
  wire rc_push;
  wire be_push;
  wire bus_drop;

  assign tt_insert = bus_tt & ~tt_full;
  assign rc_push   = bus_rc & ~rc_full;
  assign be_push   = bus_be & ~be_full;
  assign bus_drop  = (bus_tt & tt_full) | (bus_rc & rc_full) | (bus_be & be_full);

  // TT table
  reg  [7:0]  tt_valid;
  reg         tt_full_q;
  wire [7:0]  tt_valid_next;
  reg  [7:0]  tt_half;
  reg  [9:0]  tt_vl    [0:7];
  reg  [8:0]  tt_first [0:7];
  reg  [10:0] tt_len   [0:7];
  reg  [31:0] tt_time  [0:7];
  wire [2:0]  tt_free;
  wire [7:0]  insert_mask;
  wire [7:0]  take_mask;
  wire [7:0]  age_mask;
  wire [7:0]  age_ready_mask;
  wire [7:0]  touch_mask;
  wire        start_tt;
  wire [2:0]  tt_pick;
  wire        age_release;
  wire        age_ready;
  reg  [2:0]  age_index;

  assign tt_full     = tt_full_q;
  assign tt_free     = lowest(~tt_valid);
  assign insert_mask = tt_insert ? (8'd1 << tt_free) : 8'd0;
  assign take_mask   = start_tt ? (8'd1 << tt_pick) : 8'd0;
  assign age_mask    = age_release ? (8'd1 << age_index) : 8'd0;
  assign age_ready_mask = age_ready ? (8'd1 << age_index) : 8'd0;
  assign touch_mask  = insert_mask | take_mask;
  assign tt_valid_next = (tt_valid | insert_mask) & ~take_mask & ~age_mask;

  always @(posedge clk) begin
    if (!rst_n) begin
      tt_valid  <= 8'd0;
      tt_full_q <= 1'b0;
    end else begin
      tt_valid  <= tt_valid_next;
      tt_full_q <= &tt_valid_next;
    end
  end

  // arrival order
  // For every pair of entries one flop says whether the one with the lower index arrived
  // first. An insert makes its entry the newer one of all its pairs, and a removal needs no
  // update. Bit 8 * i + j of earlier is set when entry j arrived before entry i.
  wire [63:0] earlier;
  genvar      low_entry;
  genvar      high_entry;

  generate
    for (low_entry = 0; low_entry < 8; low_entry = low_entry + 1) begin : g_order_row
      assign earlier[9 * low_entry] = 1'b0;

      for (high_entry = low_entry + 1; high_entry < 8; high_entry = high_entry + 1) begin : g_order_pair
        reg low_first;

        always @(posedge clk) begin
          if (insert_mask[low_entry]) begin
            low_first <= 1'b0;
          end else if (insert_mask[high_entry]) begin
            low_first <= 1'b1;
          end
        end

        assign earlier[8 * high_entry + low_entry] = low_first;
        assign earlier[8 * low_entry + high_entry] = ~low_first;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (tt_insert) begin
      tt_vl[tt_free]    <= bus_vl_q;
      tt_first[tt_free] <= bus_first_q;
      tt_len[tt_free]   <= bus_len_q;
      tt_time[tt_free]  <= core_time;
    end
  end

  // RC and BE queues
  wire        rc_empty;
  wire        be_empty;
  wire [19:0] rc_head;
  wire [19:0] be_head;
  wire        start_rc;
  wire        start_be;

  egress_port_fifo #(.WIDTH(20), .ADDR_BITS(4)) u_rc_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rc_push),
    .push_data ({bus_first_q, bus_len_q}),
    .pop       (start_rc),
    .head      (rc_head),
    .empty     (rc_empty),
    .full      (rc_full)
  );

  egress_port_fifo #(.WIDTH(20), .ADDR_BITS(4)) u_be_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (be_push),
    .push_data ({bus_first_q, bus_len_q}),
    .pop       (start_be),
    .head      (be_head),
    .empty     (be_empty),
    .full      (be_full)
  );

  // schedule walk
  wire        window_open;
  wire [9:0]  window_vl;
  wire [31:0] until_open;
  wire        until_valid;
  wire        no_schedule;

  egress_port_schedule u_schedule (
    .clk         (clk),
    .rst_n       (rst_n),
    .sync_time   (sync_q),
    .cycle_len   (cycle_len_q),
    .sched_len   (sched_len_q),
    .tbl_req     (tbl_req),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata),
    .window_open (window_open),
    .window_vl   (window_vl),
    .until_open  (until_open),
    .until_valid (until_valid),
    .no_schedule (no_schedule)
  );

  // TT match against the open window
  // Only the oldest matching entry is kept, so match_q has at most one bit set. The take
  // of this cycle is left out of the choice to keep start_tt off this path. After a take
  // match_q is empty for one cycle, which is never seen because served is set by then.
  // The frame is chosen in the first cycle of the window. An empty match there sets served,
  // so an entry stored later waits for the next window of its VL. So does the chosen entry
  // ageing out before it starts.
  reg  [7:0] match_q;
  reg        served;
  wire [7:0] match_now;
  wire [7:0] match_live;
  wire       tt_go;
  integer    i;
  genvar     entry;

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_match
      assign match_now[entry] = tt_valid[entry] & (tt_vl[entry] == window_vl) & ~age_ready_mask[entry];
    end
  endgenerate

  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
      match_q[i] <= match_now[i] & ~touch_mask[i] & ~|(match_now & earlier[8 * i +: 8]);
    end
  end

  assign match_live = match_q & tt_valid;
  assign tt_pick    = lowest(match_live);
  assign tt_go      = window_open & ~served & (match_live != 8'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      served <= 1'b0;
    end else if (!window_open) begin
      served <= 1'b0;
    end else if (start_tt || match_live == 8'd0) begin
      served <= 1'b1;
    end
  end

  // time left before the next window
  // Only slack up to the longest lane time matters, so the window distance is cut to 18
  // bits and a separate flag marks a distance beyond that, which always fits.
  wire        wire_valid;
  wire [11:0] wire_cycles;
  reg  [12:0] backlog;
  reg  [16:0] guard_margin;
  reg  [18:0] slack1;
  reg         slack1_far;
  reg         slack1_ok;
  reg  [18:0] slack2;
  reg         slack2_far;
  reg         slack2_ok;

  // Cycles of lane time already handed to the reader and not yet on the wire.
  always @(posedge clk) begin
    if (!rst_n) begin
      backlog <= 13'd0;
    end else begin
      backlog <= backlog - {12'd0, backlog != 13'd0} + (wire_valid ? {1'b0, wire_cycles} : 13'd0);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      slack1_ok <= 1'b0;
      slack2_ok <= 1'b0;
    end else begin
      slack1_ok <= until_valid;
      slack2_ok <= slack1_ok & (slack1_far | ~slack1[18]);
    end
  end

  always @(posedge clk) begin
    guard_margin <= {1'b0, guard_q} + START_MARGIN;
    slack1       <= {1'b0, until_open[17:0]} - {2'b00, guard_margin};
    slack1_far   <= |until_open[31:18];
    slack2       <= slack1 - {6'd0, backlog};
    slack2_far   <= slack1_far;
  end

  // RC and BE gates
  reg  [8:0]  rc_words;
  reg  [8:0]  be_words;
  reg  [10:0] rc_wire;
  reg  [10:0] be_wire;
  reg         rc_settle1;
  reg         rc_settle2;
  reg         rc_settle3;
  reg         be_settle1;
  reg         be_settle2;
  reg         be_settle3;
  reg         rc_fit;
  reg         be_fit;
  wire        slack2_wide;
  wire        rc_change;
  wire        be_change;
  wire        rc_go;
  wire        be_go;

  assign rc_change = start_rc | (rc_push & rc_empty);
  assign be_change = start_be | (be_push & be_empty);

  assign slack2_wide = slack2_far | (~slack2[18] & (slack2[17:11] != 7'd0));

  always @(posedge clk) begin
    rc_words <= rc_head[10:2];
    be_words <= be_head[10:2];
    rc_wire  <= lane_time(rc_words);
    be_wire  <= lane_time(be_words);
    rc_fit   <= slack2_ok & (slack2_wide | (~slack2[18] & (rc_wire < slack2[10:0])));
    be_fit   <= slack2_ok & (slack2_wide | (~slack2[18] & (be_wire < slack2[10:0])));
  end

  // A new queue head is eligible once its fit has gone through the three stages above.
  always @(posedge clk) begin
    if (!rst_n) begin
      rc_settle1 <= 1'b0;
      rc_settle2 <= 1'b0;
      rc_settle3 <= 1'b0;
      be_settle1 <= 1'b0;
      be_settle2 <= 1'b0;
      be_settle3 <= 1'b0;
    end else begin
      rc_settle1 <= ~rc_empty & ~rc_change;
      rc_settle2 <= rc_settle1 & ~rc_change;
      rc_settle3 <= rc_settle2 & ~rc_change;
      be_settle1 <= ~be_empty & ~be_change;
      be_settle2 <= be_settle1 & ~be_change;
      be_settle3 <= be_settle2 & ~be_change;
    end
  end

  assign rc_go = ~window_open & rc_settle3 & ~rc_empty & (no_schedule | rc_fit);
  assign be_go = ~window_open & be_settle3 & ~be_empty & (no_schedule | be_fit);

  // frames ahead of the newest one
  // The count starts from the backlog that the newest frame found.
  reg [12:0] earlier_left;
  reg        earlier_gone;

  always @(posedge clk) begin
    if (!rst_n) begin
      earlier_left <= 13'd0;
      earlier_gone <= 1'b1;
    end else begin
      if (wire_valid) begin
        earlier_left <= backlog + LEAVE_MARGIN;
      end else begin
        earlier_left <= earlier_left - {12'd0, earlier_left != 13'd0};
      end
      earlier_gone <= ~wire_valid & (earlier_left <= 13'd1);
    end
  end

  // frame start
  wire        can_start;
  wire        start_any;
  wire [8:0]  start_first;
  wire [10:0] start_len;

  assign start_any   = can_start & earlier_gone & (tt_go | rc_go | be_go);
  assign start_tt    = start_any & tt_go;
  assign start_rc    = start_any & ~tt_go & rc_go;
  assign start_be    = start_any & ~tt_go & ~rc_go;
  assign start_first = tt_go ? tt_first[tt_pick] : (rc_go ? rc_head[19:11] : be_head[19:11]);
  assign start_len   = tt_go ? tt_len[tt_pick] : (rc_go ? rc_head[10:0] : be_head[10:0]);

  // frame reader
  wire       release_valid;
  wire [8:0] release_first;
  wire [4:0] release_pages;
  wire       release_taken;

  egress_port_reader u_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start_any),
    .start_first     (start_first),
    .start_len       (start_len),
    .can_start       (can_start),
    .wire_valid      (wire_valid),
    .wire_cycles     (wire_cycles),
    .buf_req_valid   (buf_req_valid),
    .buf_req_addr    (buf_req_addr),
    .buf_req_ready   (buf_req_ready),
    .buf_rd_valid    (buf_rd_valid),
    .buf_rd_data     (buf_rd_data),
    .link_req        (link_req),
    .link_page       (link_page),
    .link_ack        (link_ack),
    .link_next       (link_next),
    .fifo_wr_en      (fifo_wr_en),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_full       (fifo_full),
    .fifo_peer_reset (fifo_peer_reset),
    .release_valid   (release_valid),
    .release_first   (release_first),
    .release_pages   (release_pages),
    .release_taken   (release_taken),
    .ev_tx_frame     (ev_tx_frame)
  );

  // TT age check, one entry at a time
  localparam AGE_IDLE    = 3'd0;
  localparam AGE_DIFF    = 3'd1;
  localparam AGE_COMPARE = 3'd2;
  localparam AGE_DECIDE  = 3'd3;

  reg  [2:0]  age_state;
  reg  [2:0]  age_next;
  reg         age_cancel;
  reg  [31:0] age_arrival;
  reg  [8:0]  age_first;
  reg  [31:0] age_diff;
  reg  [4:0]  age_pages;
  reg         age_over;
  reg         age_half;
  wire        age_expired;
  wire        age_touched;
  wire        release_room;

  assign age_touched = age_cancel | touch_mask[age_index];

  // age difference, upper half selected by the borrow of the lower half
  wire [16:0] age_low;
  wire [15:0] age_high_0;
  wire [15:0] age_high_1;
  wire [15:0] age_high;

  assign age_low    = {1'b0, core_time[15:0]} - {1'b0, age_arrival[15:0]};
  assign age_high_0 = core_time[31:16] - age_arrival[31:16];
  assign age_high_1 = core_time[31:16] + ~age_arrival[31:16];
  assign age_high   = age_low[16] ? age_high_1 : age_high_0;

  // An entry that was past half the counter range and is now below it has waited 2^32
  // cycles, which the 32-bit age alone cannot show.
  assign age_expired = age_over | (tt_half[age_index] & ~age_half);

  always @(posedge clk) begin
    if (!rst_n) begin
      age_state  <= AGE_IDLE;
      age_next   <= 3'd0;
      age_index  <= 3'd0;
      age_cancel <= 1'b0;
      tt_half    <= 8'd0;
    end else begin
      tt_half <= tt_half & ~insert_mask;
      case (age_state)
        AGE_IDLE: begin
          age_next <= age_next + 3'd1;
          if (tt_valid[age_next]) begin
            age_state  <= AGE_DIFF;
            age_index  <= age_next;
            age_cancel <= touch_mask[age_next];
          end
        end

        AGE_DIFF: begin
          age_state  <= AGE_COMPARE;
          age_cancel <= age_touched;
        end

        AGE_COMPARE: begin
          age_state  <= AGE_DECIDE;
          age_cancel <= age_touched;
        end

        default: begin
          if (age_touched) begin
            age_state <= AGE_IDLE;
          end else if (!age_expired) begin
            age_state          <= AGE_IDLE;
            tt_half[age_index] <= age_half;
          end else if (age_release) begin
            age_state <= AGE_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (age_state == AGE_IDLE) begin
      age_arrival <= tt_time[age_next];
    end
    age_diff  <= {age_high, age_low[15:0]};
    age_over  <= (age_diff > max_age_q);
    age_half  <= age_diff[31];
  end

  // Any change to the entry under check cancels it, so its release values are simply
  // read from the table in every cycle.
  always @(posedge clk) begin
    age_first <= tt_first[age_index];
    age_pages <= page_count(tt_len[age_index]);
  end

  // release queue
  // A push is registered before it is written, to keep the push decision off the enables
  // of the 16 entries. release_count includes the registered push, release_level does not.
  reg  [13:0] release_store [0:15];
  reg  [3:0]  release_write;
  reg  [3:0]  release_read;
  reg  [4:0]  release_count;
  reg  [4:0]  release_level;
  reg         release_empty;
  reg         release_hold_q;
  reg         release_push_q;
  reg  [13:0] release_data_q;
  wire        release_push;
  wire        release_pop;
  wire [13:0] release_data;
  wire [4:0]  release_count_next;
  wire [4:0]  release_level_next;

  assign release_room  = (release_count < RELEASE_LIMIT);
  assign release_taken = ~bus_drop & release_valid & release_room;
  assign age_ready     = ~bus_drop & ~release_valid & release_room & (age_state == AGE_DECIDE) &
                         ~age_cancel & age_expired;
  assign age_release   = age_ready & ~touch_mask[age_index];

  assign release_push  = bus_drop | release_taken | age_release;
  assign release_pop   = done_ack & ~release_empty;
  assign release_data  = bus_drop      ? {bus_first_q, bus_pages_q} :
                         release_taken ? {release_first, release_pages} :
                                         {age_first, age_pages};
  assign release_count_next = release_count + {4'd0, release_push} - {4'd0, release_pop};
  assign release_level_next = release_level + {4'd0, release_push_q} - {4'd0, release_pop};

  always @(posedge clk) begin
    release_data_q <= release_data;
    if (release_push_q) begin
      release_store[release_write] <= release_data_q;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      release_write  <= 4'd0;
      release_read   <= 4'd0;
      release_count  <= 5'd0;
      release_level  <= 5'd0;
      release_empty  <= 1'b1;
      release_hold_q <= 1'b0;
      release_push_q <= 1'b0;
    end else begin
      release_push_q <= release_push;
      if (release_push_q) begin
        release_write <= release_write + 4'd1;
      end
      if (release_pop) begin
        release_read <= release_read + 4'd1;
      end
      release_count  <= release_count_next;
      release_level  <= release_level_next;
      release_empty  <= (release_level_next == 5'd0);
      release_hold_q <= (release_count_next >= RELEASE_HOLD);
    end
  end

  assign done_req     = ~release_empty;
  assign release_hold = release_hold_q;
  assign done_first   = release_store[release_read][13:5];
  assign done_pages   = release_store[release_read][4:0];

  // event pulses
  reg ev_tt_drop_q;
  reg ev_queue_drop_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ev_tt_drop_q    <= 1'b0;
      ev_queue_drop_q <= 1'b0;
    end else begin
      ev_tt_drop_q    <= age_release;
      ev_queue_drop_q <= bus_drop;
    end
  end

  assign ev_tt_drop    = ev_tt_drop_q;
  assign ev_queue_drop = ev_queue_drop_q;

endmodule
