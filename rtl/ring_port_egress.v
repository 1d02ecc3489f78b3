// Descriptors for the ring wait in three queues and are served TT first, then RC and sync,
// then BE. The reader walks a frame's page chain one link ahead of its buffer reads and keeps
// at most eight words in flight or buffered, which covers the read loop at one word a cycle
// and leaves room for every returning word. References are released once the last read is
// taken, and a descriptor that finds its queue full is released through a small queue of its own.
module ring_port_egress (
  input          clk,
  input          rst_n,
  input          bus_valid,
  input          bus_ring,
  input  [1:0]   bus_class,
  input  [8:0]   bus_first,
  input  [10:0]  bus_len,
  output         out_req_valid,
  output [10:0]  out_req_addr,
  input          out_req_ready,
  input          out_rd_valid,
  input  [127:0] out_rd_data,
  output         link_req,
  output [8:0]   link_page,
  input          link_ack,
  input  [8:0]   link_next,
  output         done_req,
  output [8:0]   done_first,
  output [4:0]   done_pages,
  input          done_ack,
  output         release_hold,
  output [127:0] ring_tx_data,
  output         ring_tx_valid,
  output         ring_tx_first,
  output         ring_tx_last,
  input          ring_tx_ready,
  output         ev_tx_frame,
  output         ev_queue_drop
);

  // commit bus stage
  // The bus is registered once more here, because it comes from the far side of the die
  // and fans out to every queue entry.
  reg  [2:0]  queue_hit;
  reg  [8:0]  bus_first_q;
  reg  [10:0] bus_len_q;
  reg  [4:0]  drop_pages;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_hit <= 3'b000;
    end else begin
      queue_hit[0] <= bus_valid & bus_ring & (bus_class == 2'd0);
      queue_hit[1] <= bus_valid & bus_ring & bus_class[0];
      queue_hit[2] <= bus_valid & bus_ring & (bus_class == 2'd2);
    end
  end

  always @(posedge clk) begin
    bus_first_q <= bus_first;
    bus_len_q   <= bus_len;
    drop_pages  <= bus_len[10:6] + 5'd1 + {4'd0, bus_len[5:0] > 6'd48};
  end

  // descriptor queues
  wire [2:0]  queue_push;
  wire [2:0]  queue_pop;
  wire [2:0]  queue_empty;
  wire [2:0]  queue_full;
  wire [59:0] queue_head;
  wire        drop;

  assign queue_push = queue_hit & ~queue_full;
  assign drop       = |(queue_hit & queue_full);

  /* verilator lint_off PINCONNECTEMPTY */
  genvar q;
  generate
    for (q = 0; q < 3; q = q + 1) begin : g_queue
      ring_port_fifo #(.WIDTH(20), .ADDR_BITS(3)) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (queue_push[q]),
        .push_data ({bus_len_q, bus_first_q}),
        .pop       (queue_pop[q]),
        .head      (queue_head[20*q+19:20*q]),
        .count     (),
        .empty     (queue_empty[q]),
        .full      (queue_full[q])
      );
    end
  endgenerate

  // releases of dropped descriptors
  // From five entries on the page allocator admits no frame. The hold is taken from the
  // registered level, and the at most ten frames already admitted can still drop here, so
  // the 16 entries never overflow.
  wire        dropped_pop;
  wire [13:0] dropped_head;
  wire [4:0]  dropped_count;
  wire        dropped_empty;
  reg         release_hold_q;

  ring_port_fifo #(.WIDTH(14), .ADDR_BITS(4)) u_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (drop),
    .push_data ({drop_pages, bus_first_q}),
    .pop       (dropped_pop),
    .head      (dropped_head),
    .count     (dropped_count),
    .empty     (dropped_empty),
    .full      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always @(posedge clk) begin
    if (!rst_n) begin
      release_hold_q <= 1'b0;
    end else begin
      release_hold_q <= (dropped_count >= 5'd5);
    end
  end

  // next frame
  reg         pick_valid;
  reg  [8:0]  pick_first;
  reg  [10:0] pick_len;
  wire        pick;
  wire        start;
  wire [6:0]  pick_words;
  wire [4:0]  pick_pages;

  assign pick          = ~pick_valid & ~(&queue_empty);
  assign queue_pop[0]  = pick & ~queue_empty[0];
  assign queue_pop[1]  = pick & queue_empty[0] & ~queue_empty[1];
  assign queue_pop[2]  = pick & queue_empty[0] & queue_empty[1];
  assign pick_words    = pick_len[10:4] + 7'd1 + {6'd0, pick_len[3:0] != 4'd0};
  assign pick_pages    = pick_len[10:6] + 5'd1 + {4'd0, pick_len[5:0] > 6'd48};

  always @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (pick) begin
      pick_valid <= 1'b1;
    end else if (start) begin
      pick_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (queue_pop[0]) begin
      {pick_len, pick_first} <= queue_head[19:0];
    end else if (queue_pop[1]) begin
      {pick_len, pick_first} <= queue_head[39:20];
    end else if (queue_pop[2]) begin
      {pick_len, pick_first} <= queue_head[59:40];
    end
  end

  // frame reader
  reg        reading;
  reg  [8:0] frame_first;
  reg  [4:0] frame_pages;
  reg  [6:0] words_left;
  reg        final_word;
  reg        header_next;
  reg  [1:0] word_index;
  reg  [8:0] cur_page;
  reg        cur_valid;
  reg  [8:0] next_page;
  reg        next_valid;
  reg  [3:0] credits;
  reg        release_armed;
  reg        release_ready;
  reg  [1:0] request_count;
  wire       request_slot;
  wire       load;
  wire       final_load;
  wire       page_done;

  assign request_slot = ~request_count[1];
  assign load         = request_slot & reading & cur_valid & (credits != 4'd0) &
                        ~(final_word & release_armed);
  assign final_load   = load & final_word;
  assign page_done    = load & (word_index == 2'd3);
  assign start        = pick_valid & (~reading | final_load);

  always @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (final_load) begin
      reading <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      frame_first <= pick_first;
      frame_pages <= pick_pages;
      words_left  <= pick_words;
      final_word  <= (pick_words == 7'd1);
      header_next <= 1'b1;
      word_index  <= 2'd0;
    end else if (load) begin
      words_left  <= words_left - 7'd1;
      final_word  <= (words_left == 7'd2);
      header_next <= 1'b0;
      word_index  <= word_index + 2'd1;
    end
  end

  // page chain, one link ahead
  reg        link_req_q;
  reg  [8:0] link_page_q;
  reg  [8:0] link_from;
  reg  [4:0] links_left;
  wire       link_start;

  assign link_start = reading & (links_left != 5'd0) & ~next_valid & ~link_req_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      link_req_q <= 1'b0;
    end else if (link_req_q) begin
      link_req_q <= ~link_ack;
    end else begin
      link_req_q <= link_start;
    end
  end

  always @(posedge clk) begin
    if (link_start) begin
      link_page_q <= link_from;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      links_left <= 5'd0;
    end else if (start) begin
      links_left <= pick_pages - 5'd1;
    end else if (link_ack) begin
      links_left <= links_left - 5'd1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      link_from <= pick_first;
    end else if (link_ack) begin
      link_from <= link_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cur_valid  <= 1'b0;
      next_valid <= 1'b0;
    end else if (start) begin
      cur_valid  <= 1'b1;
      next_valid <= 1'b0;
    end else if (page_done) begin
      cur_valid  <= next_valid | link_ack;
      next_valid <= 1'b0;
    end else if (link_ack) begin
      cur_valid  <= 1'b1;
      next_valid <= cur_valid;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      cur_page <= pick_first;
    end else if (page_done) begin
      cur_page <= next_valid ? next_page : link_next;
    end else if (link_ack && !cur_valid) begin
      cur_page <= link_next;
    end
  end

  // next_page is read only while next_valid is set, so it takes every link and keeps the
  // page state off its enable.
  always @(posedge clk) begin
    if (link_ack) begin
      next_page <= link_next;
    end
  end

  // read requests
  // Requests wait in a two-entry queue, so a new one is loaded whenever an entry is free at
  // the start of the cycle and the bank ready only moves the read side.
  reg  [12:0] request_store [0:1];
  reg         request_write;
  reg         request_read;
  reg         out_req_valid_q;
  wire [12:0] request_head;
  wire        request_first;
  wire        request_last;
  wire        taken;
  wire [1:0]  request_count_next;

  assign taken              = out_req_valid_q & out_req_ready;
  assign request_count_next = request_count + {1'b0, load} - {1'b0, taken};

  always @(posedge clk) begin
    if (!rst_n) begin
      request_count   <= 2'd0;
      request_write   <= 1'b0;
      request_read    <= 1'b0;
      out_req_valid_q <= 1'b0;
    end else begin
      request_count   <= request_count_next;
      out_req_valid_q <= (request_count_next != 2'd0);
      if (load) begin
        request_write <= ~request_write;
      end
      if (taken) begin
        request_read <= ~request_read;
      end
    end
  end

  always @(posedge clk) begin
    if (load) begin
      request_store[request_write] <= {cur_page, word_index, header_next, final_word};
    end
  end

  assign request_head  = request_store[request_read];
  assign request_first = request_head[1];
  assign request_last  = request_head[0];

  // Word flags follow the read through the fixed four-cycle latency.
  reg [3:0] flight_first;
  reg [3:0] flight_last;

  always @(posedge clk) begin
    flight_first <= {flight_first[2:0], request_first};
    flight_last  <= {flight_last[2:0], request_last};
  end

  // prefetch buffer and ring output
  // The ring is driven from the head of the prefetch buffer, so the ready input only moves
  // its read pointer.
  wire         prefetch_pop;
  wire [129:0] prefetch_head;
  wire         prefetch_empty;
  wire         tx_valid;
  wire         tx_last;

  /* verilator lint_off PINCONNECTEMPTY */
  // Credits keep the prefetch buffer from being pushed while full.
  ring_port_fifo #(.WIDTH(130), .ADDR_BITS(3), .WRITE_FREE(1)) u_prefetch (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (out_rd_valid),
    .push_data ({flight_last[3], flight_first[3], out_rd_data}),
    .pop       (prefetch_pop),
    .head      (prefetch_head),
    .count     (),
    .empty     (prefetch_empty),
    .full      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign tx_valid     = ~prefetch_empty;
  assign tx_last      = prefetch_head[129];
  assign prefetch_pop = tx_valid & ring_tx_ready;

  // A credit goes out when a read is loaded and comes back the cycle after its word leaves
  // the buffer. The extra cycle keeps the ring ready input off the counter, and the loop is
  // then eight cycles long, which eight credits still cover at one word a cycle.
  reg prefetch_pop_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      prefetch_pop_q <= 1'b0;
      credits        <= 4'd8;
    end else begin
      prefetch_pop_q <= prefetch_pop;
      credits        <= credits - {3'b000, load} + {3'b000, prefetch_pop_q};
    end
  end

  // own release after the last read
  reg [8:0] release_first;
  reg [4:0] release_pages;

  always @(posedge clk) begin
    if (final_load) begin
      release_first <= frame_first;
      release_pages <= frame_pages;
    end
  end

  // done requests
  reg       done_req_q;
  reg [8:0] done_first_q;
  reg [4:0] done_pages_q;
  wire      done_own;

  assign done_own    = ~done_req_q & release_ready;
  assign dropped_pop = ~done_req_q & ~release_ready & ~dropped_empty;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_armed <= 1'b0;
      release_ready <= 1'b0;
    end else begin
      if (final_load) begin
        release_armed <= 1'b1;
      end else if (done_own) begin
        release_armed <= 1'b0;
      end
      if (taken & request_last) begin
        release_ready <= 1'b1;
      end else if (done_own) begin
        release_ready <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      done_req_q <= 1'b0;
    end else if (done_req_q) begin
      done_req_q <= ~done_ack;
    end else begin
      done_req_q <= release_ready | ~dropped_empty;
    end
  end

  always @(posedge clk) begin
    if (done_own) begin
      done_first_q <= release_first;
      done_pages_q <= release_pages;
    end else if (dropped_pop) begin
      {done_pages_q, done_first_q} <= dropped_head;
    end
  end

  // counters
  reg ev_tx_frame_q;
  reg ev_queue_drop_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ev_tx_frame_q   <= 1'b0;
      ev_queue_drop_q <= 1'b0;
    end else begin
      ev_tx_frame_q   <= tx_valid & tx_last & ring_tx_ready;
      ev_queue_drop_q <= drop;
    end
  end

  // outputs
  assign out_req_valid = out_req_valid_q;
  assign out_req_addr  = request_head[12:2];
  assign link_req      = link_req_q;
  assign link_page     = link_page_q;
  assign done_req      = done_req_q;
  assign done_first    = done_first_q;
  assign done_pages    = done_pages_q;
  assign release_hold  = release_hold_q;
  assign ring_tx_data  = prefetch_head[127:0];
  assign ring_tx_valid = tx_valid;
  assign ring_tx_first = tx_valid & prefetch_head[128];
  assign ring_tx_last  = tx_valid & tx_last;
  assign ev_tx_frame   = ev_tx_frame_q;
  assign ev_queue_drop = ev_queue_drop_q;

endmodule
