// Transaction-level reference model of the switch slice
`timescale 1ns/1ps

package ttsw_model_pkg;

  typedef byte unsigned byte_q[$];
  typedef longint long_q[$];

  localparam int CLASS_TT   = 0;
  localparam int CLASS_RC   = 1;
  localparam int CLASS_BE   = 2;
  localparam int CLASS_SYNC = 3;

  localparam int SOURCE_RING = 4;
  localparam int DEST_RING   = 4;

  // Where a frame ends up according to the model
  typedef enum int {
    FATE_FORWARD,
    FATE_RX_ERROR,
    FATE_UNKNOWN_VL,
    FATE_POLICED,
    FATE_DISABLED,
    FATE_NO_DEST,
    FATE_RING_DROP,
    FATE_REFUSED
  } fate_t;

  // Deterministic generator, so a seed gives the same run in every simulator
  class prng;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 32'h1234_5678;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int lo, int hi);
      return lo + int'(next() % (hi - lo + 1));
    endfunction
  endclass

  // Ethernet FCS
  function automatic bit [31:0] crc32(byte unsigned data[$]);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc = crc ^ {24'h0, data[i]};
      for (int k = 0; k < 8; k++) begin
        if (crc[0]) crc = (crc >> 1) ^ 32'hEDB8_8320;
        else crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // Buffer of BANKS = 6 banks of 64 pages, of which every receive lane holds one in hand
  localparam int PAGES = 384;
  localparam int HANDS = 4;
  localparam int SHARED_PAGES = PAGES - HANDS;
  localparam int LANE_RESERVE = 24;
  localparam int RING_BUBBLE = 24;
  localparam int BE_FLOOR = 124;

  function automatic int pages_of(int length);
    return (16 + length + 63) / 64;
  endfunction

  // Unreserved pages that must remain after a frame's own reservation or page
  function automatic int admission_floor(bit from_ring, int cls, bit ring_dest);
    if (from_ring) return cls == CLASS_BE ? BE_FLOOR : 0;
    return (cls == CLASS_BE ? BE_FLOOR : LANE_RESERVE) + (ring_dest ? RING_BUBBLE : 0);
  endfunction

  // Header decision. A lane TT, RC or sync frame reserves 24 pages, a ring frame only its
  // own, and a lane BE frame is let in when one page would keep its floor.
  function automatic bit admitted(int unreserved, bit from_ring, int cls, bit ring_dest, int length);
    int reserve;
    if (from_ring) reserve = pages_of(length);
    else if (cls == CLASS_BE) reserve = 1;
    else reserve = LANE_RESERVE;
    return unreserved - reserve >= admission_floor(from_ring, cls, ring_dest);
  endfunction

  // Pages of one lane frame, sent alone, and the lane's hand after it. Every page a frame
  // takes asks for the next one, the last into the hand, and a frame that found its hand
  // empty first asks for its own first page, to at most 24 asks. A BE ask is granted only
  // while the unreserved pages after it keep the floor. A BE frame refused a page it needs
  // is dropped and gives back what it took, and its hand stays empty. The result is the
  // unreserved count while the frame is held.
  function automatic void lane_frame_pages(input int unreserved, input int cls, input bit ring_dest, input int length,
                                           inout bit hand_full, output bit header_ok, output bit stored, output int left);
    int pages;
    int asks;
    int granted;
    int needed;
    pages = pages_of(length);
    asks = hand_full ? pages : (pages + 1 > LANE_RESERVE ? LANE_RESERVE : pages + 1);
    needed = hand_full ? pages - 1 : pages;
    header_ok = admitted(unreserved, 1'b0, cls, ring_dest, length);
    stored = 0;
    left = unreserved;
    if (!header_ok) return;
    if (cls != CLASS_BE) begin
      stored = 1;
      left = unreserved - asks;
      hand_full = hand_full || pages < LANE_RESERVE;
      return;
    end
    granted = unreserved - admission_floor(1'b0, cls, ring_dest);
    if (granted > asks) granted = asks;
    if (granted >= needed) begin
      stored = 1;
      left = unreserved - granted;
      hand_full = granted > needed;
    end else begin
      left = unreserved + (hand_full ? 1 : 0);
      hand_full = 0;
    end
  endfunction

  function automatic int popcount5(bit [4:0] v);
    return int'(v[0]) + int'(v[1]) + int'(v[2]) + int'(v[3]) + int'(v[4]);
  endfunction

  // Ring header word
  function automatic bit [127:0] make_header(bit [15:0] mask, bit [3:0] src_port, int length, int cls,
                                              int vl, bit [31:0] rx_time, bit [31:0] tc_cycles,
                                              int master, bit master_ok);
    bit [127:0] h;
    h = '0;
    h[15:0]    = mask;
    h[19:16]   = src_port;
    h[30:20]   = 11'(length);
    h[32:31]   = 2'(cls);
    h[42:33]   = 10'(vl);
    h[74:43]   = rx_time;
    h[106:75]  = tc_cycles;
    h[109:107] = 3'(master);
    h[110]     = master_ok;
    return h;
  endfunction

  function automatic int words_of(int length);
    return (length + 15) / 16;
  endfunction

  function automatic bit [127:0] data_word(byte unsigned data[$], int index);
    bit [127:0] w;
    w = '0;
    for (int n = 0; n < 16; n++) begin
      if (16 * index + n < data.size()) w[8*n +: 8] = data[16 * index + n];
    end
    return w;
  endfunction

  // Transparent clock in 2^-16 ns to core cycles
  function automatic bit [31:0] tc_to_cycles(bit [63:0] tc);
    bit [31:0] ns;
    ns = tc[47:16];
    return ns - (ns >> 4);
  endfunction

  // One frame as the bench sent it, and what the model expects of it
  class frame_rec;
    int          id;
    int          source;
    byte unsigned data[$];
    int          cls;
    int          vl;
    fate_t       fate;
    bit [3:0]    lanes;
    bit [15:0]   ring_mask;
    bit [3:0]    lane_may_drop;
    bit          ring_may_drop;
    bit [3:0]    lane_seen;
    bit          ring_seen;
    bit [3:0]    lane_skipped;
    bit          ring_skipped;
    int          stream_seq;
    bit [127:0]  header_in;
    bit          sent;
    longint      start_cycle;
    longint      end_cycle;
    longint      start_sync_abs;
    longint      end_sync_abs;
    int          epoch;
    bit          uncertain;
    bit          reset_loss;
    bit          is_sync;
    int          master;
    bit          master_ok;
    bit [31:0]   tc_cycles;
    bit          rx_time_known;
    bit [31:0]   rx_time;
    longint      tx_start_cycle[5];
    longint      tx_start_sync_abs[5];

    function new();
      id = 0;
      source = 0;
      cls = CLASS_BE;
      vl = 0;
      fate = FATE_FORWARD;
      lanes = 0;
      ring_mask = 0;
      lane_may_drop = 0;
      ring_may_drop = 0;
      lane_seen = 0;
      ring_seen = 0;
      lane_skipped = 0;
      ring_skipped = 0;
      stream_seq = 0;
      header_in = '0;
      sent = 0;
      start_cycle = -1;
      end_cycle = -1;
      start_sync_abs = -1;
      end_sync_abs = -1;
      epoch = 0;
      uncertain = 0;
      reset_loss = 0;
      is_sync = 0;
      master = 0;
      master_ok = 0;
      tc_cycles = 0;
      rx_time_known = 0;
      rx_time = 0;
      foreach (tx_start_cycle[k]) tx_start_cycle[k] = -1;
      foreach (tx_start_sync_abs[k]) tx_start_sync_abs[k] = -1;
    endfunction

    function int tag();
      return (int'(data[45]) << 16) | (int'(data[46]) << 8) | int'(data[47]);
    endfunction

    function bit goes_to(int dest);
      if (fate != FATE_FORWARD) return 0;
      if (dest == DEST_RING) return ring_mask != 0;
      return lanes[dest];
    endfunction

    function bit may_drop(int dest);
      if (dest == DEST_RING) return ring_may_drop;
      return lane_may_drop[dest];
    endfunction

    function bit seen(int dest);
      if (dest == DEST_RING) return ring_seen;
      return lane_seen[dest];
    endfunction

    function void set_may_drop_all();
      lane_may_drop = 4'hF;
      ring_may_drop = 1;
    endfunction
  endclass

  // Frames of one source and class toward one destination, in sending order
  class stream_q;
    frame_rec frames[$];
  endclass

  // Leaky bucket of one VL held as an interval, because the engine's tick phase and
  // the exact policing cycle are not visible at the pins
  class bucket_state;
    longint credit_lo;
    longint credit_hi;
    longint stamp_lo;
    longint stamp_hi;
    bit     known;

    function new();
      credit_lo = 0;
      credit_hi = 0;
      stamp_lo = 0;
      stamp_hi = 0;
      known = 0;
    endfunction
  endclass

  class ttsw_model;
    int          slice;
    bit [31:0]   ct_marker;
    bit [4:0]    ctrl;
    bit [15:0]   be_mask[4];
    bit [63:0]   desc[int];
    bucket_state bucket[int];
    int          next_id;
    int          stream_next[int];
    frame_rec    frames[int];

    function new(int slice_id);
      slice = slice_id;
      next_id = 1;
      reset_core();
    endfunction

    // Registers return to their reset values; tables in SRAM keep their contents
    function void reset_core();
      ct_marker = 32'hABAD_BABE;
      ctrl = 5'h1F;
      foreach (be_mask[i]) be_mask[i] = 16'h0;
      foreach (bucket[k]) bucket[k].known = 0;
    endfunction

    function bit [15:0] own_ports();
      return 16'hF << (4 * slice);
    endfunction

    function bit [63:0] make_desc(bit [15:0] mask, int cls, bit valid, int max_length, int cost, int cap_bytes);
      bit [63:0] d;
      d = '0;
      d[15:0]  = mask;
      d[17:16] = 2'(cls);
      d[18]    = valid;
      d[29:19] = 11'(max_length);
      d[45:30] = 16'(cost);
      d[57:46] = 12'(cap_bytes);
      return d;
    endfunction

    function longint cap_ticks(int vl);
      longint cap;
      cap = longint'(desc[vl][45:30]) * longint'(desc[vl][57:46]);
      if (cap > 24'hFF_FFFF) cap = 24'hFF_FFFF;
      return cap;
    endfunction

    // Bucket written over AHB with a stamp that reads as stale, so the credit holds exactly
    function void bucket_written(int vl, longint credit, longint cycle_lo, longint cycle_hi);
      if (!bucket.exists(vl)) bucket[vl] = new();
      bucket[vl].credit_lo = credit;
      bucket[vl].credit_hi = credit;
      bucket[vl].stamp_lo = cycle_lo;
      bucket[vl].stamp_hi = cycle_hi;
      bucket[vl].known = 1;
    endfunction

    // Policing decision: 1 pass, 0 drop, -1 the interval straddles the cost
    function int police(int vl, int length, longint cycle_lo, longint cycle_hi);
      bucket_state b;
      longint need;
      longint gain_lo;
      longint gain_hi;
      longint cap;
      if (!bucket.exists(vl) || !bucket[vl].known) return -1;
      b = bucket[vl];
      cap = cap_ticks(vl);
      gain_lo = (cycle_lo - b.stamp_hi) / 32 - 1;
      gain_hi = (cycle_hi - b.stamp_lo) / 32 + 1;
      if (gain_lo < 0) gain_lo = 0;
      b.credit_lo = b.credit_lo + gain_lo;
      b.credit_hi = b.credit_hi + gain_hi;
      if (b.credit_lo > cap) b.credit_lo = cap;
      if (b.credit_hi > cap) b.credit_hi = cap;
      b.stamp_lo = cycle_lo;
      b.stamp_hi = cycle_hi;
      need = longint'(desc[vl][45:30]) * length;
      if (b.credit_lo >= need) begin
        b.credit_lo = b.credit_lo - need;
        b.credit_hi = b.credit_hi - need;
        return 1;
      end
      if (b.credit_hi < need) return 0;
      return -1;
    endfunction

    function frame_rec new_frame(int source, byte unsigned data[$]);
      frame_rec f;
      f = new();
      f.id = next_id;
      next_id++;
      f.source = source;
      f.data = data;
      frames[f.id] = f;
      return f;
    endfunction

    function void number_stream(frame_rec f);
      int key;
      key = f.source * 4 + f.cls;
      if (!stream_next.exists(key)) stream_next[key] = 0;
      f.stream_seq = stream_next[key];
      stream_next[key] = stream_next[key] + 1;
    endfunction

    // Never back to the source port, and never around the ring to this slice
    function void set_destinations(frame_rec f, bit [15:0] mask);
      if (f.source != SOURCE_RING) mask[4 * slice + f.source] = 1'b0;
      f.lanes = mask[4 * slice +: 4];
      f.ring_mask = mask & ~own_ports();
    endfunction

    // Lane ingress. Policing is left to the caller, which knows the frame's timing.
    // A drop counts once, under its first reason: the VL and the destinations are
    // settled at the header, errors at the end. A frame with nowhere to go is refused
    // at its header and counted with the admission drops, even when it is also bad.
    function void classify_lane(frame_rec f, int lane, bit bad);
      int length;
      bit [31:0] marker;
      int vl;
      bit [63:0] d;
      bit [15:0] mask;
      length = f.data.size();
      f.source = lane;
      if (!ctrl[lane]) begin
        f.fate = FATE_DISABLED;
        return;
      end

      // header
      marker = {f.data[0], f.data[1], f.data[2], f.data[3]};
      d = '0;
      if (marker == ct_marker) begin
        vl = ((int'(f.data[4]) << 8) | int'(f.data[5])) & 10'h3FF;
        f.vl = vl;
        if (!desc.exists(vl) || !desc[vl][18]) begin
          f.fate = FATE_UNKNOWN_VL;
          return;
        end
        d = desc[vl];
        f.cls = int'(d[17:16]);
        mask = d[15:0];
      end else begin
        f.cls = CLASS_BE;
        f.vl = 0;
        mask = be_mask[lane];
      end
      set_destinations(f, mask);
      if (f.lanes == 0 && f.ring_mask == 0) begin
        f.fate = FATE_NO_DEST;
        return;
      end

      // end of frame
      if (bad || length < 60 || length > 1514 || (marker == ct_marker && length > int'(d[29:19]))) begin
        f.lanes = 0;
        f.ring_mask = 0;
        f.fate = FATE_RX_ERROR;
        return;
      end
      if (f.cls == CLASS_SYNC) parse_sync(f);
      f.fate = FATE_FORWARD;
      number_stream(f);
    endfunction

    function void parse_sync(frame_rec f);
      bit [31:0] membership;
      bit [63:0] tc;
      membership = {f.data[18], f.data[19], f.data[20], f.data[21]};
      tc = {f.data[34], f.data[35], f.data[36], f.data[37], f.data[38], f.data[39], f.data[40], f.data[41]};
      f.is_sync = 1;
      f.master_ok = membership[7:0] != 0;
      f.master = 0;
      for (int k = 7; k >= 0; k--) if (membership[k]) f.master = k;
      f.tc_cycles = tc_to_cycles(tc);
    endfunction

    // Ring ingress of a well-formed frame
    function void classify_ring(frame_rec f, bit [127:0] header);
      f.source = SOURCE_RING;
      f.header_in = header;
      f.cls = int'(header[32:31]);
      f.vl = int'(header[42:33]);
      set_destinations(f, header[15:0]);
      f.is_sync = f.cls == CLASS_SYNC;
      f.master = int'(header[109:107]);
      f.master_ok = header[110];
      f.tc_cycles = header[106:75];
      f.rx_time = header[74:43];
      f.rx_time_known = 1;
      f.fate = ctrl[4] ? FATE_FORWARD : FATE_DISABLED;
      number_stream(f);
    endfunction

    // Header expected on ring_tx. Lane frames carry an rx_time the bench checks separately.
    function bit [127:0] expected_header(frame_rec f);
      if (f.source == SOURCE_RING) begin
        bit [127:0] h;
        h = f.header_in;
        h[15:0] = f.ring_mask;
        return h;
      end
      return make_header(f.ring_mask, 4'(4 * slice + f.source), f.data.size(), f.cls, f.vl, 32'h0,
                         f.is_sync ? f.tc_cycles : 32'h0, f.is_sync ? f.master : 0,
                         f.is_sync ? f.master_ok : 1'b0);
    endfunction
  endclass

  // Compression master: window assignment and fault-tolerant midpoint
  class cm_model;
    longint cycle_len;
    longint int_cycle;
    longint open_time;
    longint window;
    longint close_lat;
    longint max_delay;
    longint expect_point;

    // Window index of an absolute permanence point, -1 outside every window
    function longint window_of(longint pp_abs);
      longint offset;
      offset = pp_abs - open_time;
      if (offset < 0) return -1;
      if (offset % int_cycle >= window) return -1;
      return offset / int_cycle;
    endfunction

    function longint open_abs(longint index);
      return open_time + index * int_cycle;
    endfunction

    function longint close_abs(longint index);
      return open_abs(index) + window + close_lat;
    endfunction

    // The midpoint is rounded towards minus infinity
    function void vote(longint values[$], output int n, output longint correction);
      longint sorted[$];
      longint low;
      longint high;
      int f;
      sorted = values;
      sorted.sort();
      n = sorted.size();
      correction = 0;
      if (n == 0) return;
      f = (n - 1) / 3;
      low = sorted[f];
      high = sorted[n - 1 - f];
      correction = ((low + high) >>> 1) - expect_point;
    endfunction
  endclass

endpackage
