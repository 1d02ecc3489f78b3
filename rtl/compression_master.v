// Collects the permanence points of sync frames from the four lanes and the ring, one slot
// per master, as offsets from the opening of the acceptance window. Two slot banks hold the
// current and the next window. When the window closes we sort the current bank and take
// the fault-tolerant midpoint of its valid values as the correction.
module compression_master (
  input          clk,
  input          rst_n,
  input  [31:0]  sync_time,
  input          enable,
  input  [31:0]  cycle_len,
  input  [31:0]  int_cycle,
  input  [31:0]  open_time,
  input  [31:0]  window,
  input  [31:0]  close_lat,
  input  [31:0]  max_delay,
  input  [31:0]  expect_point,
  input  [4:0]   sy_valid,
  input  [14:0]  sy_master,
  input  [159:0] sy_rx_time,
  input  [159:0] sy_tc,
  output [15:0]  sync_corr,
  output         sync_corr_valid,
  output [15:0]  result_corr,
  output [3:0]   result_n,
  output         ev_late,
  output         ev_out_of_window,
  output         ev_correction
);

  // The close is detected this many cycles after sync_time passes the close point, so
  // the point is kept early by the same amount.
  localparam DETECT_LAG = 32'd3;

  localparam OP_SETUP_DELAY = 3'd0;
  localparam OP_SETUP_OPEN  = 3'd1;
  localparam OP_SETUP_LAT   = 3'd2;
  localparam OP_SETUP_LAG   = 3'd3;
  localparam OP_NEXT_DELAY  = 3'd4;
  localparam OP_NEXT_CLOSE  = 3'd5;

  localparam KIND_CURRENT = 2'd0;
  localparam KIND_NEXT    = 2'd1;
  localparam KIND_LATE    = 2'd2;
  localparam KIND_OUTSIDE = 2'd3;

  // local copies of time and settings
  // The settings are static and come from the far side of the die, so they are registered
  // on arrival. The close detection below is one stage shorter to make up for the
  // register on sync_time.
  reg  [31:0] sync_q;
  reg  [31:0] cycle_len_q;
  reg  [31:0] int_cycle_q;
  reg  [31:0] open_time_q;
  reg  [31:0] window_q;
  reg  [31:0] close_lat_q;
  reg  [31:0] max_delay_q;
  reg  [31:0] expect_q;

  always @(posedge clk) begin
    sync_q      <= sync_time;
    cycle_len_q <= cycle_len;
    int_cycle_q <= int_cycle;
    open_time_q <= open_time;
    window_q    <= window;
    close_lat_q <= close_lat;
    max_delay_q <= max_delay;
    expect_q    <= expect_point;
  end

  // derived settings
  // They are summed in two halves with the carry taken from the previous cycle. The
  // settings are static, so the sums settle within four cycles of a change.
  reg  [16:0] cycle_minus_int_low;
  reg  [15:0] cycle_minus_int_high;
  reg  [16:0] int_plus_window_low;
  reg  [16:0] int_plus_window_high;
  reg  [16:0] past_end_low;
  reg  [16:0] past_end_high;
  wire [31:0] cycle_minus_int;
  wire [32:0] int_plus_window;
  wire [32:0] past_end;

  always @(posedge clk) begin
    cycle_minus_int_low  <= {1'b0, cycle_len_q[15:0]} - {1'b0, int_cycle_q[15:0]};
    cycle_minus_int_high <= cycle_len_q[31:16] - int_cycle_q[31:16] - {15'd0, cycle_minus_int_low[16]};
    int_plus_window_low  <= {1'b0, int_cycle_q[15:0]} + {1'b0, window_q[15:0]};
    int_plus_window_high <= {1'b0, int_cycle_q[31:16]} + {1'b0, window_q[31:16]} + {16'd0, int_plus_window_low[16]};
    past_end_low         <= {1'b0, cycle_minus_int_low[15:0]} + {1'b0, window_q[15:0]};
    past_end_high        <= {1'b0, cycle_minus_int_high} + {1'b0, window_q[31:16]} + {16'd0, past_end_low[16]};
  end

  assign cycle_minus_int = {cycle_minus_int_high, cycle_minus_int_low[15:0]};
  assign int_plus_window = {int_plus_window_high, int_plus_window_low[15:0]};
  assign past_end        = {past_end_high, past_end_low[15:0]};

  // enable
  reg  enable_q;
  wire start;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  assign start = enable & ~enable_q;

  // window state
  // Both are kept mod cycle_len. delay_base is max_delay - open_k, so a frame's offset in
  // the window is rx_time - tc + delay_base. close_point is open_k + window + close_lat
  // - DETECT_LAG.
  reg  [31:0] delay_base;
  reg  [31:0] close_point;
  reg         running;
  reg         bank_epoch;
  reg         base_epoch;
  reg         close_now;

  // mod-cycle sequencer
  // open_time, max_delay and close_lat are read only when enable rises, so a change to
  // them takes effect at the next enable.
  reg  [2:0]  seq_op;
  reg         seq_active;
  reg         seq_reduce;
  reg  [32:0] seq_sum;
  reg  [31:0] seq_x;
  reg  [31:0] seq_y;
  reg         seq_sub;
  wire [32:0] seq_fix;
  wire        seq_use_fix;
  wire [31:0] seq_result;

  always @(*) begin
    case (seq_op)
      OP_SETUP_DELAY: begin
        seq_x   = max_delay_q;
        seq_y   = open_time_q;
        seq_sub = 1'b1;
      end
      OP_SETUP_OPEN: begin
        seq_x   = open_time_q;
        seq_y   = window_q;
        seq_sub = 1'b0;
      end
      OP_SETUP_LAT: begin
        seq_x   = close_point;
        seq_y   = close_lat_q;
        seq_sub = 1'b0;
      end
      OP_SETUP_LAG: begin
        seq_x   = close_point;
        seq_y   = DETECT_LAG;
        seq_sub = 1'b1;
      end
      OP_NEXT_DELAY: begin
        seq_x   = delay_base;
        seq_y   = int_cycle_q;
        seq_sub = 1'b1;
      end
      default: begin
        seq_x   = close_point;
        seq_y   = int_cycle_q;
        seq_sub = 1'b0;
      end
    endcase
  end

  // Each step is one add or subtract, then one conditional correction by cycle_len. Every
  // operand is below cycle_len, so bit 32 is the sign of a difference.
  assign seq_fix     = seq_sub ? seq_sum + {1'b0, cycle_len_q} : seq_sum - {1'b0, cycle_len_q};
  assign seq_use_fix = seq_sub ? seq_sum[32] : ~seq_fix[32];
  assign seq_result  = seq_use_fix ? seq_fix[31:0] : seq_sum[31:0];

  always @(posedge clk) begin
    seq_sum <= seq_sub ? {1'b0, seq_x} - {1'b0, seq_y} : {1'b0, seq_x} + {1'b0, seq_y};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      seq_op     <= OP_SETUP_DELAY;
      seq_active <= 1'b0;
      seq_reduce <= 1'b0;
      running    <= 1'b0;
    end else if (!enable) begin
      seq_active <= 1'b0;
      seq_reduce <= 1'b0;
      running    <= 1'b0;
    end else if (start) begin
      seq_op     <= OP_SETUP_DELAY;
      seq_active <= 1'b1;
      seq_reduce <= 1'b0;
      running    <= 1'b0;
    end else if (close_now) begin
      seq_op     <= OP_NEXT_DELAY;
      seq_active <= 1'b1;
      seq_reduce <= 1'b0;
    end else if (seq_active) begin
      seq_reduce <= ~seq_reduce;
      if (seq_reduce) begin
        if (seq_op == OP_SETUP_LAG || seq_op == OP_NEXT_CLOSE) begin
          seq_active <= 1'b0;
          running    <= 1'b1;
        end else begin
          seq_op <= seq_op + 3'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (seq_active && seq_reduce) begin
      if (seq_op == OP_SETUP_DELAY || seq_op == OP_NEXT_DELAY) begin
        delay_base <= seq_result;
      end else begin
        close_point <= seq_result;
      end
    end
  end

  // Frames whose offset was taken against the old delay_base carry the old epoch, and
  // the slot stage sees that a close came in between.
  always @(posedge clk) begin
    if (!rst_n || start) begin
      base_epoch <= 1'b0;
    end else if (seq_active && seq_reduce && (seq_op == OP_NEXT_DELAY)) begin
      base_epoch <= bank_epoch;
    end
  end

  // close detection
  // A negative difference is compared with half_int - cycle_len rather than wrapped first.
  reg         [32:0] close_diff;
  reg         [31:0] half_int;
  reg         [17:0] wrap_limit_low;
  reg         [16:0] wrap_limit_high;
  wire signed [33:0] wrap_limit;
  reg         [1:0]  settle;
  wire signed [33:0] close_diff_wide;
  wire               close_near;
  wire               detect_ok;

  always @(posedge clk) begin
    half_int        <= {1'b0, int_cycle_q[31:1]};
    wrap_limit_low  <= {1'b0, int_cycle_q[17:1]} - {1'b0, cycle_len_q[16:0]};
    wrap_limit_high <= {3'd0, int_cycle_q[31:18]} - {2'd0, cycle_len_q[31:17]} - {16'd0, wrap_limit_low[17]};
    close_diff      <= {1'b0, sync_q} - {1'b0, close_point};
  end

  assign wrap_limit      = {wrap_limit_high, wrap_limit_low[16:0]};
  assign close_diff_wide = {close_diff[32], close_diff};
  assign close_near      = close_diff[32] ? (close_diff_wide < wrap_limit) : (close_diff[31:0] < half_int);

  // The detection pipeline holds stale distances for a few cycles after close_point moves.
  always @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd3;
    end else if (seq_active) begin
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  assign detect_ok = running & ~seq_active & (settle == 2'd0) & ~close_now;

  // A close is taken while sync_time is less than half an integration cycle past the
  // close point, so a step of sync_time over the point cannot leave the window open.
  always @(posedge clk) begin
    if (!rst_n) begin
      close_now <= 1'b0;
    end else begin
      close_now <= detect_ok & close_near;
    end
  end

  // input holding
  // The pick of the next frame is registered with the hold flags, so the select of the
  // stage 1 multiplexer comes straight from flops.
  reg  [4:0]  hold_valid;
  reg  [4:0]  pick;
  reg  [2:0]  hold_master [0:4];
  reg  [31:0] hold_rx [0:4];
  reg  [31:0] hold_tc [0:4];
  wire [4:0]  hold_next;

  assign hold_next = sy_valid | (hold_valid & ~pick);

  always @(posedge clk) begin
    if (!rst_n || !running) begin
      hold_valid <= 5'd0;
      pick       <= 5'd0;
    end else begin
      hold_valid <= hold_next;
      pick       <= hold_next & ~{hold_next[3:0], 1'b0} & ~{hold_next[2:0], 2'b0}
                  & ~{hold_next[1:0], 3'b0} & ~{hold_next[0], 4'b0};
    end
  end

  genvar source;

  generate
    for (source = 0; source < 5; source = source + 1) begin : g_hold
      always @(posedge clk) begin
        if (sy_valid[source]) begin
          hold_master[source] <= sy_master[3*source +: 3];
          hold_rx[source]     <= sy_rx_time[32*source +: 32];
          hold_tc[source]     <= sy_tc[32*source +: 32];
        end
      end
    end
  endgenerate

  // stage 1: one frame a cycle, receive time less transparent clock
  reg         s1_valid;
  reg  [2:0]  s1_master;
  reg  [32:0] s1_gap;
  wire [31:0] picked_rx;
  wire [31:0] picked_tc;

  assign picked_rx = ({32{pick[0]}} & hold_rx[0]) | ({32{pick[1]}} & hold_rx[1])
                   | ({32{pick[2]}} & hold_rx[2]) | ({32{pick[3]}} & hold_rx[3])
                   | ({32{pick[4]}} & hold_rx[4]);
  assign picked_tc = ({32{pick[0]}} & hold_tc[0]) | ({32{pick[1]}} & hold_tc[1])
                   | ({32{pick[2]}} & hold_tc[2]) | ({32{pick[3]}} & hold_tc[3])
                   | ({32{pick[4]}} & hold_tc[4]);

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= |pick;
    end
  end

  always @(posedge clk) begin
    s1_master <= ({3{pick[0]}} & hold_master[0]) | ({3{pick[1]}} & hold_master[1])
               | ({3{pick[2]}} & hold_master[2]) | ({3{pick[3]}} & hold_master[3])
               | ({3{pick[4]}} & hold_master[4]);
    s1_gap    <= {1'b0, picked_rx} - {1'b0, picked_tc};
  end

  // stage 2: offset before the wrap
  reg         s2_valid;
  reg  [2:0]  s2_master;
  reg         s2_epoch;
  reg  [33:0] s2_offset;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always @(posedge clk) begin
    s2_master <= s1_master;
    s2_epoch  <= base_epoch;
    s2_offset <= {s1_gap[32], s1_gap} + {2'd0, delay_base};
  end

  // stage 3: offset mod cycle_len
  reg         s3_valid;
  reg  [2:0]  s3_master;
  reg         s3_epoch;
  reg  [31:0] s3_offset;
  wire [31:0] offset_up;
  wire [32:0] offset_down;

  // A positive offset is below 2 * cycle_len, so 33 bits hold its difference with the sign.
  assign offset_up   = s2_offset[31:0] + cycle_len_q;
  assign offset_down = s2_offset[32:0] - {1'b0, cycle_len_q};

  always @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always @(posedge clk) begin
    s3_master <= s2_master;
    s3_epoch  <= s2_epoch;
    if (s2_offset[33]) begin
      s3_offset <= offset_up;
    end else if (!offset_down[32]) begin
      s3_offset <= offset_down[31:0];
    end else begin
      s3_offset <= s2_offset[31:0];
    end
  end

  // stage 4: which window
  // Only the window before the current one counts as late, because it is the last one
  // closed. A point in the gap after it, or further back, belongs to no window.
  reg         s4_valid;
  reg  [2:0]  s4_master;
  reg         s4_epoch;
  reg  [1:0]  s4_kind;
  reg  [31:0] s4_value;
  wire        in_current;
  wire        in_next;
  wire        in_past;

  assign in_current = s3_offset < window_q;
  assign in_next    = (s3_offset >= int_cycle_q) & ({1'b0, s3_offset} < int_plus_window);
  assign in_past    = (s3_offset >= cycle_minus_int) & ({1'b0, s3_offset} < past_end);

  always @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always @(posedge clk) begin
    s4_master <= s3_master;
    s4_epoch  <= s3_epoch;
    s4_value  <= in_current ? s3_offset : s3_offset - int_cycle_q;
    if (in_current) begin
      s4_kind <= KIND_CURRENT;
    end else if (in_next) begin
      s4_kind <= KIND_NEXT;
    end else if (in_past) begin
      s4_kind <= KIND_LATE;
    end else begin
      s4_kind <= KIND_OUTSIDE;
    end
  end

  // stage 5: slot write
  // A frame for the current window that meets the close, or comes after it, is late.
  // One for the next window goes to the bank after its own epoch, which is the current
  // bank once the close has passed.
  reg  [31:0] slot_value [0:15];
  reg  [15:0] slot_valid;
  reg         late_q;
  reg         outside_q;
  wire        s4_take;
  wire        s4_current_ok;
  wire [15:0] slot_write;
  wire [3:0]  slot_index;

  assign s4_take       = s4_valid & running;
  assign s4_current_ok = (s4_epoch == bank_epoch) & ~close_now;
  assign slot_index    = {(s4_kind == KIND_CURRENT) ? s4_epoch : ~s4_epoch, s4_master};
  assign slot_write    = {15'd0, s4_take & (((s4_kind == KIND_CURRENT) & s4_current_ok)
                                           | (s4_kind == KIND_NEXT))} << slot_index;

  genvar slot;

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
      always @(posedge clk) begin
        if (slot_write[slot]) begin
          slot_value[slot] <= s4_value;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || start) begin
      slot_valid <= 16'd0;
      bank_epoch <= 1'b0;
    end else if (close_now) begin
      slot_valid <= (slot_valid | slot_write) & (bank_epoch ? 16'h00ff : 16'hff00);
      bank_epoch <= ~bank_epoch;
    end else begin
      slot_valid <= slot_valid | slot_write;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      late_q    <= 1'b0;
      outside_q <= 1'b0;
    end else begin
      late_q    <= s4_take & ((s4_kind == KIND_LATE) | ((s4_kind == KIND_CURRENT) & ~s4_current_ok));
      outside_q <= s4_take & (s4_kind == KIND_OUTSIDE);
    end
  end

  assign ev_late          = late_q;
  assign ev_out_of_window = outside_q;

  // sort network
  // Keys are {invalid, value}, so empty slots sort last. Layer k of the odd-even merge
  // network runs in step k, in place: a key takes its partner's value when the pair is
  // out of order, which needs one comparator a pair and no separate min and max.
  reg  [3:0]  sort_step;
  reg  [32:0] key [0:7];
  wire [32:0] bank_key [0:7];
  wire [6:1]  layer;
  wire        swap01, swap23, swap45, swap67;
  wire        swap02, swap13, swap46, swap57;
  wire        swap12, swap56;
  wire        swap04, swap15, swap26, swap37;
  wire        swap24, swap35;
  wire        swap34;
  wire        take01, take23, take45, take67;
  wire        take02, take13, take46, take57;
  wire        take12, take56;
  wire        take04, take15, take26, take37;
  wire        take24, take35;
  wire        take34;

  // An empty slot enters as {1, 0}. Its value was never written, or is left from an
  // older window, and must not reach a compare, because one unknown bit there makes the
  // whole sort unknown in a four-state simulation.
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_bank_key
      wire        bank_valid;
      wire [31:0] bank_value;

      assign bank_valid     = bank_epoch ? slot_valid[slot + 8] : slot_valid[slot];
      assign bank_value     = bank_epoch ? slot_value[slot + 8] : slot_value[slot];
      assign bank_key[slot] = {~bank_valid, bank_value & {32{bank_valid}}};
    end
  endgenerate

  assign layer = {sort_step == 4'd6, sort_step == 4'd5, sort_step == 4'd4,
                  sort_step == 4'd3, sort_step == 4'd2, sort_step == 4'd1};

  assign swap01 = key[1] < key[0];
  assign swap23 = key[3] < key[2];
  assign swap45 = key[5] < key[4];
  assign swap67 = key[7] < key[6];
  assign swap02 = key[2] < key[0];
  assign swap13 = key[3] < key[1];
  assign swap46 = key[6] < key[4];
  assign swap57 = key[7] < key[5];
  assign swap12 = key[2] < key[1];
  assign swap56 = key[6] < key[5];
  assign swap04 = key[4] < key[0];
  assign swap15 = key[5] < key[1];
  assign swap26 = key[6] < key[2];
  assign swap37 = key[7] < key[3];
  assign swap24 = key[4] < key[2];
  assign swap35 = key[5] < key[3];
  assign swap34 = key[4] < key[3];

  assign take01 = swap01 & layer[1];
  assign take23 = swap23 & layer[1];
  assign take45 = swap45 & layer[1];
  assign take67 = swap67 & layer[1];
  assign take02 = swap02 & layer[2];
  assign take13 = swap13 & layer[2];
  assign take46 = swap46 & layer[2];
  assign take57 = swap57 & layer[2];
  assign take12 = swap12 & (layer[3] | layer[6]);
  assign take56 = swap56 & (layer[3] | layer[6]);
  assign take04 = swap04 & layer[4];
  assign take15 = swap15 & layer[4];
  assign take26 = swap26 & layer[4];
  assign take37 = swap37 & layer[4];
  assign take24 = swap24 & layer[5];
  assign take35 = swap35 & layer[5];
  assign take34 = swap34 & layer[6];

  always @(posedge clk) begin
    if (close_now) begin
      key[0] <= bank_key[0];
      key[1] <= bank_key[1];
      key[2] <= bank_key[2];
      key[3] <= bank_key[3];
      key[4] <= bank_key[4];
      key[5] <= bank_key[5];
      key[6] <= bank_key[6];
      key[7] <= bank_key[7];
    end else begin
      key[0] <= ({33{take01}} & key[1]) | ({33{take02}} & key[2]) | ({33{take04}} & key[4])
              | ({33{~(take01 | take02 | take04)}} & key[0]);
      key[1] <= ({33{take01}} & key[0]) | ({33{take13}} & key[3]) | ({33{take12}} & key[2])
              | ({33{take15}} & key[5]) | ({33{~(take01 | take13 | take12 | take15)}} & key[1]);
      key[2] <= ({33{take23}} & key[3]) | ({33{take02}} & key[0]) | ({33{take12}} & key[1])
              | ({33{take26}} & key[6]) | ({33{take24}} & key[4])
              | ({33{~(take23 | take02 | take12 | take26 | take24)}} & key[2]);
      key[3] <= ({33{take23}} & key[2]) | ({33{take13}} & key[1]) | ({33{take37}} & key[7])
              | ({33{take35}} & key[5]) | ({33{take34}} & key[4])
              | ({33{~(take23 | take13 | take37 | take35 | take34)}} & key[3]);
      key[4] <= ({33{take45}} & key[5]) | ({33{take46}} & key[6]) | ({33{take04}} & key[0])
              | ({33{take24}} & key[2]) | ({33{take34}} & key[3])
              | ({33{~(take45 | take46 | take04 | take24 | take34)}} & key[4]);
      key[5] <= ({33{take45}} & key[4]) | ({33{take57}} & key[7]) | ({33{take56}} & key[6])
              | ({33{take15}} & key[1]) | ({33{take35}} & key[3])
              | ({33{~(take45 | take57 | take56 | take15 | take35)}} & key[5]);
      key[6] <= ({33{take67}} & key[7]) | ({33{take46}} & key[4]) | ({33{take56}} & key[5])
              | ({33{take26}} & key[2]) | ({33{~(take67 | take46 | take56 | take26)}} & key[6]);
      key[7] <= ({33{take67}} & key[6]) | ({33{take57}} & key[5]) | ({33{take37}} & key[3])
              | ({33{~(take67 | take57 | take37)}} & key[7]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !enable) begin
      sort_step <= 4'd0;
    end else if (close_now) begin
      sort_step <= 4'd1;
    end else if (sort_step == 4'd9) begin
      sort_step <= 4'd0;
    end else if (sort_step != 4'd0) begin
      sort_step <= sort_step + 4'd1;
    end
  end

  // count and midpoint ranks
  reg  [3:0] valid_count;
  reg  [2:0] low_rank;
  reg  [2:0] high_rank;

  always @(posedge clk) begin
    if (sort_step == 4'd1) begin
      valid_count <= {3'd0, ~key[0][32]} + {3'd0, ~key[1][32]} + {3'd0, ~key[2][32]} + {3'd0, ~key[3][32]}
                   + {3'd0, ~key[4][32]} + {3'd0, ~key[5][32]} + {3'd0, ~key[6][32]} + {3'd0, ~key[7][32]};
    end
  end

  // low_rank is f = (n - 1) / 3 and high_rank is n - 1 - f
  always @(posedge clk) begin
    if (sort_step == 4'd2) begin
      case (valid_count)
        4'd2: begin
          low_rank  <= 3'd0;
          high_rank <= 3'd1;
        end
        4'd3: begin
          low_rank  <= 3'd0;
          high_rank <= 3'd2;
        end
        4'd4: begin
          low_rank  <= 3'd1;
          high_rank <= 3'd2;
        end
        4'd5: begin
          low_rank  <= 3'd1;
          high_rank <= 3'd3;
        end
        4'd6: begin
          low_rank  <= 3'd1;
          high_rank <= 3'd4;
        end
        4'd7: begin
          low_rank  <= 3'd2;
          high_rank <= 3'd4;
        end
        4'd8: begin
          low_rank  <= 3'd2;
          high_rank <= 3'd5;
        end
        default: begin
          low_rank  <= 3'd0;
          high_rank <= 3'd0;
        end
      endcase
    end
  end

  // correction
  // The halves are added with the carry of the two low bits, which is the floor of the
  // mean without a wider sum. The expected point is taken off in the next cycle.
  reg  [32:0] mean;
  reg  [33:0] corr_wide;
  wire [31:0] low_value;
  wire [31:0] high_value;
  wire        corr_fits;
  wire [15:0] corr_saturated;

  assign low_value  = key[low_rank][31:0];
  assign high_value = key[high_rank][31:0];

  always @(posedge clk) begin
    mean      <= {1'b0, low_value[31:1]} + {1'b0, high_value[31:1]} + {32'd0, low_value[0] & high_value[0]};
    corr_wide <= {1'b0, mean} - {2'd0, expect_q};
  end

  assign corr_fits      = (corr_wide[33:15] == {19{1'b0}}) | (corr_wide[33:15] == {19{1'b1}});
  assign corr_saturated = corr_fits ? corr_wide[15:0] : (corr_wide[33] ? 16'h8000 : 16'h7fff);

  // outputs
  reg  [15:0] sync_corr_q;
  reg         sync_corr_valid_q;
  reg  [15:0] result_corr_q;
  reg  [3:0]  result_n_q;
  reg         correction_q;
  wire        result_ready;

  assign result_ready = (sort_step == 4'd9) & (valid_count != 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      sync_corr_q       <= 16'd0;
      sync_corr_valid_q <= 1'b0;
      result_corr_q     <= 16'd0;
      result_n_q        <= 4'd0;
      correction_q      <= 1'b0;
    end else begin
      sync_corr_valid_q <= result_ready;
      correction_q      <= result_ready;
      if (result_ready) begin
        sync_corr_q   <= corr_saturated;
        result_corr_q <= corr_saturated;
        result_n_q    <= valid_count;
      end
    end
  end

  assign sync_corr       = sync_corr_q;
  assign sync_corr_valid = sync_corr_valid_q;
  assign result_corr     = result_corr_q;
  assign result_n        = result_n_q;
  assign ev_correction   = correction_q;

endmodule
