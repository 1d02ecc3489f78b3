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
  output [127:0] ring_tx_data,
  output         ring_tx_valid,
  output         ring_tx_first,
  output         ring_tx_last,
  input          ring_tx_ready,
  output         ev_tx_frame,
  output         ev_queue_drop
);

  // descriptor queues
  wire [2:0]  queue_hit;
  wire [2:0]  queue_push;
  wire [2:0]  queue_pop;
  wire [2:0]  queue_empty;
  wire [2:0]  queue_full;
  wire [59:0] queue_head;
  wire        take;
  wire        drop;
  wire [4:0]  drop_pages;

  assign queue_hit[0] = (bus_class == 2'd0);
  assign queue_hit[1] = bus_class[0];
  assign queue_hit[2] = (bus_class == 2'd2);

  assign take       = bus_valid & bus_ring;
  assign queue_push = {3{take}} & queue_hit & ~queue_full;
  assign drop       = take & |(queue_hit & queue_full);
  assign drop_pages = bus_len[10:6] + 5'd1 + {4'd0, bus_len[5:0] > 6'd48};

  /* verilator lint_off PINCONNECTEMPTY */
  genvar q;
  generate
    for (q = 0; q < 3; q = q + 1) begin : g_queue
      ring_port_fifo #(.WIDTH(20), .ADDR_BITS(3)) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (queue_push[q]),
        .push_data ({bus_len, bus_first}),
        .pop       (queue_pop[q]),
        .head      (queue_head[20*q+19:20*q]),
        .count     (),
        .empty     (queue_empty[q]),
        .full      (queue_full[q])
      );
    end
  endgenerate

  // releases of dropped descriptors
  wire        dropped_pop;
  wire [13:0] dropped_head;
  wire        dropped_empty;

  ring_port_fifo #(.WIDTH(14), .ADDR_BITS(3)) u_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (drop),
    .push_data ({drop_pages, bus_first}),
    .pop       (dropped_pop),
    .head      (dropped_head),
    .count     (),
    .empty     (dropped_empty),
    .full      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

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
  reg        out_req_valid_q;
  wire       request_slot;
  wire       load;
  wire       final_load;
  wire       page_done;

  assign request_slot = ~out_req_valid_q | out_req_ready;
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
    end else if (link_ack) begin
      if (cur_valid) begin
        next_page <= link_next;
      end else begin
        cur_page <= link_next;
      end
    end
  end

  // read requests
  reg [10:0] out_req_addr_q;
  reg        request_first;
  reg        request_last;
  wire       taken;

  assign taken = out_req_valid_q & out_req_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_req_valid_q <= 1'b0;
    end else if (load) begin
      out_req_valid_q <= 1'b1;
    end else if (out_req_ready) begin
      out_req_valid_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      out_req_addr_q <= {cur_page, word_index};
      request_first  <= header_next;
      request_last   <= final_word;
    end
  end

  // Word flags follow the read through the fixed four-cycle latency.
  reg [3:0] flight_first;
  reg [3:0] flight_last;

  always @(posedge clk) begin
    flight_first <= {flight_first[2:0], request_first};
    flight_last  <= {flight_last[2:0], request_last};
  end

  // prefetch buffer and ring output
  wire         advance;
  wire         prefetch_pop;
  wire [129:0] prefetch_head;
  wire         prefetch_empty;
  reg  [127:0] tx_data;
  reg          tx_valid;
  reg          tx_first;
  reg          tx_last;

  /* verilator lint_off PINCONNECTEMPTY */
  ring_port_fifo #(.WIDTH(130), .ADDR_BITS(3)) u_prefetch (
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

  assign advance      = ~tx_valid | ring_tx_ready;
  assign prefetch_pop = advance & ~prefetch_empty;

  always @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else if (advance) begin
      tx_valid <= ~prefetch_empty;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      {tx_last, tx_first, tx_data} <= prefetch_head;
    end
  end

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
  assign out_req_addr  = out_req_addr_q;
  assign link_req      = link_req_q;
  assign link_page     = link_page_q;
  assign done_req      = done_req_q;
  assign done_first    = done_first_q;
  assign done_pages    = done_pages_q;
  assign ring_tx_data  = tx_data;
  assign ring_tx_valid = tx_valid;
  assign ring_tx_first = tx_first;
  assign ring_tx_last  = tx_last;
  assign ev_tx_frame   = ev_tx_frame_q;
  assign ev_queue_drop = ev_queue_drop_q;

endmodule
