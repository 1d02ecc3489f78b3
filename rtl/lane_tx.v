// Transmit lane: with a frame's first entry at the head of the crossing FIFO we send Start,
// preamble and SFD, one entry per cycle, the FCS computed on the fly, Terminate and exactly
// three Idle words before the next Start. A frame that runs dry, loses its FIFO to a core
// reset or carries err on its last entry is ended with Error and Terminate, and any entries
// it has left are read and dropped. The forwarded clock comes from flops on both edges, so
// it keeps the clock-to-output delay of the launch flops.
module lane_tx (
  input         clk,
  input         rst_n,
  input         fifo_empty,
  input  [36:0] fifo_rd_data,
  input         fifo_peer_reset,
  output        fifo_rd_en,
  output [31:0] tx_data,
  output [3:0]  tx_ctrl,
  output        tx_fwd
);

  localparam [2:0] IDLE     = 3'd0;
  localparam [2:0] PREAMBLE = 3'd1;
  localparam [2:0] DATA     = 3'd2;
  localparam [2:0] TAIL     = 3'd3;
  localparam [2:0] TERM     = 3'd4;

  localparam [31:0] IDLE_WORD     = 32'h07070707;
  localparam [31:0] START_WORD    = 32'h555555FB;
  localparam [31:0] PREAMBLE_WORD = 32'hD5555555;
  localparam [31:0] TERM_WORD     = 32'h070707FD;
  localparam [31:0] ERROR_WORD    = 32'h0707FDFE;
  localparam [31:0] CRC_INIT      = 32'hFFFFFFFF;

  // FIFO head
  wire        head_sof;
  wire        head_eof;
  wire        popping;

  assign head_sof = fifo_rd_data[34];
  assign head_eof = fifo_rd_data[35];

  reg         read_enable;
  reg         draining;
  reg  [31:0] entry_data;
  reg  [1:0]  entry_nbytes;
  reg         entry_eof;
  reg         entry_err;
  reg         entry_valid;

  assign popping = read_enable & ~fifo_empty;

  // popped entry
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= popping & ~draining;
    end
  end

  always @(posedge clk) begin
    if (popping) begin
      entry_err    <= fifo_rd_data[36];
      entry_eof    <= fifo_rd_data[35];
      entry_nbytes <= fifo_rd_data[33:32];
      entry_data   <= fifo_rd_data[31:0];
    end
  end

  // frame sequencing
  reg  [2:0]  state;
  reg  [1:0]  gap;
  reg  [1:0]  last_nbytes;
  reg  [31:0] crc;
  wire [31:0] crc_next;
  wire        start;
  wire        junk_head;
  wire        underrun;
  wire        abort;
  wire        bad_end;

  assign start     = (state == IDLE) & (gap == 2'd0) & ~draining & ~fifo_empty & head_sof
                     & ~fifo_peer_reset;
  assign junk_head = (state == IDLE) & ~draining & ~read_enable & ~fifo_empty & ~head_sof
                     & ~fifo_peer_reset;
  assign abort     = ((state == PREAMBLE) | (state == DATA)) & fifo_peer_reset;
  assign underrun  = (state == DATA) & ~entry_valid & ~fifo_peer_reset;
  assign bad_end   = (state == DATA) & entry_valid & entry_eof & entry_err;

  lane_crc_step u_crc (
    .crc       (crc),
    .data      (entry_data),
    .last_byte (entry_eof ? entry_nbytes : 2'd3),
    .next      (crc_next)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      gap   <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREAMBLE;
          end else if (gap != 2'd0) begin
            gap <= gap - 2'd1;
          end
        end
        PREAMBLE: begin
          if (abort) begin
            state <= IDLE;
            gap   <= 2'd3;
          end else begin
            state <= DATA;
          end
        end
        DATA: begin
          if (abort || underrun || bad_end) begin
            state <= IDLE;
            gap   <= 2'd3;
          end else if (entry_eof) begin
            state <= TAIL;
          end
        end
        TAIL: begin
          if (last_nbytes == 2'd3) begin
            state <= TERM;
          end else begin
            state <= IDLE;
            gap   <= 2'd3;
          end
        end
        default: begin
          state <= IDLE;
          gap   <= 2'd3;
        end
      endcase
    end
  end

  // FIFO reads
  always @(posedge clk) begin
    if (!rst_n || fifo_peer_reset) begin
      read_enable <= 1'b0;
      draining    <= 1'b0;
    end else begin
      if (start || junk_head) begin
        read_enable <= 1'b1;
      end else if (popping && head_eof) begin
        read_enable <= 1'b0;
      end

      if (popping && head_eof) begin
        draining <= 1'b0;
      end else if (underrun || junk_head) begin
        draining <= 1'b1;
      end
    end
  end

  assign fifo_rd_en = read_enable;

  // FCS
  always @(posedge clk) begin
    if (start) begin
      crc <= CRC_INIT;
    end else if (state == DATA && entry_valid) begin
      crc <= crc_next;
    end
  end

  always @(posedge clk) begin
    if (state == DATA && entry_valid && entry_eof) begin
      last_nbytes <= entry_nbytes;
    end
  end

  // word assembly
  wire [23:0] fcs_now;
  wire [31:0] fcs_done;
  reg  [31:0] data_word;
  reg  [31:0] tail_word;
  reg  [3:0]  tail_ctrl;
  reg  [31:0] next_word;
  reg  [3:0]  next_ctrl;

  assign fcs_now  = ~crc_next[23:0];
  assign fcs_done = ~crc;

  always @(*) begin
    if (!entry_eof) begin
      data_word = entry_data;
    end else begin
      case (entry_nbytes)
        2'd0:    data_word = {fcs_now[23:0], entry_data[7:0]};
        2'd1:    data_word = {fcs_now[15:0], entry_data[15:0]};
        2'd2:    data_word = {fcs_now[7:0], entry_data[23:0]};
        default: data_word = entry_data;
      endcase
    end
  end

  always @(*) begin
    case (last_nbytes)
      2'd0: begin
        tail_word = {16'h0707, 8'hFD, fcs_done[31:24]};
        tail_ctrl = 4'b1110;
      end
      2'd1: begin
        tail_word = {8'h07, 8'hFD, fcs_done[31:16]};
        tail_ctrl = 4'b1100;
      end
      2'd2: begin
        tail_word = {8'hFD, fcs_done[31:8]};
        tail_ctrl = 4'b1000;
      end
      default: begin
        tail_word = fcs_done;
        tail_ctrl = 4'b0000;
      end
    endcase
  end

  always @(*) begin
    next_word = IDLE_WORD;
    next_ctrl = 4'b1111;
    case (state)
      IDLE: begin
        if (start) begin
          next_word = START_WORD;
          next_ctrl = 4'b0001;
        end
      end
      PREAMBLE: begin
        if (abort) begin
          next_word = ERROR_WORD;
        end else begin
          next_word = PREAMBLE_WORD;
          next_ctrl = 4'b0000;
        end
      end
      DATA: begin
        if (abort || underrun || bad_end) begin
          next_word = ERROR_WORD;
        end else begin
          next_word = data_word;
          next_ctrl = 4'b0000;
        end
      end
      TAIL: begin
        next_word = tail_word;
        next_ctrl = tail_ctrl;
      end
      TERM: begin
        next_word = TERM_WORD;
      end
      default: begin
        next_word = IDLE_WORD;
      end
    endcase
  end

  // launch flops
  reg [31:0] launch_data;
  reg [3:0]  launch_ctrl;

  always @(posedge clk) begin
    if (!rst_n) begin
      launch_data <= IDLE_WORD;
      launch_ctrl <= 4'b1111;
    end else begin
      launch_data <= next_word;
      launch_ctrl <= next_ctrl;
    end
  end

  assign tx_data = launch_data;
  assign tx_ctrl = launch_ctrl;

  // forwarded clock
  // The negedge flop sees the reset release half a cycle before the posedge flop does, so
  // both starting at 0 gives a first rising edge of tx_fwd at a falling edge of clk.
  reg fwd_rise;
  reg fwd_fall;

  always @(posedge clk) begin
    if (!rst_n) begin
      fwd_rise <= 1'b0;
    end else begin
      fwd_rise <= ~fwd_rise;
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      fwd_fall <= 1'b0;
    end else begin
      fwd_fall <= ~fwd_fall;
    end
  end

  assign tx_fwd = fwd_rise ^ fwd_fall;

endmodule
