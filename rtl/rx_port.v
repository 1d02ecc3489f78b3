// Receive side of one lane in the core clock. The intake reads the lane FIFO, packs entries
// into 128-bit buffer words, parses the header, looks up the VL descriptor and asks for
// admission. It keeps one page in hand, which a frame takes as its first page and then
// replaces with the next page it asks for, and each finished word moves into a write
// register, so the intake reads on while the write waits for its bank. A frame is handed to
// the finishing stage once its last word is in that register, and the stage polices an RC
// frame, writes the header word, closes the frame and puts it on the commit bus while the
// intake starts the next.
module rx_port #(
  parameter LANE = 0
) (
  input          clk,
  input          rst_n,
  input  [1:0]   slice_id,
  input          enable,
  input  [31:0]  ct_marker,
  input  [15:0]  be_mask,
  input  [31:0]  sync_time,
  input          fifo_empty,
  input  [36:0]  fifo_rd_data,
  input          fifo_peer_reset,
  output         fifo_rd_en,
  output [3:0]   lk_req,
  output [9:0]   lk_vl,
  input  [3:0]   lk_ack,
  input  [255:0] lk_desc,
  output [3:0]   pol_req,
  output [9:0]   pol_vl,
  output [10:0]  pol_len,
  output [1:0]   pol_class,
  input  [3:0]   pol_ack,
  input  [3:0]   pol_pass,
  output         adm_req,
  output [1:0]   adm_class,
  output         adm_ring,
  output [4:0]   adm_pages,
  input          adm_ack,
  input          adm_ok,
  output         alloc_req,
  output         alloc_be,
  output         alloc_ring,
  output         alloc_prev_valid,
  output [8:0]   alloc_prev,
  input          alloc_ack,
  input          alloc_ok,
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
  output         buf_req_valid,
  output [10:0]  buf_req_addr,
  output [127:0] buf_req_wdata,
  input          buf_req_ready,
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
  output         ev_rx_error,
  output         ev_police_drop,
  output         ev_admission_drop,
  output         ev_unknown_vl
);

  localparam [1:0] CLASS_RC   = 2'd1;
  localparam [1:0] CLASS_BE   = 2'd2;
  localparam [1:0] CLASS_SYNC = 2'd3;

  localparam [1:0] LANE_PORT = LANE[1:0];
  localparam [3:0] LANE_BIT  = 4'b0001 << LANE_PORT;

  localparam [10:0] BE_MAX_LENGTH = 11'd1514;
  localparam [10:0] MIN_LENGTH    = 11'd60;

  // entry index past the 24th page
  localparam [8:0] OVERRUN_INDEX = 9'd380;
  localparam [4:0] FRAME_PAGES   = 5'd24;

  // intake states
  localparam [3:0] S_IDLE    = 4'd0;
  localparam [3:0] S_HEAD    = 4'd1;
  localparam [3:0] S_LOOKUP  = 4'd2;
  localparam [3:0] S_DECIDE  = 4'd3;
  localparam [3:0] S_ADMIT   = 4'd4;
  localparam [3:0] S_FIRST   = 4'd5;
  localparam [3:0] S_STREAM  = 4'd6;
  localparam [3:0] S_OVERRUN = 4'd7;
  localparam [3:0] S_DRAIN   = 4'd8;
  localparam [3:0] S_END     = 4'd9;

  // finishing states
  localparam [2:0] F_IDLE   = 3'd0;
  localparam [2:0] F_POLICE = 3'd1;
  localparam [2:0] F_COMMIT = 3'd2;
  localparam [2:0] F_CLOSE  = 3'd3;
  localparam [2:0] F_BUS    = 3'd4;

  integer engine;
  integer bit_index;

  // intake state
  reg  [3:0]   state;
  reg  [3:0]   state_next;
  reg  [8:0]   entry_index;
  reg          frame_done;
  reg          frame_error;
  reg          aborted;
  reg          overrun;
  reg          reserved;
  reg          at_limit;
  reg          head_match;
  reg          start_q;
  reg          is_ct_held;
  reg  [9:0]   vl;
  reg  [1:0]   frame_class;
  reg          desc_valid;
  reg  [10:0]  max_length;
  reg  [15:0]  dest_mask;
  reg  [4:0]   ports;
  reg  [31:0]  rx_time;
  reg  [7:0]   membership;
  reg  [31:0]  tc_ns;
  reg  [10:0]  length;
  reg          length_bad;
  reg  [3:0]   lk_req_q;
  reg          adm_req_q;
  reg          alloc_req_q;
  reg          alloc_be_q;
  reg          alloc_ring_q;
  reg          alloc_prev_valid_q;
  reg  [8:0]   alloc_prev_q;
  reg          alloc_finish;
  reg  [4:0]   allocations;
  reg          page_refused;
  reg          page_dropped;
  reg          hand_valid;
  reg  [8:0]   hand_page;
  reg  [8:0]   page;
  reg          page_valid;
  reg  [8:0]   first_page;
  reg  [8:0]   second_page;
  reg  [4:0]   used;
  reg  [1:0]   word;
  reg  [127:0] assembly;
  reg          assembly_full;

  // buffer write port
  reg          write_pending;
  reg          write_header;
  reg          write_full;
  reg          write_finish;
  reg  [127:0] write_word;
  reg  [10:0]  write_address;

  // finishing stage
  reg  [2:0]   fin_state;
  reg          fin_header_sent;
  reg          fin_header_done;
  reg          fin_close_done;
  reg  [8:0]   fin_first;
  reg  [8:0]   fin_second;
  reg          fin_second_valid;
  reg  [4:0]   fin_used;
  reg  [4:0]   fin_allocations;
  reg  [4:0]   fin_ports;
  reg  [2:0]   fin_refs;
  reg  [1:0]   fin_class;
  reg  [9:0]   fin_vl;
  reg  [15:0]  fin_dest;
  reg  [10:0]  fin_length;
  reg  [31:0]  fin_rx_time;
  reg  [31:0]  fin_tc;
  reg  [2:0]   fin_master;
  reg          fin_master_ok;
  reg  [3:0]   pol_req_q;
  reg          police_started;
  reg          police_done;
  reg          police_pass;
  reg  [9:0]   police_vl;
  reg  [10:0]  police_length;
  reg          frame_done_q;
  reg          close_req_q;
  reg          close_commit_q;
  reg          cm_valid_q;

  // events
  reg          sy_valid_q;
  reg          ev_rx_frame_q;
  reg          ev_rx_error_q;
  reg          ev_police_drop_q;
  reg          ev_admission_drop_q;
  reg          ev_unknown_vl_q;

  // entry fields
  wire [31:0]  entry_data   = fifo_rd_data[31:0];
  wire [1:0]   entry_nbytes = fifo_rd_data[33:32];
  wire         entry_sof    = fifo_rd_data[34];
  wire         entry_eof    = fifo_rd_data[35];
  wire         entry_err    = fifo_rd_data[36];

  wire         idle     = (state == S_IDLE);
  wire         storing  = (state == S_HEAD) | (state == S_LOOKUP) | (state == S_DECIDE) |
                          (state == S_ADMIT) | (state == S_FIRST) | (state == S_STREAM);
  wire         draining = (state == S_DRAIN) | (state == S_OVERRUN);

  // FIFO read
  // The FIFO ignores a read while it is empty, so the read enable is built from our own
  // registers only and fifo_empty does not reach an output.
  assign fifo_rd_en = ~aborted & (idle | draining | (storing & ~assembly_full & ~frame_done));

  wire         accept   = fifo_rd_en & ~fifo_empty;
  wire         start    = accept & idle & entry_sof;
  wire         store    = (start & enable) | (accept & storing & ~at_limit);
  wire         page_edge   = fifo_rd_en & (state == S_STREAM) & ~at_limit &
                             (entry_index[3:0] == 4'd12);
  wire         page_start  = page_edge & ~fifo_empty;
  wire         word_done = store & (entry_eof | (entry_index[1:0] == 2'd3));
  wire [1:0]   position = entry_index[1:0];

  reg  [31:0]  entry_masked;

  // bytes past the end of the frame stay zero
  always @* begin
    if (!entry_eof) begin
      entry_masked = entry_data;
    end else begin
      case (entry_nbytes)
        2'd0:    entry_masked = {24'd0, entry_data[7:0]};
        2'd1:    entry_masked = {16'd0, entry_data[15:0]};
        2'd2:    entry_masked = {8'd0, entry_data[23:0]};
        default: entry_masked = entry_data;
      endcase
    end
  end

  wire         marker_match = ({entry_data[7:0], entry_data[15:8], entry_data[23:16], entry_data[31:24]} == ct_marker);

  // The marker compare of the head entry is registered on its own and picked up one
  // cycle after the start, to keep it away from the FIFO read mux.
  wire         is_ct = start_q ? head_match : is_ct_held;

  // descriptor from the engine that answers
  reg  [63:0]  descriptor;

  always @* begin
    descriptor = 64'd0;
    for (engine = 0; engine < 4; engine = engine + 1) begin
      if (lk_req_q[engine]) begin
        descriptor = descriptor | lk_desc[64*engine +: 64];
      end
    end
  end

  wire         lk_hit   = |(lk_ack & lk_req_q);
  wire         adm_hit  = adm_req_q & adm_ack;
  wire         alloc_hit = alloc_req_q & alloc_ack;
  wire         close_hit = close_req_q & close_ack;

  // destinations
  reg  [3:0]   own_ports;

  always @* begin
    case (slice_id)
      2'd0:    own_ports = dest_mask[3:0];
      2'd1:    own_ports = dest_mask[7:4];
      2'd2:    own_ports = dest_mask[11:8];
      default: own_ports = dest_mask[15:12];
    endcase
  end

  wire [15:0]  remote_mask = dest_mask & ~(16'h000F << {slice_id, 2'b00});
  wire [3:0]   local_ports = own_ports & ~LANE_BIT;
  wire         ring_port   = |remote_mask;

  // end of frame
  // The handoff waits neither for the last data write nor for the page asked last. Both
  // then belong to the finishing stage, which holds the close until they are done.
  wire         discard   = aborted | frame_error | overrun | page_dropped | ~reserved;
  wire         fin_idle  = (fin_state == F_IDLE);
  wire         handoff   = (state == S_END) & fin_idle & (~assembly_full | discard);

  // page in hand
  // A page is taken from the hand only, so an acknowledge never writes the page of a frame
  // directly. The hand is empty while a request is out, after a refused one, and after the
  // 24th allocation of a frame.
  wire         page_wanted  = ((state == S_STREAM) & ~page_valid) |
                              ((state == S_END) & ~page_valid & assembly_full & ~discard);
  wire         page_take    = hand_valid & ~aborted &
                              ((adm_hit & adm_ok) | (state == S_FIRST) | page_wanted);
  wire         page_missing = ~hand_valid & ~alloc_req_q & ~aborted;
  wire         first_ask    = (state == S_FIRST) & page_missing & ~page_refused;
  wire         page_lost    = page_missing & (((state == S_FIRST) & page_refused) | page_wanted);
  wire         refill_ask   = page_take & (allocations != FRAME_PAGES);
  wire         alloc_ask    = first_ask | refill_ask;

  // write register
  // A finished word moves up with its page and word address when the register is empty
  // or its write is taken in this cycle. The register keeps the last word of a handed-off
  // frame until it is taken, and the next frame's words wait behind it.
  wire         write_taken = write_pending & buf_req_ready;
  wire         data_taken  = write_taken & ~write_header;
  wire         word_ready  = page_valid & assembly_full &
                             ((state == S_STREAM) | ((state == S_END) & ~discard));
  wire         write_load  = word_ready & (~write_full | data_taken);
  wire         finish_word = write_finish & ~data_taken;

  // A write once offered is held unchanged until taken. Between offers the header goes
  // first, but only after the last data word of its own frame.
  wire         header_ready  = (fin_state == F_COMMIT) & ~fin_header_sent & ~finish_word;
  wire         offer_free    = ~write_pending | buf_req_ready;
  wire         header_launch = offer_free & header_ready;
  wire         data_held     = write_load | (write_full & ~data_taken);

  wire         unknown_vl     = is_ct & ~desc_valid;
  wire         no_destination = (local_ports == 4'd0) & ~ring_port;
  wire         drop_frame     = unknown_vl | no_destination;

  // intake next state
  always @* begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (start) begin
          if (!enable) begin
            state_next = entry_eof ? S_IDLE : S_DRAIN;
          end else if (entry_eof) begin
            state_next = S_END;
          end else begin
            state_next = S_HEAD;
          end
        end
      end
      S_HEAD: begin
        if (aborted) begin
          state_next = S_IDLE;
        end else if (accept) begin
          if (entry_eof) begin
            state_next = S_END;
          end else if (is_ct) begin
            state_next = S_LOOKUP;
          end else begin
            state_next = S_DECIDE;
          end
        end
      end
      S_LOOKUP: begin
        if (lk_hit) begin
          state_next = aborted ? S_IDLE : S_DECIDE;
        end
      end
      S_DECIDE: begin
        if (aborted) begin
          state_next = S_IDLE;
        end else if (drop_frame) begin
          state_next = frame_done ? S_IDLE : S_DRAIN;
        end else begin
          state_next = S_ADMIT;
        end
      end
      S_ADMIT: begin
        if (adm_hit) begin
          if (adm_ok) begin
            if (aborted) begin
              state_next = S_END;
            end else begin
              state_next = hand_valid ? S_STREAM : S_FIRST;
            end
          end else begin
            state_next = (aborted | frame_done) ? S_IDLE : S_DRAIN;
          end
        end else if (aborted & ~adm_req_q) begin
          state_next = S_IDLE;
        end
      end
      S_FIRST: begin
        if (aborted) begin
          state_next = S_END;
        end else if (page_take) begin
          state_next = S_STREAM;
        end else if (page_lost) begin
          state_next = (frame_done | (accept & entry_eof)) ? S_END : S_OVERRUN;
        end
      end
      S_STREAM: begin
        if (aborted | frame_done) begin
          state_next = S_END;
        end else if (page_lost | (accept & at_limit)) begin
          state_next = (accept & entry_eof) ? S_END : S_OVERRUN;
        end
      end
      S_OVERRUN: begin
        if (aborted | (accept & entry_eof)) begin
          state_next = S_END;
        end
      end
      S_DRAIN: begin
        if (aborted | (accept & entry_eof)) begin
          state_next = S_IDLE;
        end
      end
      S_END: begin
        if (handoff) begin
          state_next = S_IDLE;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  // return to idle or drain
  // The same decisions as state_next, written out so that the many registers cleared on
  // the way back to idle see a short path from the handshake inputs.
  wire         to_idle    = (idle & ~(start & (enable | ~entry_eof)))
                          | ((state == S_HEAD) & aborted)
                          | ((state == S_LOOKUP) & lk_hit & aborted)
                          | ((state == S_DECIDE) & (aborted | (drop_frame & frame_done)))
                          | ((state == S_ADMIT) & adm_hit & ~adm_ok & (aborted | frame_done))
                          | ((state == S_ADMIT) & ~adm_hit & aborted & ~adm_req_q)
                          | ((state == S_DRAIN) & (aborted | (accept & entry_eof)))
                          | ((state == S_END) & handoff);
  wire         to_drain   = (idle & start & ~enable & ~entry_eof)
                          | ((state == S_DECIDE) & ~aborted & drop_frame & ~frame_done)
                          | ((state == S_ADMIT) & adm_hit & ~adm_ok & ~aborted & ~frame_done)
                          | ((state == S_DRAIN) & ~aborted & ~(accept & entry_eof));

  // Only the register terms of to_idle. They are enough for the page and reservation
  // state, which is still clear in the states whose exit hangs on an input.
  wire         to_idle_settled = ((state == S_HEAD) & aborted)
                               | ((state == S_DECIDE) & (aborted | (drop_frame & frame_done)))
                               | ((state == S_ADMIT) & aborted & ~adm_req_q)
                               | ((state == S_END) & handoff);

  wire         to_admit   = ((state == S_DECIDE) & ~aborted & ~drop_frame)
                          | ((state == S_ADMIT) & ~adm_hit & ~(aborted & ~adm_req_q));

  // intake control
  always @(posedge clk) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      entry_index   <= 9'd0;
      frame_done    <= 1'b0;
      aborted       <= 1'b0;
      overrun       <= 1'b0;
      reserved      <= 1'b0;
      lk_req_q      <= 4'd0;
      adm_req_q     <= 1'b0;
      page_valid    <= 1'b0;
      used          <= 5'd0;
      assembly_full <= 1'b0;
      at_limit      <= 1'b0;
      start_q       <= 1'b0;
    end else begin
      state   <= state_next;
      start_q <= start;

      // at_limit follows entry_index == OVERRUN_INDEX
      if (to_idle) begin
        at_limit <= 1'b0;
      end else if (accept) begin
        at_limit <= (entry_index == OVERRUN_INDEX - 9'd1);
      end

      if (to_idle) begin
        entry_index <= 9'd0;
      end else if (accept) begin
        entry_index <= entry_index + 9'd1;
      end

      if (accept & entry_eof) begin
        frame_done <= 1'b1;
      end

      if (fifo_peer_reset & ~idle & ~frame_done) begin
        aborted <= 1'b1;
      end

      if (accept & at_limit & (state == S_STREAM)) begin
        overrun <= 1'b1;
      end

      // lookup
      if (accept & (state == S_HEAD) & is_ct & ~entry_eof) begin
        case (entry_data[9:8])
          2'd0:    lk_req_q <= 4'b0001;
          2'd1:    lk_req_q <= 4'b0010;
          2'd2:    lk_req_q <= 4'b0100;
          default: lk_req_q <= 4'b1000;
        endcase
      end else if (lk_hit) begin
        lk_req_q <= 4'd0;
      end

      // admission
      if (adm_hit) begin
        adm_req_q <= 1'b0;
        reserved  <= adm_ok;
      end else if (to_admit & ~aborted) begin
        adm_req_q <= 1'b1;
      end

      // pages of the frame
      if (page_take) begin
        page_valid <= 1'b1;
        used       <= used + 5'd1;
      end else if (page_start) begin
        page_valid <= 1'b0;
      end

      // word assembly
      if (word_done) begin
        assembly_full <= 1'b1;
      end else if (write_load) begin
        assembly_full <= 1'b0;
      end

      // frame start and end
      if (to_idle | to_drain) begin
        assembly_full <= 1'b0;
      end
      if (to_idle) begin
        frame_done  <= 1'b0;
        aborted     <= 1'b0;
      end
      if (to_idle_settled) begin
        overrun     <= 1'b0;
        reserved    <= 1'b0;
        page_valid  <= 1'b0;
        used        <= 5'd0;
      end
    end
  end

  // page requests
  // After reset every intake asks for the page of its hand at once, charged to no frame.
  // A request asked before the handoff stays with the finishing stage until it is
  // acknowledged, so its refusal never lands on the next frame.
  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_req_q        <= 1'b1;
      alloc_be_q         <= 1'b0;
      alloc_ring_q       <= 1'b0;
      alloc_prev_valid_q <= 1'b0;
      alloc_finish       <= 1'b0;
      allocations        <= 5'd0;
      page_refused       <= 1'b0;
      page_dropped       <= 1'b0;
      hand_valid         <= 1'b0;
    end else begin
      if (alloc_ask) begin
        alloc_req_q        <= 1'b1;
        alloc_be_q         <= (frame_class == CLASS_BE);
        alloc_ring_q       <= ports[4];
        alloc_prev_valid_q <= refill_ask;
      end else if (alloc_hit) begin
        alloc_req_q <= 1'b0;
      end

      if (handoff) begin
        alloc_finish <= alloc_req_q & ~alloc_hit;
      end else if (alloc_hit) begin
        alloc_finish <= 1'b0;
      end

      if (start) begin
        allocations <= 5'd0;
      end else if (alloc_ask) begin
        allocations <= allocations + 5'd1;
      end

      // A refused page drops the frame only once the frame needs it.
      if (start) begin
        page_refused <= 1'b0;
      end else if (alloc_hit & ~alloc_ok & ~alloc_finish) begin
        page_refused <= 1'b1;
      end

      if (start) begin
        page_dropped <= 1'b0;
      end else if (page_lost) begin
        page_dropped <= 1'b1;
      end

      if (alloc_hit & alloc_ok) begin
        hand_valid <= 1'b1;
      end else if (page_take) begin
        hand_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (alloc_hit) begin
      hand_page <= alloc_page;
    end
    if (alloc_ask) begin
      alloc_prev_q <= hand_page;
    end
  end

  // intake data
  always @(posedge clk) begin
    head_match <= marker_match;
    is_ct_held <= is_ct;

    if (start) begin
      rx_time <= sync_time;
    end

    if (accept & (state == S_HEAD)) begin
      if (is_ct) begin
        vl <= {entry_data[1:0], entry_data[15:8]};
      end else begin
        vl          <= 10'd0;
        frame_class <= CLASS_BE;
        desc_valid  <= 1'b1;
        max_length  <= BE_MAX_LENGTH;
        dest_mask   <= be_mask;
      end
    end

    // Taken in every lookup cycle, the last of which is the one with the acknowledge.
    if (state == S_LOOKUP) begin
      dest_mask   <= descriptor[15:0];
      frame_class <= descriptor[17:16];
      desc_valid  <= descriptor[18];
      max_length  <= descriptor[29:19];
    end

    if (state == S_DECIDE) begin
      dest_mask <= remote_mask;
      ports     <= {ring_port, local_ports};
    end

    if (accept & (entry_index == 9'd5)) begin
      membership <= entry_data[15:8];
    end

    if (accept & (entry_index == 9'd9)) begin
      tc_ns <= {entry_data[7:0], entry_data[15:8], entry_data[23:16], entry_data[31:24]};
    end

    if (accept & entry_eof) begin
      frame_error <= entry_err;
      length      <= {entry_index, entry_nbytes} + 11'd1;
    end

    // A frame under 60 bytes is refused here as well, because its second page was
    // taken before the length was known and would never be released by a reader.
    length_bad <= (length > max_length) | (length < MIN_LENGTH);

    if (start) begin
      word <= 2'd1;
    end else if (write_load) begin
      word <= word + 2'd1;
    end

    if (page_take) begin
      page <= hand_page;
    end
    if (page_take & (used == 5'd0)) begin
      first_page <= hand_page;
    end
    if (page_take & (used == 5'd1)) begin
      second_page <= hand_page;
    end

    if (store) begin
      case (position)
        2'd0: begin
          assembly[31:0]   <= entry_masked;
          assembly[127:32] <= 96'd0;
        end
        2'd1:    assembly[63:32]  <= entry_masked;
        2'd2:    assembly[95:64]  <= entry_masked;
        default: assembly[127:96] <= entry_masked;
      endcase
    end
  end

  // sync frame fields
  reg  [2:0]   master_index;

  always @* begin
    master_index = 3'd0;
    for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
      if (membership[bit_index]) begin
        master_index = bit_index[2:0];
      end
    end
  end

  wire         sync_frame = (frame_class == CLASS_SYNC);
  wire [2:0]   port_count = {2'd0, ports[0]} + {2'd0, ports[1]} + {2'd0, ports[2]} +
                            {2'd0, ports[3]} + {2'd0, ports[4]};

  wire         fin_discard = discard | length_bad;
  wire         fin_error   = ~aborted & ~page_dropped & (frame_error | overrun | length_bad | ~reserved);
  wire         fin_refused = ~aborted & page_dropped;

  wire         pol_hit   = |(pol_ack & pol_req_q);
  wire         pol_ok    = |(pol_pass & pol_req_q);

  // police request
  // It starts in S_END once length_bad is valid, a cycle after frame_done. A good frame
  // never reaches handoff before that, because its last word is still in assembly. A new
  // request waits until the finishing stage has taken the previous result, so a result
  // always belongs to the frame in F_POLICE.
  wire         police_rc     = reserved & (frame_class == CLASS_RC);
  wire         police_launch = (state == S_END) & frame_done_q & police_rc & ~discard &
                               ~length_bad & ~police_started & ~|pol_req_q & ~police_done;
  wire         police_result = police_done | pol_hit;
  wire         police_ok     = police_done ? police_pass : pol_ok;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_done_q   <= 1'b0;
      police_started <= 1'b0;
      police_done    <= 1'b0;
      police_pass    <= 1'b0;
      pol_req_q      <= 4'd0;
    end else begin
      frame_done_q <= frame_done;

      if (handoff) begin
        police_started <= 1'b0;
      end else if (police_launch) begin
        police_started <= 1'b1;
      end

      if (police_launch) begin
        case (vl[1:0])
          2'd0:    pol_req_q <= 4'b0001;
          2'd1:    pol_req_q <= 4'b0010;
          2'd2:    pol_req_q <= 4'b0100;
          default: pol_req_q <= 4'b1000;
        endcase
      end else if (pol_hit) begin
        pol_req_q <= 4'd0;
      end

      if (pol_hit & (fin_state != F_POLICE)) begin
        police_done <= 1'b1;
        police_pass <= pol_ok;
      end else if (fin_state == F_POLICE) begin
        police_done <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (police_launch) begin
      police_vl     <= vl;
      police_length <= length;
    end
  end
  wire         header_taken = write_taken & write_header;

  // The close frees the pages of a dropped frame, so it waits until the frame's last data
  // write and its last page request are done.
  wire         close_due    = ((fin_state == F_COMMIT) | (fin_state == F_CLOSE)) &
                              ~fin_close_done & ~close_req_q & ~write_finish & ~alloc_finish;

  // finishing control
  always @(posedge clk) begin
    if (!rst_n) begin
      fin_state           <= F_IDLE;
      fin_header_sent     <= 1'b0;
      fin_header_done     <= 1'b0;
      fin_close_done      <= 1'b0;
      close_req_q         <= 1'b0;
      close_commit_q      <= 1'b0;
      cm_valid_q          <= 1'b0;
      sy_valid_q          <= 1'b0;
      ev_rx_frame_q       <= 1'b0;
      ev_rx_error_q       <= 1'b0;
      ev_police_drop_q    <= 1'b0;
      ev_admission_drop_q <= 1'b0;
      ev_unknown_vl_q     <= 1'b0;
    end else begin
      sy_valid_q          <= 1'b0;
      ev_rx_frame_q       <= 1'b0;
      ev_rx_error_q       <= 1'b0;
      ev_police_drop_q    <= 1'b0;
      ev_admission_drop_q <= (adm_hit & ~adm_ok & ~aborted) |
                             ((state == S_DECIDE) & ~aborted & no_destination & ~unknown_vl) |
                             (handoff & fin_refused);
      ev_unknown_vl_q     <= (state == S_DECIDE) & ~aborted & unknown_vl;

      if (close_due) begin
        close_req_q    <= 1'b1;
        close_commit_q <= (fin_state == F_COMMIT);
      end else if (close_hit) begin
        close_req_q    <= 1'b0;
        fin_close_done <= 1'b1;
      end

      if (header_taken) begin
        fin_header_done <= 1'b1;
      end

      case (fin_state)
        F_IDLE: begin
          if (handoff) begin
            fin_header_sent <= 1'b0;
            fin_header_done <= 1'b0;
            fin_close_done  <= 1'b0;
            ev_rx_error_q   <= fin_error;
            if (!reserved) begin
              fin_state <= F_IDLE;
            end else if (fin_discard) begin
              fin_state <= F_CLOSE;
            end else if (frame_class == CLASS_RC) begin
              fin_state <= F_POLICE;
            end else begin
              fin_state <= F_COMMIT;
            end
          end
        end
        F_POLICE: begin
          if (police_result) begin
            fin_state        <= police_ok ? F_COMMIT : F_CLOSE;
            ev_police_drop_q <= ~police_ok;
          end
        end
        F_COMMIT: begin
          if (fin_header_done & fin_close_done) begin
            fin_state  <= F_BUS;
            cm_valid_q <= 1'b1;
          end
        end
        F_CLOSE: begin
          if (close_hit) begin
            fin_state <= F_IDLE;
          end
        end
        F_BUS: begin
          if (cm_ready) begin
            fin_state     <= F_IDLE;
            cm_valid_q    <= 1'b0;
            ev_rx_frame_q <= 1'b1;
            sy_valid_q    <= fin_master_ok;
          end
        end
        default: begin
          fin_state <= F_IDLE;
        end
      endcase

      if (header_launch) begin
        fin_header_sent <= 1'b1;
      end
    end
  end

  // finishing data
  // Loaded in every idle cycle of the finishing stage rather than on handoff alone, to take
  // the wide handoff fan-out off these registers. Every output that shows them is
  // qualified by a request or valid that is low while the stage is idle.
  always @(posedge clk) begin
    if (fin_idle) begin
      fin_first        <= first_page;
      fin_second       <= second_page;
      fin_second_valid <= |used[4:1];
      fin_used         <= used;
      fin_allocations  <= allocations;
      fin_ports        <= ports;
      fin_refs         <= port_count;
      fin_class        <= frame_class;
      fin_vl           <= vl;
      fin_dest         <= dest_mask;
      fin_length       <= length;
      fin_rx_time      <= rx_time;
      fin_tc           <= tc_ns - {4'd0, tc_ns[31:4]};
      fin_master       <= sync_frame ? master_index : 3'd0;
      fin_master_ok    <= sync_frame & |membership;
    end
  end

  // buffer writes
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_header  <= 1'b0;
      write_full    <= 1'b0;
      write_finish  <= 1'b0;
    end else begin
      if (offer_free) begin
        write_pending <= header_ready | data_held;
        write_header  <= header_ready;
      end

      write_full <= data_held;

      if (handoff) begin
        write_finish <= write_full & ~data_taken;
      end else if (data_taken) begin
        write_finish <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (write_load) begin
      write_word    <= assembly;
      write_address <= {page, word};
    end
  end

  wire         fin_sync = (fin_class == CLASS_SYNC);

  wire [127:0] header_word = {17'd0,
                              fin_master_ok,
                              fin_master,
                              fin_sync ? fin_tc : 32'd0,
                              fin_rx_time,
                              fin_vl,
                              fin_class,
                              fin_length,
                              slice_id,
                              LANE_PORT,
                              fin_dest};

  assign buf_req_valid = write_pending;
  assign buf_req_addr  = write_header ? {fin_first, 2'b00} : write_address;
  assign buf_req_wdata = write_header ? header_word : write_word;

  // handshakes
  assign lk_req           = lk_req_q;
  assign lk_vl            = vl;

  assign adm_req          = adm_req_q;
  assign adm_class        = frame_class;
  assign adm_ring         = ports[4];
  assign adm_pages        = (frame_class == CLASS_BE) ? 5'd0 : FRAME_PAGES;

  assign alloc_req        = alloc_req_q;
  assign alloc_be         = alloc_be_q;
  assign alloc_ring       = alloc_ring_q;
  assign alloc_prev_valid = alloc_prev_valid_q;
  assign alloc_prev       = alloc_prev_q;

  assign pol_req          = pol_req_q;
  assign pol_vl           = police_vl;
  assign pol_len          = police_length;
  assign pol_class        = CLASS_RC;

  assign close_req          = close_req_q;
  assign close_commit       = close_commit_q;
  assign close_first        = fin_first;
  assign close_second       = fin_second;
  assign close_second_valid = fin_second_valid;
  assign close_refs         = fin_refs;
  assign close_used         = fin_used;
  assign close_unused       = (fin_class == CLASS_BE) ? 5'd0 : FRAME_PAGES - fin_allocations;

  assign cm_valid   = cm_valid_q;
  assign cm_ports   = fin_ports;
  assign cm_class   = fin_class;
  assign cm_vl      = fin_vl;
  assign cm_first   = fin_first;
  assign cm_len     = fin_length;

  assign sy_valid   = sy_valid_q;
  assign sy_master  = fin_master;
  assign sy_rx_time = fin_rx_time;
  assign sy_tc      = fin_tc;

  assign ev_rx_frame       = ev_rx_frame_q;
  assign ev_rx_error       = ev_rx_error_q;
  assign ev_police_drop    = ev_police_drop_q;
  assign ev_admission_drop = ev_admission_drop_q;
  assign ev_unknown_vl     = ev_unknown_vl_q;

  wire unused_descriptor = ^{descriptor[63:30]};

endmodule
