// Frame reader. A started frame is read from the buffer word by word along its page chain,
// and the link of each page is asked for as soon as the reader enters that page. Reads are
// paced by a token bucket and by two word slots (hold, split), so returning data always has
// a place; the split slot cuts each word into lane entries for the transmit FIFO.
module egress_port_reader (
  input          clk,
  input          rst_n,
  input          start,
  input  [8:0]   start_first,
  input  [10:0]  start_len,
  output         can_start,
  output         wire_valid,
  output [11:0]  wire_cycles,
  output         buf_req_valid,
  output [10:0]  buf_req_addr,
  input          buf_req_ready,
  input          buf_rd_valid,
  input  [127:0] buf_rd_data,
  output         link_req,
  output [8:0]   link_page,
  input          link_ack,
  input  [8:0]   link_next,
  output         fifo_wr_en,
  output [36:0]  fifo_wr_data,
  input          fifo_full,
  input          fifo_peer_reset,
  output         release_valid,
  output [8:0]   release_first,
  output [4:0]   release_pages,
  input          release_taken,
  output         ev_tx_frame
);

  // A lane requester may read once per 12 cycles on average, in bursts of three, so one
  // token comes back every 12 cycles (timer 0..11) and at most three are kept.
  localparam TOKEN_PERIOD = 4'd11;

  wire abandon;

  assign abandon = fifo_peer_reset;

  // frame setup
  reg         prep;
  reg  [8:0]  frame_first;
  reg  [10:0] frame_len;

  wire [6:0]  frame_words;
  wire [4:0]  frame_pages;
  wire [3:0]  last_byte;
  wire [10:0] frame_wire;

  assign frame_words = frame_len[10:4] + {6'd0, frame_len[3:0] != 4'd0};
  assign frame_pages = frame_len[10:6] + 5'd1 + {4'd0, frame_len[5:0] > 6'd48};
  assign last_byte   = frame_len[3:0] - 4'd1;
  assign frame_wire  = {frame_len[10:2], 1'b0} + {2'b00, frame_len[10:2]} + 11'd21;

  always @(posedge clk) begin
    if (!rst_n) begin
      prep <= 1'b0;
    end else begin
      prep <= start;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      frame_first <= start_first;
      frame_len   <= start_len;
    end
  end

  reg         wire_valid_q;
  reg  [11:0] wire_cycles_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      wire_valid_q <= 1'b0;
    end else begin
      wire_valid_q <= prep;
    end
  end

  always @(posedge clk) begin
    if (prep) begin
      wire_cycles_q <= {1'b0, frame_wire};
    end
  end

  assign wire_valid  = wire_valid_q;
  assign wire_cycles = wire_cycles_q;

  // frames in flight
  reg  [13:0] inflight_store [0:1];
  reg         inflight_write;
  reg         inflight_read;
  reg  [1:0]  inflight_count;
  reg  [1:0]  done_count;
  wire        inflight_push;
  wire [1:0]  inflight_after;
  wire        eof_accept;

  assign inflight_push  = prep;
  assign inflight_after = inflight_count + {1'b0, inflight_push} - {1'b0, release_taken};

  always @(posedge clk) begin
    if (inflight_push) begin
      inflight_store[inflight_write] <= {frame_first, frame_pages};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      inflight_write <= 1'b0;
      inflight_read  <= 1'b0;
      inflight_count <= 2'd0;
    end else begin
      if (inflight_push) begin
        inflight_write <= ~inflight_write;
      end
      if (release_taken) begin
        inflight_read <= ~inflight_read;
      end
      inflight_count <= inflight_after;
    end
  end

  // Abandoned frames are counted as done so that their pages go back at once.
  always @(posedge clk) begin
    if (!rst_n) begin
      done_count <= 2'd0;
    end else if (abandon) begin
      done_count <= inflight_after;
    end else begin
      done_count <= done_count + {1'b0, eof_accept} - {1'b0, release_taken};
    end
  end

  assign release_first = inflight_store[inflight_read][13:5];
  assign release_pages = inflight_store[inflight_read][4:0];

  // read pacing
  reg  [1:0]  tokens;
  reg  [3:0]  token_timer;
  wire        token_tick;
  wire [1:0]  tokens_left;
  wire        issue;

  assign token_tick  = (token_timer == TOKEN_PERIOD);
  assign tokens_left = tokens - {1'b0, issue};

  always @(posedge clk) begin
    if (!rst_n) begin
      tokens      <= 2'd3;
      token_timer <= 4'd0;
    end else begin
      token_timer <= token_tick ? 4'd0 : token_timer + 4'd1;
      if (token_tick && tokens_left != 2'd3) begin
        tokens <= tokens_left + 2'd1;
      end else begin
        tokens <= tokens_left;
      end
    end
  end

  // page walk
  reg         active;
  reg         crossing;
  reg         first_read;
  reg  [8:0]  current_page;
  reg  [1:0]  current_word;
  reg  [6:0]  words_left;
  reg  [1:0]  last_index;
  reg  [1:0]  last_nbytes;
  reg  [8:0]  next_page;
  reg         next_ok;
  reg         link_need;
  reg  [8:0]  link_need_page;
  reg         link_req_q;
  reg  [8:0]  link_page_q;
  reg         link_discard;

  reg         req_valid;
  reg  [10:0] req_addr;
  reg  [5:0]  req_tag;
  reg         req_discard;

  reg  [1:0]  tag_count;
  reg         hold_valid;
  reg         split_valid;
  reg         word_slot_free;
  wire [1:0]  tag_count_next;
  wire [1:0]  word_slots_next;
  wire        cross_go;
  wire        link_start;
  wire        link_done;
  wire        req_taken;

  // A read issued in the first cycle of an abandon is marked discarded at once, which keeps
  // the late peer reset off the page walk.
  assign issue           = active & ~crossing & ~req_valid & word_slot_free & (tokens != 2'd0);
  assign cross_go        = crossing & next_ok & ~abandon;
  assign link_start      = link_need & ~link_req_q;
  assign link_done       = link_req_q & link_ack;
  assign req_taken       = req_valid & buf_req_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      crossing   <= 1'b0;
      first_read <= 1'b0;
    end else if (abandon) begin
      active   <= 1'b0;
      crossing <= 1'b0;
    end else if (prep) begin
      active     <= 1'b1;
      crossing   <= 1'b0;
      first_read <= 1'b1;
    end else begin
      if (issue) begin
        first_read <= 1'b0;
        if (words_left == 7'd1) begin
          active <= 1'b0;
        end else if (current_word == 2'd3) begin
          crossing <= 1'b1;
        end
      end
      if (cross_go) begin
        crossing <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (prep) begin
      current_page <= frame_first;
      current_word <= 2'd1;
      words_left   <= frame_words;
      last_index   <= last_byte[3:2];
      last_nbytes  <= last_byte[1:0];
    end else begin
      if (issue) begin
        words_left   <= words_left - 7'd1;
        current_word <= current_word + 2'd1;
      end
      if (cross_go) begin
        current_page <= next_page;
      end
    end
  end

  // page links
  always @(posedge clk) begin
    if (!rst_n) begin
      link_need    <= 1'b0;
      link_req_q   <= 1'b0;
      link_discard <= 1'b0;
      next_ok      <= 1'b0;
    end else begin
      if (abandon) begin
        link_need <= 1'b0;
      end else if (prep) begin
        link_need <= (frame_len > 11'd48);
      end else if (cross_go) begin
        link_need <= (words_left > 7'd4);
      end else if (link_start) begin
        link_need <= 1'b0;
      end

      if (link_start) begin
        link_req_q <= 1'b1;
      end else if (link_done) begin
        link_req_q <= 1'b0;
      end

      if (link_done) begin
        link_discard <= 1'b0;
      end else if (abandon && link_req_q) begin
        link_discard <= 1'b1;
      end

      if (abandon) begin
        next_ok <= 1'b0;
      end else if (link_done && !link_discard) begin
        next_ok <= 1'b1;
      end else if (cross_go) begin
        next_ok <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (prep) begin
      link_need_page <= frame_first;
    end else if (cross_go) begin
      link_need_page <= next_page;
    end
    if (link_start) begin
      link_page_q <= link_need_page;
    end
    if (link_done) begin
      next_page <= link_next;
    end
  end

  assign link_req  = link_req_q;
  assign link_page = link_page_q;

  // buffer request
  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid   <= 1'b0;
      req_discard <= 1'b0;
    end else begin
      if (issue) begin
        req_valid   <= 1'b1;
        req_discard <= abandon;
      end else begin
        if (req_taken) begin
          req_valid <= 1'b0;
        end
        if (abandon) begin
          req_discard <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      req_addr <= {current_page, current_word};
      req_tag  <= {first_read,
                   words_left == 7'd1,
                   (words_left == 7'd1) ? last_index : 2'd3,
                   last_nbytes};
    end
  end

  assign buf_req_valid = req_valid;
  assign buf_req_addr  = req_addr;

  // read tags, in request order
  reg  [5:0]  tag_data [0:1];
  reg  [1:0]  tag_discard;
  reg         tag_write;
  reg         tag_read;
  wire        capture;

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_count   <= 2'd0;
      tag_write   <= 1'b0;
      tag_read    <= 1'b0;
      tag_discard <= 2'b00;
    end else begin
      tag_count <= tag_count_next;
      if (req_taken) begin
        tag_write <= ~tag_write;
      end
      if (buf_rd_valid) begin
        tag_read <= ~tag_read;
      end
      if (abandon) begin
        tag_discard <= 2'b11;
      end else if (req_taken) begin
        tag_discard[tag_write] <= req_discard;
      end
    end
  end

  always @(posedge clk) begin
    if (req_taken) begin
      tag_data[tag_write] <= req_tag;
    end
  end

  assign capture        = buf_rd_valid & ~tag_discard[tag_read] & ~abandon;
  assign tag_count_next = tag_count + {1'b0, req_taken} - {1'b0, buf_rd_valid};

  // word slots
  reg  [127:0] hold_word;
  reg  [5:0]   hold_tag;
  reg  [127:0] split_word;
  reg          split_sof;
  reg          split_eof;
  reg  [1:0]   split_last;
  reg  [1:0]   split_nbytes;
  reg  [1:0]   split_index;
  reg          entry_valid;
  wire         first_wait;
  wire         split_step;
  wire         split_done;
  wire         move;
  wire         hold_load;
  wire         hold_valid_next;
  wire         split_valid_next;
  wire         split_sof_next;
  wire         split_eof_next;
  wire [1:0]   split_index_next;
  reg  [31:0]  entry_data;
  wire         entry_sof;
  wire         entry_eof;

  // Hold back a frame's first entry until its second word has arrived, so the lane that
  // starts on it from idle has eight entries in hand against a slow buffer bank.
  // The FIFO write enable comes straight from a register, computed from the next state of
  // the slots, because inside the FIFO it fans out to every storage entry. A word moves to
  // the split slot only once that slot is empty, which keeps fifo_full off the 128-bit slot
  // enables. The bubble this leaves after each word is far below the lane rate.
  assign split_step       = entry_valid & ~fifo_full;
  assign split_done       = split_step & (split_index == split_last);
  assign move             = hold_valid & ~split_valid;
  assign hold_load        = ~hold_valid | ~split_valid;
  assign hold_valid_next  = ~abandon & (capture | (hold_valid & ~move));
  assign split_valid_next = ~abandon & (move | (split_valid & ~split_done));
  assign split_sof_next   = move ? hold_tag[5] : split_sof;
  assign split_eof_next   = move ? hold_tag[4] : split_eof;
  assign split_index_next = move ? 2'd0 : split_index + {1'b0, split_step};
  assign first_wait       = split_sof_next & ~split_eof_next & (split_index_next == 2'd0) &
                            ~hold_valid_next;

  // Words read or being read, counted ahead so that issue starts from a register.
  assign word_slots_next = tag_count_next + {1'b0, hold_valid_next} + {1'b0, split_valid_next};

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_valid     <= 1'b0;
      split_valid    <= 1'b0;
      entry_valid    <= 1'b0;
      word_slot_free <= 1'b1;
    end else begin
      hold_valid     <= hold_valid_next;
      split_valid    <= split_valid_next;
      entry_valid    <= split_valid_next & ~first_wait;
      word_slot_free <= (word_slots_next < 2'd2);
    end
  end

  // The hold slot takes the read data whenever it is free or being emptied, so buf_rd_valid
  // stays off its enables. Both slots full means no read is in flight, so no word is lost.
  always @(posedge clk) begin
    if (hold_load) begin
      hold_word <= buf_rd_data;
      hold_tag  <= tag_data[tag_read];
    end
    if (move) begin
      split_word   <= hold_word;
      split_last   <= hold_tag[3:2];
      split_nbytes <= hold_tag[1:0];
    end
    split_sof   <= split_sof_next;
    split_eof   <= split_eof_next;
    split_index <= split_index_next;
  end

  // lane entries
  always @(*) begin
    case (split_index)
      2'd0:    entry_data = split_word[31:0];
      2'd1:    entry_data = split_word[63:32];
      2'd2:    entry_data = split_word[95:64];
      default: entry_data = split_word[127:96];
    endcase
  end

  assign entry_sof = split_sof & (split_index == 2'd0);
  assign entry_eof = split_eof & (split_index == split_last);

  assign fifo_wr_en   = entry_valid;
  assign fifo_wr_data = {1'b0, entry_eof, entry_sof, entry_eof ? split_nbytes : 2'd3, entry_data};

  // frame end
  reg ev_tx_frame_q;

  assign eof_accept = split_step & entry_eof;

  always @(posedge clk) begin
    if (!rst_n) begin
      ev_tx_frame_q <= 1'b0;
    end else begin
      ev_tx_frame_q <= eof_accept;
    end
  end

  assign ev_tx_frame = ev_tx_frame_q;
  assign can_start   = ~active & ~prep & (inflight_count != 2'd2) & ~abandon;

  // An abandoned read still waiting for the bank keeps its frame's pages until it is taken.
  assign release_valid = (done_count != 2'd0) & ~(req_valid & req_discard);

endmodule
