// Receive lane: captures the XGMII word at the pins, strips Start, preamble and SFD, and
// writes the frame into the crossing FIFO as lane entries. We hold the last two data words
// back, so the FCS can be dropped once the Terminate shows where the frame ends. The eof
// entry carries err for a bad FCS, a length outside 64 to 1518 bytes or a bad control
// character, and a frame that meets a full FIFO is cut and closed with an eof+err entry.
module lane_rx (
  input         clk,
  input         rst_n,
  input  [31:0] rx_data,
  input  [3:0]  rx_ctrl,
  output        fifo_wr_en,
  output [36:0] fifo_wr_data,
  input         fifo_full,
  input         fifo_peer_reset
);

  localparam [1:0] IDLE     = 2'd0;
  localparam [1:0] PREAMBLE = 2'd1;
  localparam [1:0] DATA     = 2'd2;

  localparam [31:0] CRC_INIT    = 32'hFFFFFFFF;
  localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // pin capture
  reg [31:0] capture_data;
  reg [3:0]  capture_ctrl;

  always @(posedge clk) begin
    capture_data <= rx_data;
    capture_ctrl <= rx_ctrl;
  end

  // word decode
  wire is_start;
  wire is_sfd;
  wire is_data;
  reg  [1:0] first_control;
  reg  [7:0] first_control_byte;

  assign is_start = capture_ctrl[0] & (capture_data[7:0] == 8'hFB);
  assign is_sfd   = (capture_ctrl == 4'b0000) & (capture_data == 32'hD5555555);
  assign is_data  = (capture_ctrl == 4'b0000);

  always @(*) begin
    if (capture_ctrl[0]) begin
      first_control      = 2'd0;
      first_control_byte = capture_data[7:0];
    end else if (capture_ctrl[1]) begin
      first_control      = 2'd1;
      first_control_byte = capture_data[15:8];
    end else if (capture_ctrl[2]) begin
      first_control      = 2'd2;
      first_control_byte = capture_data[23:16];
    end else begin
      first_control      = 2'd3;
      first_control_byte = capture_data[31:24];
    end
  end

  // frame state
  reg  [1:0]  state;
  reg  [8:0]  word_count;
  reg  [31:0] newer_word;
  reg  [31:0] older_word;
  reg  [31:0] crc;
  reg         frame_emitted;
  reg         frame_cut;
  wire [31:0] crc_next;
  wire [1:0]  crc_last_byte;

  wire in_data;
  wire full_word;
  wire too_long;
  wire frame_end;
  wire good_end;
  wire have_older;

  assign in_data    = (state == DATA) & ~fifo_peer_reset;
  assign too_long   = (word_count == 9'd379);
  assign full_word  = in_data & is_data & ~too_long;
  assign frame_end  = in_data & ~full_word;
  assign good_end   = frame_end & ~is_data & (first_control_byte == 8'hFD);
  assign have_older = (word_count[8:1] != 8'd0);

  assign crc_last_byte = is_data ? 2'd3 : first_control - 2'd1;

  lane_crc_step u_crc (
    .crc       (crc),
    .data      (capture_data),
    .last_byte (crc_last_byte),
    .next      (crc_next)
  );

  // entry offered this cycle
  reg         flush_pending;
  reg         flush_use_newer;
  reg         flush_sof;
  reg         flush_err;
  reg  [1:0]  flush_nbytes;
  wire        partial_end;
  wire        offer_data;
  wire        offer_valid;
  wire [36:0] offer_entry;
  wire        offer_taken;
  wire        offer_lost;
  wire        crc_bad;

  assign partial_end = good_end & (first_control != 2'd0);
  assign offer_data  = (full_word | partial_end) & have_older & ~frame_cut;
  assign offer_valid = offer_data | (flush_pending & ~fifo_peer_reset);
  assign crc_bad     = (crc != CRC_RESIDUE);

  assign offer_entry = offer_data ?
                       {1'b0, 1'b0, ~frame_emitted, 2'd3, older_word} :
                       {flush_err | crc_bad, 1'b1, flush_sof, flush_nbytes,
                        flush_use_newer ? newer_word : older_word};

  // output register and overflow close
  reg         out_valid;
  reg  [36:0] out_entry;
  reg         close_pending;
  wire        out_free;

  assign out_free    = ~out_valid | ~fifo_full;
  assign offer_taken = offer_valid & out_free & ~close_pending;
  assign offer_lost  = offer_valid & ~offer_taken;

  always @(posedge clk) begin
    if (!rst_n || fifo_peer_reset) begin
      out_valid     <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= close_pending | offer_valid;
      end

      if (out_free && close_pending) begin
        close_pending <= 1'b0;
      end else if (offer_lost && !offer_entry[34]) begin
        close_pending <= 1'b1;
      end
    end
  end

  // A close entry only needs eof and err, so the data bits are left as they were.
  always @(posedge clk) begin
    if (out_free && close_pending) begin
      out_entry[36:32] <= {1'b1, 1'b1, 1'b0, 2'd3};
    end else if (out_free && offer_valid) begin
      out_entry <= offer_entry;
    end
  end

  assign fifo_wr_en   = out_valid;
  assign fifo_wr_data = out_entry;

  // frame sequencing
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (fifo_peer_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (is_start) begin
            state <= PREAMBLE;
          end
        end
        PREAMBLE: begin
          if (is_sfd) begin
            state <= DATA;
          end else if (!is_start) begin
            state <= IDLE;
          end
        end
        DATA: begin
          if (frame_end) begin
            state <= is_start ? PREAMBLE : IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // per-frame counters and flags
  always @(posedge clk) begin
    if (!rst_n) begin
      word_count    <= 9'd0;
      frame_emitted <= 1'b0;
      frame_cut     <= 1'b0;
    end else if (state == PREAMBLE) begin
      word_count    <= 9'd0;
      frame_emitted <= 1'b0;
      frame_cut     <= 1'b0;
    end else begin
      if (full_word) begin
        word_count <= word_count + 9'd1;
      end
      if (offer_data && offer_taken) begin
        frame_emitted <= 1'b1;
      end
      if (offer_data && offer_lost) begin
        frame_cut <= 1'b1;
      end
    end
  end

  // data word pipeline
  always @(posedge clk) begin
    if (full_word) begin
      older_word <= newer_word;
      newer_word <= capture_data;
    end
  end

  // FCS accumulation
  always @(posedge clk) begin
    if (state == PREAMBLE) begin
      crc <= CRC_INIT;
    end else if (full_word || good_end) begin
      if (is_data || first_control != 2'd0) begin
        crc <= crc_next;
      end
    end
  end

  // end of frame
  // Every end that is not cut writes a closing entry, even when no data word has gone
  // out yet. Such a frame is under 16 words, so its entry carries err and the receive
  // port counts it in rx_errors.
  wire end_too_short;
  wire end_too_long;

  assign end_too_short = (word_count < 9'd16);
  assign end_too_long  = too_long & (first_control == 2'd3);

  always @(posedge clk) begin
    if (!rst_n || fifo_peer_reset) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= frame_end & ~frame_cut & ~(offer_data & offer_lost);
    end
  end

  // A bad end forces err, so a CRC restarted by a Start inside the frame does no harm.
  always @(posedge clk) begin
    if (frame_end) begin
      flush_use_newer <= partial_end;
      flush_sof       <= ~(frame_emitted | (offer_data & offer_taken));
      flush_err       <= ~good_end | end_too_short | end_too_long;
      flush_nbytes    <= partial_end ? first_control - 2'd1 : 2'd3;
    end
  end

  // Overflow check
  // An entry that the lane delivers while the FIFO and the output register are full is
  // lost and its frame is cut. The receive port's bound keeps this from happening, so a
  // loss outside a reset is a design fault.
  always @(posedge clk) begin
    if (rst_n && !fifo_peer_reset) begin
      assert (!offer_lost) else $error("lane_rx: receive FIFO full while the lane delivers an entry");
    end
  end

endmodule
