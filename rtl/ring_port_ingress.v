// Words from the neighbouring slice are captured at the pins and queue in a four-entry skid
// buffer behind a registered ready. A header word opens a frame, and we take our own four
// ports out of its mask, ask admission for its pages and write the updated header and the
// data words into a chain of pages. A good last word closes the frame with commit and puts
// it on the commit bus, while a frame cut by a new header or with the wrong word count is
// closed as a discard and counted.
module ring_port_ingress (
  input          clk,
  input          rst_n,
  input  [1:0]   slice_id,
  input          enable,
  input  [127:0] ring_rx_data,
  input          ring_rx_valid,
  input          ring_rx_first,
  input          ring_rx_last,
  output         ring_rx_ready,
  output         adm_req,
  output [1:0]   adm_class,
  output         adm_ring,
  output [4:0]   adm_pages,
  input          adm_ack,
  input          adm_ok,
  output         alloc_req,
  output         alloc_prev_valid,
  output [8:0]   alloc_prev,
  input          alloc_ack,
  input  [8:0]   alloc_page,
  output         close_req,
  output         close_commit,
  output [8:0]   close_first,
  output [8:0]   close_second,
  output         close_second_valid,
  output [2:0]   close_refs,
  output [4:0]   close_used,
  output [4:0]   close_unused,
  input          close_ack,
  output         in_req_valid,
  output [10:0]  in_req_addr,
  output [127:0] in_req_wdata,
  input          in_req_ready,
  output         cm_valid,
  output [4:0]   cm_ports,
  output [1:0]   cm_class,
  output [9:0]   cm_vl,
  output [8:0]   cm_first,
  output [10:0]  cm_len,
  input          cm_ready,
  output         sy_valid,
  output [2:0]   sy_master,
  output [31:0]  sy_rx_time,
  output [31:0]  sy_tc,
  output         ev_rx_frame,
  output         ev_rx_drop,
  output         ev_rx_admission_drop
);

  localparam SEEK   = 3'd0;
  localparam CHECK  = 3'd1;
  localparam ADMIT  = 3'd2;
  localparam FRAME  = 3'd3;
  localparam ABORT  = 3'd4;
  localparam FINISH = 3'd5;

  localparam CLASS_SYNC = 2'd3;

  reg  [2:0]   state;

  // pin registers
  reg  [127:0] pin_data;
  reg          pin_first;
  reg          pin_last;
  reg          pin_valid;
  reg          ready_q;

  always @(posedge clk) begin
    pin_data  <= ring_rx_data;
    pin_first <= ring_rx_first;
    pin_last  <= ring_rx_last;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ring_rx_valid & ready_q;
    end
  end

  // skid buffer
  wire         pop;
  wire [127:0] head;
  wire [2:0]   skid_count;
  wire         skid_empty;
  wire [127:0] head_data;
  wire         head_first;
  wire         head_last;
  wire         head_valid;

  /* verilator lint_off PINCONNECTEMPTY */
  ring_port_fifo #(.WIDTH(128), .ADDR_BITS(2)) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (pin_valid),
    .push_data (pin_data),
    .pop       (pop),
    .head      (head),
    .count     (skid_count),
    .empty     (skid_empty),
    .full      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign head_data  = head;
  assign head_valid = ~skid_empty;

  // The frame flags of the skid entries are kept again beside their own read pointer,
  // because the pointer of the data words drives 130 multiplexers and the flags lead
  // into every load decision.
  reg  [1:0] flag_store [0:3];
  reg  [1:0] flag_write;
  reg  [1:0] flag_read;

  always @(posedge clk) begin
    if (pin_valid) begin
      flag_store[flag_write] <= {pin_last, pin_first};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      flag_write <= 2'd0;
      flag_read  <= 2'd0;
    end else begin
      flag_write <= flag_write + {1'b0, pin_valid};
      flag_read  <= flag_read + {1'b0, pop};
    end
  end

  assign head_first = flag_store[flag_read][0];
  assign head_last  = flag_store[flag_read][1];

  // Ready for the next cycle counts the word in the pin register and the one the neighbour
  // may send while the old ready is still high, so four entries never overflow.
  wire [2:0] occupancy;

  assign occupancy = skid_count + {2'b00, pin_valid} + {2'b00, ready_q};

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (pop) begin
      ready_q <= (occupancy <= 3'd4);
    end else begin
      ready_q <= (occupancy <= 3'd3);
    end
  end

  assign ring_rx_ready = ready_q;

  // own ports in the mask
  wire [15:0] keep_mask;
  reg  [3:0]  own_bits;

  assign keep_mask = ~(16'h000f << {slice_id, 2'b00});

  always @(*) begin
    case (slice_id)
      2'd0:    own_bits = head_data[3:0];
      2'd1:    own_bits = head_data[7:4];
      2'd2:    own_bits = head_data[11:8];
      default: own_bits = head_data[15:12];
    endcase
  end

  // header capture
  reg  [3:0]  own_ports;
  reg         ring_dest;
  reg  [10:0] length_q;
  reg         length_ok;
  reg  [1:0]  class_q;
  reg  [9:0]  vl_q;
  reg  [31:0] rx_time_q;
  reg  [31:0] tc_q;
  reg  [2:0]  master_q;
  reg         master_ok_q;
  reg         lone_header;
  reg         enabled_q;

  always @(posedge clk) begin
    if (state == SEEK) begin
      own_ports   <= own_bits;
      ring_dest   <= |(head_data[15:0] & keep_mask);
      length_q    <= head_data[30:20];
      length_ok   <= (head_data[30:20] >= 11'd60) & (head_data[30:20] <= 11'd1514);
      class_q     <= head_data[32:31];
      vl_q        <= head_data[42:33];
      rx_time_q   <= head_data[74:43];
      tc_q        <= head_data[106:75];
      master_q    <= head_data[109:107];
      master_ok_q <= head_data[110];
      lone_header <= head_last;
      enabled_q   <= enable;
    end
  end

  // frame sizes
  wire [4:0]  page_count;
  wire [6:0]  word_count;
  reg  [4:0]  pages_q;
  reg  [6:0]  words_left;
  reg         final_word;
  reg  [2:0]  refs_q;

  assign page_count = length_q[10:6] + 5'd1 + {4'd0, length_q[5:0] > 6'd48};
  assign word_count = length_q[10:4] + {6'd0, length_q[3:0] != 4'd0};

  // checks at the header
  reg  [4:0] sync_gap;
  wire       frame_bad;
  wire       frame_idle;
  wire       check_drop;
  wire       sync_wait;

  assign frame_bad  = lone_header | ~length_ok;
  assign frame_idle = ~(ring_dest | (|own_ports)) | ~enabled_q;
  assign check_drop = (state == CHECK) & (frame_bad | frame_idle);
  assign sync_wait  = (class_q == CLASS_SYNC) & master_ok_q & (sync_gap != 5'd0);

  // admission
  reg  adm_req_q;
  reg  close_req_q;
  wire admit_start;
  wire admit_refused;

  assign admit_start   = (state == CHECK) & ~check_drop & ~close_req_q & ~sync_wait;
  assign admit_refused = (state == ADMIT) & adm_ack & ~adm_ok;

  always @(posedge clk) begin
    if (!rst_n) begin
      adm_req_q <= 1'b0;
    end else if (adm_req_q) begin
      adm_req_q <= ~adm_ack;
    end else begin
      adm_req_q <= admit_start;
    end
  end

  // page chain
  reg  [4:0] pages_used;
  reg  [8:0] first_page;
  reg  [8:0] second_page;
  reg  [8:0] last_page;
  reg  [8:0] cur_page;
  reg        cur_valid;
  reg  [8:0] next_page;
  reg        next_valid;
  reg  [1:0] word_index;
  reg        header_pending;
  reg        alloc_req_q;
  reg        alloc_prev_valid_q;
  reg  [8:0] alloc_prev_q;
  wire       alloc_start;
  wire       frame_open;

  assign frame_open  = (state == ADMIT) & adm_ack & adm_ok;
  assign alloc_start = (state == FRAME) & ~next_valid & (pages_used != pages_q) & ~alloc_req_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_req_q <= 1'b0;
    end else if (alloc_req_q) begin
      alloc_req_q <= ~alloc_ack;
    end else begin
      alloc_req_q <= alloc_start;
    end
  end

  always @(posedge clk) begin
    if (alloc_start) begin
      alloc_prev_q       <= last_page;
      alloc_prev_valid_q <= (pages_used != 5'd0);
    end
  end

  // An allocation never completes in the cycle a frame opens, so the page registers load
  // on alloc_ack alone and the admission ack stays off their enables.
  always @(posedge clk) begin
    if (frame_open) begin
      pages_used <= 5'd0;
    end else if (alloc_ack) begin
      pages_used <= pages_used + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (alloc_ack) begin
      last_page <= alloc_page;
      if (pages_used == 5'd0) begin
        first_page <= alloc_page;
      end
      if (pages_used == 5'd1) begin
        second_page <= alloc_page;
      end
    end
  end

  // writer
  reg          write_valid;
  reg  [1:0]   write_count;
  reg          write_put;
  reg          write_get;
  reg  [138:0] write_store [0:1];
  wire [138:0] write_head;
  wire [1:0]   write_count_next;
  wire         write_taken;
  wire         write_slot;
  wire         load_ok;
  wire         load;
  wire         stray;
  wire         page_done;
  wire         good_end;

  assign load_ok   = (state == FRAME) & head_valid & cur_valid &
                     (header_pending | (~head_first & (head_last == final_word)));
  assign write_slot = ~write_count[1];
  assign load      = load_ok & write_slot;
  assign stray     = (state == FRAME) & head_valid & ~header_pending &
                     (head_first | (head_last != final_word));
  assign page_done = load & (word_index == 2'd3);
  assign good_end  = load & ~header_pending & head_last;

  // Writes wait in a two-entry queue. A word is loaded while an entry is free at the start
  // of the cycle, so the bank ready only moves the read side and stays off the page state.
  assign write_taken      = write_valid & in_req_ready;
  assign write_count_next = write_count + {1'b0, load} - {1'b0, write_taken};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 2'd0;
      write_put   <= 1'b0;
      write_get   <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      write_count <= write_count_next;
      write_valid <= (write_count_next != 2'd0);
      if (load) begin
        write_put <= ~write_put;
      end
      if (write_taken) begin
        write_get <= ~write_get;
      end
    end
  end

  // The free entry takes the head whenever there is one, loaded or not. This keeps the
  // head checks off the enable of its 139 flops.
  always @(posedge clk) begin
    if (write_slot) begin
      if (header_pending) begin
        write_store[write_put] <= {cur_page, word_index, head_data[127:16], head_data[15:0] & keep_mask};
      end else begin
        write_store[write_put] <= {cur_page, word_index, head_data};
      end
    end
  end

  assign write_head = write_store[write_get];

  always @(posedge clk) begin
    if (frame_open) begin
      header_pending <= 1'b1;
      word_index     <= 2'd0;
    end else if (load) begin
      header_pending <= 1'b0;
      word_index     <= word_index + 2'd1;
    end
  end

  // current and prefetched page
  always @(posedge clk) begin
    if (!rst_n) begin
      cur_valid  <= 1'b0;
      next_valid <= 1'b0;
    end else if (frame_open) begin
      cur_valid  <= 1'b0;
      next_valid <= 1'b0;
    end else if (page_done) begin
      cur_valid  <= next_valid | alloc_ack;
      next_valid <= 1'b0;
    end else if (alloc_ack) begin
      cur_valid  <= 1'b1;
      next_valid <= cur_valid;
    end
  end

  always @(posedge clk) begin
    if (page_done) begin
      cur_page <= next_valid ? next_page : alloc_page;
    end else if (alloc_ack) begin
      if (cur_valid) begin
        next_page <= alloc_page;
      end else begin
        cur_page <= alloc_page;
      end
    end
  end

  // word count
  always @(posedge clk) begin
    if (state == CHECK) begin
      pages_q    <= page_count;
      words_left <= word_count;
      final_word <= 1'b0;
      refs_q     <= {2'b00, ring_dest} + {2'b00, own_ports[0]} + {2'b00, own_ports[1]} +
                    {2'b00, own_ports[2]} + {2'b00, own_ports[3]};
    end else if (load & ~header_pending) begin
      words_left <= words_left - 7'd1;
      final_word <= (words_left == 7'd2);
    end
  end

  // skid buffer pop
  assign pop = ((state == SEEK) & head_valid & ~head_first) |
               check_drop |
               admit_refused |
               load |
               (stray & ~head_first);

  // close and commit
  reg        close_commit_q;
  reg  [8:0] close_first_q;
  reg  [8:0] close_second_q;
  reg        close_second_valid_q;
  reg  [2:0] close_refs_q;
  reg  [4:0] close_used_q;
  reg  [4:0] close_unused_q;
  reg        cm_armed;
  reg        cm_valid_q;
  reg  [4:0] cm_ports_q;
  reg  [1:0] cm_class_q;
  reg  [9:0] cm_vl_q;
  reg [10:0] cm_len_q;
  wire       finish_idle;
  wire       handoff;

  assign finish_idle = ~close_req_q & ~cm_armed & ~cm_valid_q;
  assign handoff     = ((state == ABORT) | (state == FINISH)) & ~alloc_req_q & ~write_valid & finish_idle;

  always @(posedge clk) begin
    if (!rst_n) begin
      close_req_q <= 1'b0;
      cm_armed    <= 1'b0;
    end else if (handoff) begin
      close_req_q <= 1'b1;
      cm_armed    <= (state == FINISH);
    end else if (close_ack) begin
      close_req_q <= 1'b0;
      cm_armed    <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cm_valid_q <= 1'b0;
    end else if (close_ack & cm_armed) begin
      cm_valid_q <= 1'b1;
    end else if (cm_ready) begin
      cm_valid_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (handoff) begin
      close_commit_q       <= (state == FINISH);
      close_first_q        <= first_page;
      close_second_q       <= second_page;
      close_second_valid_q <= (pages_used > 5'd1);
      close_refs_q         <= refs_q;
      close_used_q         <= pages_used;
      close_unused_q       <= pages_q - pages_used;
      cm_ports_q           <= {ring_dest, own_ports};
      cm_class_q           <= class_q;
      cm_vl_q              <= vl_q;
      cm_len_q             <= length_q;
    end
  end

  // frame sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= SEEK;
    end else begin
      case (state)
        SEEK: begin
          if (head_valid & head_first) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (check_drop) begin
            state <= SEEK;
          end else if (admit_start) begin
            state <= ADMIT;
          end
        end
        ADMIT: begin
          if (frame_open) begin
            state <= FRAME;
          end else if (admit_refused) begin
            state <= SEEK;
          end
        end
        FRAME: begin
          if (stray) begin
            state <= ABORT;
          end else if (good_end) begin
            state <= FINISH;
          end
        end
        default: begin
          if (handoff) begin
            state <= SEEK;
          end
        end
      endcase
    end
  end

  // Space sync pulses 20 cycles apart, as the compression master expects. A second sync
  // frame waits at its header instead, because its fields are not held twice.
  reg sy_valid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      sy_valid_q <= 1'b0;
      sync_gap   <= 5'd0;
    end else begin
      sy_valid_q <= good_end & (class_q == CLASS_SYNC) & master_ok_q;
      if (sy_valid_q) begin
        sync_gap <= 5'd19;
      end else if (sync_gap != 5'd0) begin
        sync_gap <= sync_gap - 5'd1;
      end
    end
  end

  // counters
  reg ev_rx_frame_q;
  reg ev_rx_drop_q;
  reg ev_rx_admission_drop_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ev_rx_frame_q          <= 1'b0;
      ev_rx_drop_q           <= 1'b0;
      ev_rx_admission_drop_q <= 1'b0;
    end else begin
      ev_rx_frame_q          <= good_end;
      ev_rx_drop_q           <= (check_drop & frame_bad) | stray;
      ev_rx_admission_drop_q <= admit_refused;
    end
  end

  // outputs
  assign adm_req              = adm_req_q;
  assign adm_class            = class_q;
  assign adm_ring             = ring_dest;
  assign adm_pages            = pages_q;
  assign alloc_req            = alloc_req_q;
  assign alloc_prev_valid     = alloc_prev_valid_q;
  assign alloc_prev           = alloc_prev_q;
  assign close_req            = close_req_q;
  assign close_commit         = close_commit_q;
  assign close_first          = close_first_q;
  assign close_second         = close_second_q;
  assign close_second_valid   = close_second_valid_q;
  assign close_refs           = close_refs_q;
  assign close_used           = close_used_q;
  assign close_unused         = close_unused_q;
  assign in_req_valid         = write_valid;
  assign in_req_addr          = write_head[138:128];
  assign in_req_wdata         = write_head[127:0];
  assign cm_valid             = cm_valid_q;
  assign cm_ports             = cm_ports_q;
  assign cm_class             = cm_class_q;
  assign cm_vl                = cm_vl_q;
  assign cm_first             = close_first_q;
  assign cm_len               = cm_len_q;
  assign sy_valid             = sy_valid_q;
  assign sy_master            = master_q;
  assign sy_rx_time           = rx_time_q;
  assign sy_tc                = tc_q;
  assign ev_rx_frame          = ev_rx_frame_q;
  assign ev_rx_drop           = ev_rx_drop_q;
  assign ev_rx_admission_drop = ev_rx_admission_drop_q;

endmodule
