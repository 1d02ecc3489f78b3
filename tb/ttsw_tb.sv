// Self-checking top-level testbench of the switch slice
`timescale 1ns/1ps

package ttsw_bench_pkg;
  import ttsw_model_pkg::*;

  // Words of one frame on a receive lane, preamble to the last idle of its gap
  class lane_item;
    frame_rec  rec;
    bit [35:0] words[$];
    int        end_word;
    bit        wait_core_up;
    bit        release_lane;
    bit        release_early;

    function new();
      rec = null;
      end_word = 0;
      wait_core_up = 0;
      release_lane = 0;
      release_early = 0;
    endfunction
  endclass

  class lane_queue;
    lane_item items[$];
  endclass

  // Frames owed to one transmit lane, for the line-rate figure
  class ready_queue;
    frame_rec pending[$];
    longint   times[$];
  endclass

  function automatic lane_item build_lane_item(frame_rec rec, byte unsigned line_bytes[$], int error_at,
                                               bit terminate, int extra_idle);
    lane_item item;
    byte unsigned b[$];
    bit c[$];
    int last_byte;
    item = new();
    item.rec = rec;
    b.push_back(8'hFB);
    c.push_back(1'b1);
    repeat (6) begin
      b.push_back(8'h55);
      c.push_back(1'b0);
    end
    b.push_back(8'hD5);
    c.push_back(1'b0);
    foreach (line_bytes[i]) begin
      if (i == error_at) begin
        b.push_back(8'hFE);
        c.push_back(1'b1);
      end else begin
        b.push_back(line_bytes[i]);
        c.push_back(1'b0);
      end
    end
    last_byte = b.size() - 1;
    if (terminate) begin
      b.push_back(8'hFD);
      c.push_back(1'b1);
      last_byte = b.size() - 1;
    end
    while (b.size() % 4 != 0) begin
      b.push_back(8'h07);
      c.push_back(1'b1);
    end
    repeat ((3 + extra_idle) * 4) begin
      b.push_back(8'h07);
      c.push_back(1'b1);
    end
    item.end_word = last_byte / 4;
    for (int w = 0; w < b.size() / 4; w++) begin
      bit [35:0] word;
      for (int k = 0; k < 4; k++) begin
        word[8*k +: 8] = b[4*w + k];
        word[32 + k] = c[4*w + k];
      end
      item.words.push_back(word);
    end
    return item;
  endfunction

  // XGMII receive-side decoder of one transmit lane
  class lane_sink;
    int           state;
    byte unsigned bytes[$];
    int           idle_words;
    bit           after_frame;
    bit           aborted;
    longint       start_cycle;
    longint       start_sync;
    bit           done;
    bit           done_aborted;
    bit           done_fcs_ok;
    byte unsigned done_bytes[$];
    string        problem;
    longint       frames_started;

    function new();
      state = 0;
      idle_words = 0;
      after_frame = 0;
      aborted = 0;
      start_cycle = 0;
      start_sync = 0;
      done = 0;
      done_aborted = 0;
      done_fcs_ok = 0;
      problem = "";
      frames_started = 0;
    endfunction

    function void restart();
      state = 0;
      idle_words = 0;
      after_frame = 0;
      aborted = 0;
      bytes.delete();
    endfunction

    function void finish(bit cut);
      bit [31:0] fcs;
      byte unsigned body[$];
      done = 1;
      done_aborted = aborted | cut;
      done_fcs_ok = 0;
      done_bytes.delete();
      if (bytes.size() >= 4) begin
        body = bytes[0 : bytes.size() - 5];
        fcs = {bytes[bytes.size() - 1], bytes[bytes.size() - 2], bytes[bytes.size() - 3], bytes[bytes.size() - 4]};
        done_fcs_ok = crc32(body) == fcs;
        done_bytes = body;
      end
      state = 0;
      idle_words = 0;
      after_frame = !done_aborted;
      aborted = 0;
      bytes.delete();
    endfunction

    // Returns 1 for an idle word beyond the minimum gap
    function bit push(bit [35:0] word, longint now, longint sync_abs);
      bit [3:0] ctrl;
      bit [31:0] data;
      bit idle;
      ctrl = word[35:32];
      data = word[31:0];
      idle = ctrl == 4'hF && data == 32'h0707_0707;
      done = 0;
      problem = "";
      case (state)
        0: begin
          if (idle) begin
            idle_words++;
            return !after_frame || idle_words > 3;
          end
          if (ctrl == 4'h1 && data == 32'h5555_55FB) begin
            if (after_frame && idle_words < 3) problem = $sformatf("gap of %0d idle words before Start", idle_words);
            state = 1;
            start_cycle = now;
            start_sync = sync_abs;
            frames_started++;
            return 0;
          end
          problem = $sformatf("unexpected word ctrl %h data %h between frames", ctrl, data);
          after_frame = 0;
          return 0;
        end
        1: begin
          if (ctrl != 4'h0 || data != 32'hD555_5555) begin
            problem = $sformatf("bad preamble word ctrl %h data %h", ctrl, data);
            restart();
            return 0;
          end
          state = 2;
          return 0;
        end
        default: begin
          for (int k = 0; k < 4; k++) begin
            bit [7:0] ch;
            ch = data[8*k +: 8];
            if (!ctrl[k]) begin
              bytes.push_back(ch);
            end else if (ch == 8'hFD) begin
              for (int m = k + 1; m < 4; m++) begin
                if (!ctrl[m] || data[8*m +: 8] != 8'h07) problem = $sformatf("non-idle after Terminate: ctrl %h data %h", ctrl, data);
              end
              finish(1'b0);
              return 0;
            end else if (ch == 8'hFE) begin
              aborted = 1;
            end else if (ch == 8'h07) begin
              finish(1'b1);
              return 0;
            end else begin
              problem = $sformatf("control character %h inside a frame", ch);
              aborted = 1;
            end
          end
          return 0;
        end
      endcase
    endfunction
  endclass

  // One word on the ring source; id 0 marks a word without a frame record
  typedef struct packed {
    bit [127:0] data;
    bit         first;
    bit         last;
    bit         wait_core_up;
    bit [31:0]  id;
  } ring_word;

  // One register access handed to the AHB master process
  class ahb_request;
    bit        write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit [31:0] rdata;
    bit        error;
    bit        done;

    function new(bit write_access, bit [15:0] address, bit [31:0] data, bit [2:0] transfer_size);
      write = write_access;
      addr = address;
      wdata = data;
      size = transfer_size;
      rdata = 0;
      error = 0;
      done = 0;
    endfunction
  endclass

  // Window of one compression cycle as the bench saw it
  class cm_window;
    longint index;
    longint values[$];
    int     masters[$];
    bit     pulse_seen;
    longint pulse_cycle;
    longint close_cycle;
    bit [15:0] corr;

    function new();
      index = 0;
      pulse_seen = 0;
      pulse_cycle = -1;
      close_cycle = -1;
      corr = 0;
    endfunction
  endclass
endpackage

module ttsw_tb;
  import ttsw_model_pkg::*;
  import ttsw_bench_pkg::*;

  localparam int TT_START_BOUND = 150;
  localparam int RX_TIME_BOUND = 80;
  localparam int LINE_RATE_ALLOW = 300;
  localparam int TABLE_ENTRY_BOUND = 60;
  localparam int AGE_CHECK_BOUND = 20;
  localparam int RX_FIFO_ENTRIES = 16;
  localparam int RX_FIFO_BOUND = 5;
  localparam int RX_FIFO_BOUND_REFUSED = 9;
  localparam int AHB_TABLE_WAIT = 36;
  localparam int AHB_DESCRIPTOR_READ_WAIT = 11;

  // Run control
  int     slice_number;
  int     workers;
  string  test_name;
  int     seed;
  int     errors;
  prng    rng;
  ttsw_model model;
  cm_model cm;


  // Clocks
  real core_period;
  logic core_clk;
  logic hclk;
  logic tx_clk;
  wire [3:0] rx_clk;

  initial begin
    core_period = 1.066667;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    tx_clk = 1'b0;
    #0.7;
    forever #1.6 tx_clk = ~tx_clk;
  end

  initial begin
    hclk = 1'b0;
    #0.2;
    forever #2.0 hclk = ~hclk;
  end

  // Resets and static inputs
  logic core_rst_n;
  logic hclk_rst_n;
  logic tx_rst_n;
  logic [3:0] lane_rst_n;
  logic [1:0] slice_id;

  initial begin
    core_rst_n = 1'b0;
    hclk_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    lane_rst_n = 4'h0;
  end

  // Time base
  longint core_cycle;
  longint sync_drive_abs;
  longint sync_now_abs;
  longint cycle_len;
  logic [31:0] sync_time;
  longint core_up_cycles;
  int epoch;

  initial begin
    core_cycle = 0;
    sync_drive_abs = 0;
    sync_now_abs = 0;
    cycle_len = 937500;
    sync_time = 32'h0;
    core_up_cycles = 0;
    epoch = 0;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    sync_now_abs = sync_drive_abs;
    if (core_rst_n) core_up_cycles <= core_up_cycles + 1;
    else core_up_cycles <= 0;
  end

  always @(negedge core_clk) begin
    sync_drive_abs = sync_drive_abs + 1;
    sync_time <= 32'(sync_drive_abs % cycle_len);
  end

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("ERROR at core cycle %0d: %s", core_cycle, msg);
  endfunction

  function automatic longint wrap(longint t);
    longint r;
    r = t % cycle_len;
    if (r < 0) r = r + cycle_len;
    return r;
  endfunction

  task automatic wait_core(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_sync(longint t);
    while (sync_now_abs < t) @(posedge core_clk);
  endtask

  // Receive lanes
  logic [31:0] rx_data [4];
  logic [3:0]  rx_ctrl [4];
  wire  [31:0] tx_data [4];
  wire  [3:0]  tx_ctrl [4];
  wire  [3:0]  tx_fwd;
  lane_queue   lane_in [4];
  lane_sink    lane_out [4];
  longint      lane_delivered [4];
  longint      lane_aborted [4];
  longint      abort_ok_from [4];
  longint      abort_ok_until [4];
  bit          measure_on;
  longint      measure_cycles;
  longint      measure_idle;
  ready_queue  ready_q [4];
  longint      lane_started [4];
  longint      latency_min;
  longint      latency_max;
  bit          fwd_check_on;

  function automatic real lane_period(int lane);
    case (lane)
      0: return 3.2 * (1.0 + 60e-6);
      1: return 3.2 * (1.0 - 40e-6);
      2: return 3.2 * (1.0 + 100e-6);
      default: return 3.2 * (1.0 - 90e-6);
    endcase
  endfunction

  longint tx_reset_cycles;
  longint tx_up_edges;
  longint hclk_up_edges;

  initial begin
    tx_reset_cycles = 0;
    tx_up_edges = 0;
    hclk_up_edges = 0;
  end

  always @(posedge tx_clk) begin
    if (tx_rst_n) tx_reset_cycles <= 0;
    else tx_reset_cycles <= tx_reset_cycles + 1;
    tx_up_edges <= tx_rst_n ? tx_up_edges + 1 : 0;
  end

  always @(posedge hclk) hclk_up_edges <= hclk_rst_n ? hclk_up_edges + 1 : 0;

  for (genvar g = 0; g < 4; g++) begin : lane
    logic clk;
    lane_item current;
    int index;
    int release_wait;

    assign rx_clk[g] = clk;

    initial begin
      clk = 1'b0;
      #(0.35 + 0.73 * g);
      forever #(lane_period(g) / 2.0) clk = ~clk;
    end

    initial begin
      current = null;
      index = 0;
      release_wait = 0;
      rx_data[g] = 32'h0707_0707;
      rx_ctrl[g] = 4'hF;
    end

    // Transmit side of the PHY model
    always @(negedge clk) begin
      bit [35:0] word;
      word = {4'hF, 32'h0707_0707};
      // A lane released here leaves reset on the second rising edge after this one, so
      // its frame is held for two more falling edges and then sampled on the third. An
      // early frame is sampled on the first edge, while the lane is still in reset.
      if (current == null && lane_in[g] != null && lane_in[g].items.size() > 0) begin
        if (lane_in[g].items[0].release_lane && !lane_rst_n[g]) begin
          lane_rst_n[g] = 1'b1;
          release_wait = lane_in[g].items[0].release_early ? 0 : 2;
        end else if (release_wait > 0) begin
          release_wait--;
        end
        if (release_wait == 0 && !(lane_in[g].items[0].wait_core_up && core_up_cycles < 2)) begin
          current = lane_in[g].items.pop_front();
          index = 0;
        end
      end
      if (current != null) begin
        word = current.words[index];
        if (current.rec != null && index == 0) begin
          current.rec.start_cycle = core_cycle;
          current.rec.start_sync_abs = sync_now_abs;
        end
        if (current.rec != null && index == current.end_word) begin
          current.rec.end_cycle = core_cycle;
          current.rec.end_sync_abs = sync_now_abs;
          current.rec.sent = 1;
          frame_ended(current.rec);
        end
        index++;
        if (index >= current.words.size()) current = null;
      end
      rx_data[g] <= word[31:0];
      rx_ctrl[g] <= word[35:32];
    end

    // Receive side of the PHY model
    always @(posedge tx_clk) begin
      bit beyond;
      if (lane_out[g] != null) begin
        if (!tx_rst_n) begin
          if (tx_reset_cycles > 4 && tx_ctrl[g][0] && tx_data[g][7:0] == 8'hFB) fail($sformatf("lane %0d sends a Start while tx_rst_n is low", g));
          lane_out[g].restart();
        end else begin
          beyond = lane_out[g].push({tx_ctrl[g], tx_data[g]}, core_cycle, sync_now_abs);
          if (lane_out[g].problem != "") begin
            if (core_cycle >= abort_ok_from[g] && core_cycle <= abort_ok_until[g]) lane_aborted[g]++;
            else fail($sformatf("lane %0d transmit: %s", g, lane_out[g].problem));
          end
          if (lane_out[g].frames_started != lane_started[g]) begin
            lane_started[g] = lane_out[g].frames_started;
            if (ready_q[g].times.size() > 0) begin
              longint latency;
              latency = core_cycle - (ready_q[g].times[0] - LINE_RATE_ALLOW);
              if (latency < latency_min) latency_min = latency;
              if (latency > latency_max) latency_max = latency;
              void'(ready_q[g].times.pop_front());
            end
          end
          if (measure_on) begin
            measure_cycles++;
            if (beyond && ready_q[g].times.size() > 0 && ready_q[g].times[0] <= core_cycle) measure_idle++;
          end
          if (lane_out[g].done) lane_frame_done(g);
        end
      end
    end

    // Forwarded clock is the inverse of tx_clk. It is sampled as each edge arrives, before
    // the edge moves it, so the check adds no time step of its own to the simulation.
    always @(posedge tx_clk) begin
      if (fwd_check_on && tx_rst_n && tx_fwd[g] !== 1'b1) fail($sformatf("lane %0d tx_fwd is not high before a rising tx_clk", g));
    end

    always @(negedge tx_clk) begin
      if (fwd_check_on && tx_rst_n && tx_fwd[g] !== 1'b0) fail($sformatf("lane %0d tx_fwd is not low before a falling tx_clk", g));
    end
  end

  // Ring
  logic [127:0] ring_rx_data;
  logic         ring_rx_valid;
  logic         ring_rx_first;
  logic         ring_rx_last;
  wire          ring_rx_ready;
  wire  [127:0] ring_tx_data;
  wire          ring_tx_valid;
  wire          ring_tx_first;
  wire          ring_tx_last;
  logic         ring_tx_ready;

  ring_word     ring_src_q[$];
  ring_word     ring_src_cur;
  bit           ring_src_busy;
  int           ring_src_interval;
  int           ring_src_wait;
  int           ring_stall;
  int           ring_stall_max;
  bit           ring_src_abandon;

  int           ring_sink_interval;
  int           ring_sink_phase;
  bit           ring_sink_block;
  bit [127:0]   ring_sink_words[$];
  bit           ring_sink_in_frame;
  longint       ring_sink_start_cycle;
  longint       ring_sink_start_sync;
  longint       ring_delivered;
  bit           ring_prev_stalled;
  bit [130:0]   ring_prev_word;

  initial begin
    ring_rx_data = '0;
    ring_rx_valid = 1'b0;
    ring_rx_first = 1'b0;
    ring_rx_last = 1'b0;
    ring_tx_ready = 1'b0;
    ring_src_cur = '0;
    ring_src_busy = 0;
    ring_src_interval = 1;
    ring_src_wait = 0;
    ring_stall = 0;
    ring_stall_max = 0;
    ring_src_abandon = 0;
    ring_sink_interval = 1;
    ring_sink_phase = 0;
    ring_sink_block = 0;
    ring_sink_in_frame = 0;
    ring_sink_start_cycle = 0;
    ring_sink_start_sync = 0;
    ring_delivered = 0;
    ring_prev_stalled = 0;
    ring_prev_word = '0;
  end

  // Ring source, the previous slice. One process owns the current word and drives with
  // non-blocking assignments, so the slice samples the word that was presented.
  always @(posedge core_clk) begin
    if (ring_rx_valid && ring_rx_ready && ring_src_busy) begin
      if (ring_src_cur.id != 0) begin
        frame_rec f;
        f = model.frames[int'(ring_src_cur.id)];
        if (ring_src_cur.first) begin
          f.start_cycle = core_cycle;
          f.start_sync_abs = sync_now_abs;
        end
        if (ring_src_cur.last) begin
          f.end_cycle = core_cycle;
          f.end_sync_abs = sync_now_abs;
          f.sent = 1;
          frame_ended(f);
        end
      end
      ring_src_busy = 0;
      ring_src_wait = ring_src_interval - 1;
    end else if (ring_src_wait > 0) begin
      ring_src_wait--;
    end
    if (ring_rx_valid && !ring_rx_ready && core_up_cycles > 8) begin
      ring_stall++;
      if (ring_stall > ring_stall_max) ring_stall_max = ring_stall;
      if (ring_stall == 64) fail("ring_rx_ready held low for 64 cycles with the core running");
    end else begin
      ring_stall = 0;
    end
    if (ring_src_abandon) begin
      ring_src_busy = 0;
      ring_src_abandon = 0;
    end
    if (!ring_src_busy && ring_src_wait == 0 && ring_src_q.size() > 0) begin
      if (!(ring_src_q[0].wait_core_up && core_up_cycles < 1)) begin
        ring_src_cur = ring_src_q.pop_front();
        ring_src_busy = 1;
      end
    end
    ring_rx_valid <= ring_src_busy;
    ring_rx_data <= ring_src_busy ? ring_src_cur.data : 128'h0;
    ring_rx_first <= ring_src_busy && ring_src_cur.first;
    ring_rx_last <= ring_src_busy && ring_src_cur.last;
  end

  // Ring sink: the next slice
  always @(negedge core_clk) begin
    ring_sink_phase = (ring_sink_phase + 1) % ring_sink_interval;
    ring_tx_ready <= !ring_sink_block && ring_sink_phase == 0;
  end

  always @(posedge core_clk) begin
    if (core_up_cycles > 4) begin
      if (ring_prev_stalled && (!ring_tx_valid || {ring_tx_first, ring_tx_last, ring_tx_valid, ring_tx_data} != ring_prev_word))
        fail("ring_tx word changed or withdrawn before it was taken");
      ring_prev_stalled = ring_tx_valid && !ring_tx_ready;
      ring_prev_word = {ring_tx_first, ring_tx_last, ring_tx_valid, ring_tx_data};
      if (ring_tx_valid && ring_tx_ready) begin
        if (ring_tx_first) begin
          if (ring_sink_in_frame) fail("ring_tx first inside a frame");
          ring_sink_words.delete();
          ring_sink_in_frame = 1;
          ring_sink_start_cycle = core_cycle;
          ring_sink_start_sync = sync_now_abs;
        end else if (!ring_sink_in_frame) begin
          fail("ring_tx word outside a frame");
        end
        if (ring_sink_in_frame) ring_sink_words.push_back(ring_tx_data);
        if (ring_tx_last && ring_sink_in_frame) begin
          ring_sink_in_frame = 0;
          ring_frame_done();
        end
      end
    end else begin
      ring_prev_stalled = 0;
      ring_sink_in_frame = 0;
    end
  end

  // AHB-Lite master
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  bit          ahb_busy;

  assign ahb_hready = ahb_hreadyout;

  // AHB-Lite forbids a transfer before the slave has left reset
  always @(posedge hclk) begin
    if (ahb_hsel && ahb_htrans[1] && hclk_up_edges < 2)
      fail($sformatf("bench started an AHB access %0d hclk edges after hclk_rst_n rose", hclk_up_edges));
  end

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    ahb_busy = 0;
  end

  // Compression master output
  wire [15:0] sync_corr;
  wire        sync_corr_valid;
  longint     cm_pulses;
  longint     cm_pulse_cycles[$];
  bit [15:0]  cm_pulse_values[$];

  initial cm_pulses = 0;

  always @(posedge core_clk) begin
    if (core_up_cycles > 4 && sync_corr_valid === 1'b1) begin
      if ($isunknown(sync_corr)) fail($sformatf("sync_corr is %b while sync_corr_valid is high", sync_corr));
      cm_pulses++;
      cm_pulse_cycles.push_back(core_cycle);
      cm_pulse_values.push_back(sync_corr);
    end
    if (core_up_cycles > 4 && $isunknown(sync_corr_valid)) fail("sync_corr_valid is unknown");
  end

  wire [15:0] scan_out;

  ttsw_slice dut (
    .lane0_rx_data   (rx_data[0]),
    .lane0_rx_ctrl   (rx_ctrl[0]),
    .lane0_rx_clk    (rx_clk[0]),
    .lane1_rx_data   (rx_data[1]),
    .lane1_rx_ctrl   (rx_ctrl[1]),
    .lane1_rx_clk    (rx_clk[1]),
    .lane2_rx_data   (rx_data[2]),
    .lane2_rx_ctrl   (rx_ctrl[2]),
    .lane2_rx_clk    (rx_clk[2]),
    .lane3_rx_data   (rx_data[3]),
    .lane3_rx_ctrl   (rx_ctrl[3]),
    .lane3_rx_clk    (rx_clk[3]),
    .tx_clk          (tx_clk),
    .lane0_tx_data   (tx_data[0]),
    .lane0_tx_ctrl   (tx_ctrl[0]),
    .lane0_tx_fwd    (tx_fwd[0]),
    .lane1_tx_data   (tx_data[1]),
    .lane1_tx_ctrl   (tx_ctrl[1]),
    .lane1_tx_fwd    (tx_fwd[1]),
    .lane2_tx_data   (tx_data[2]),
    .lane2_tx_ctrl   (tx_ctrl[2]),
    .lane2_tx_fwd    (tx_fwd[2]),
    .lane3_tx_data   (tx_data[3]),
    .lane3_tx_ctrl   (tx_ctrl[3]),
    .lane3_tx_fwd    (tx_fwd[3]),
    .ring_rx_data    (ring_rx_data),
    .ring_rx_valid   (ring_rx_valid),
    .ring_rx_first   (ring_rx_first),
    .ring_rx_last    (ring_rx_last),
    .ring_rx_ready   (ring_rx_ready),
    .ring_tx_data    (ring_tx_data),
    .ring_tx_valid   (ring_tx_valid),
    .ring_tx_first   (ring_tx_first),
    .ring_tx_last    (ring_tx_last),
    .ring_tx_ready   (ring_tx_ready),
    .core_clk        (core_clk),
    .hclk            (hclk),
    .core_rst_n      (core_rst_n),
    .hclk_rst_n      (hclk_rst_n),
    .tx_rst_n        (tx_rst_n),
    .lane0_rx_rst_n  (lane_rst_n[0]),
    .lane1_rx_rst_n  (lane_rst_n[1]),
    .lane2_rx_rst_n  (lane_rst_n[2]),
    .lane3_rx_rst_n  (lane_rst_n[3]),
    .slice_id        (slice_id),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .sync_time       (sync_time),
    .sync_corr       (sync_corr),
    .sync_corr_valid (sync_corr_valid),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out)
  );

  // Scoreboard

  stream_q streams[longint];
  longint  expect_ring_rx_drops;
  longint  expect_tt_drops[4];
  longint  expect_cm[3];
  longint  rx_latency_min;
  longint  rx_latency_max;
  longint  tt_latency_max;
  int      policing_ambiguous;

  initial begin
    expect_ring_rx_drops = 0;
    foreach (expect_tt_drops[i]) expect_tt_drops[i] = 0;
    foreach (expect_cm[i]) expect_cm[i] = -1;
    rx_latency_min = 1 << 30;
    rx_latency_max = 0;
    tt_latency_max = 0;
    policing_ambiguous = 0;
    latency_min = 1 << 30;
    latency_max = 0;
  end

  function automatic longint stream_key(int dest, frame_rec f);
    return longint'(dest) * 100 + f.source * 4 + f.cls;
  endfunction

  function automatic void add_to_streams(frame_rec f);
    for (int d = 0; d <= DEST_RING; d++) begin
      longint key;
      if (!f.goes_to(d) || f.cls == CLASS_TT) continue;
      key = stream_key(d, f);
      if (!streams.exists(key)) streams[key] = new();
      streams[key].frames.push_back(f);
    end
  endfunction

  function automatic void mark_seen(frame_rec f, int dest);
    if (dest == DEST_RING) f.ring_seen = 1;
    else f.lane_seen[dest] = 1;
  endfunction

  function automatic bit skipped(frame_rec f, int dest);
    if (dest == DEST_RING) return f.ring_skipped;
    return f.lane_skipped[dest];
  endfunction

  function automatic void mark_skipped(frame_rec f, int dest);
    if (dest == DEST_RING) f.ring_skipped = 1;
    else f.lane_skipped[dest] = 1;
  endfunction

  function automatic string dest_name(int dest);
    if (dest == DEST_RING) return "ring";
    return $sformatf("lane %0d", dest);
  endfunction

  // Policing is decided at the end of the frame, so the model is asked once the bench has sent it
  function automatic void frame_ended(frame_rec f);
    int verdict;
    int cost;
    if (f.fate != FATE_FORWARD || f.source == SOURCE_RING || f.cls != CLASS_RC) return;
    cost = int'(model.desc[f.vl][45:30]);
    if (cost == 0) return;
    if (f.uncertain) return;
    verdict = model.police(f.vl, f.data.size(), f.end_cycle, f.end_cycle + 150);
    if (verdict == 0) begin
      f.fate = FATE_POLICED;
    end else if (verdict < 0) begin
      policing_ambiguous++;
      f.fate = FATE_FORWARD;
      f.set_may_drop_all();
      f.uncertain = 1;
    end
  endfunction

  function automatic void deliver(int dest, byte unsigned data[$], bit [127:0] header, longint start_cycle, longint start_sync);
    int tag;
    frame_rec f;
    longint key;
    if (data.size() < 48 || data[44] != 8'hC3) begin
      fail($sformatf("%s: frame of %0d bytes without a bench tag", dest_name(dest), data.size()));
      return;
    end
    tag = (int'(data[45]) << 16) | (int'(data[46]) << 8) | int'(data[47]);
    if (!model.frames.exists(tag)) begin
      fail($sformatf("%s: unknown frame %0d", dest_name(dest), tag));
      return;
    end
    f = model.frames[tag];
    if (!f.goes_to(dest)) begin
      fail($sformatf("%s: frame %0d (source %0d class %0d fate %s) not expected there",
                     dest_name(dest), tag, f.source, f.cls, f.fate.name()));
      return;
    end
    if (f.seen(dest)) begin
      fail($sformatf("%s: frame %0d delivered twice", dest_name(dest), tag));
      return;
    end
    if (skipped(f, dest)) fail($sformatf("%s: frame %0d left after a later frame of its stream", dest_name(dest), tag));
    if (data.size() != f.data.size()) begin
      fail($sformatf("%s: frame %0d length %0d, expected %0d", dest_name(dest), tag, data.size(), f.data.size()));
    end else begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      foreach (data[i]) begin
        if (data[i] != f.data[i]) begin
          wrong++;
          if (first_wrong < 0) first_wrong = i;
        end
      end
      if (wrong > 0) fail($sformatf("%s: frame %0d has %0d wrong bytes, the first at %0d is %h, expected %h",
                                    dest_name(dest), tag, wrong, first_wrong, data[first_wrong], f.data[first_wrong]));
    end
    mark_seen(f, dest);
    f.tx_start_cycle[dest] = start_cycle;
    f.tx_start_sync_abs[dest] = start_sync;
    if (f.cls != CLASS_TT) begin
      key = stream_key(dest, f);
      if (streams.exists(key)) begin
        while (streams[key].frames.size() > 0) begin
          frame_rec g;
          g = streams[key].frames.pop_front();
          if (g == f) break;
          if (g.goes_to(dest) && !g.seen(dest)) begin
            if (!g.may_drop(dest)) fail($sformatf("%s: frame %0d overtaken by frame %0d of the same stream", dest_name(dest), g.id, f.id));
            mark_skipped(g, dest);
          end
        end
      end
    end
    if (dest == DEST_RING) check_ring_header(f, header);
    else if (f.cls == CLASS_TT) check_tt_window(f, dest);
  endfunction

  // Deepest receive FIFO fill of each lane since the core reset, from RX_FIFO_PEAK. A lane
  // that was refused a BE page at the floor may start its next frame with an empty hand and
  // wait longer for that frame's first page, so its bound is the higher one. The lane's
  // admission_drops tells such a lane, and counts header refusals as well, which only
  // loosens the bound for that lane.
  task automatic show_rx_fill();
    bit [31:0] peak;
    bit [31:0] refused;
    int fill;
    int bound;
    int deepest;
    int widest;
    reg_read(16'h0060, peak);
    deepest = 0;
    widest = 0;
    for (int l = 0; l < 4; l++) begin
      reg_read(16'(32'h10C + 32'h20 * l), refused);
      fill = int'(peak[8 * l +: 8]);
      bound = refused != 0 ? RX_FIFO_BOUND_REFUSED : RX_FIFO_BOUND;
      $display("lane %0d receive FIFO deepest fill %0d of %0d entries, bound %0d", l, fill, RX_FIFO_ENTRIES, bound);
      $display("FIGURE rx_fifo_peak_lane%0d %0d", l, fill);
      if (fill > bound) fail($sformatf("lane %0d receive FIFO filled to %0d entries, above the bound of %0d", l, fill, bound));
      if (fill > deepest) deepest = fill;
      if (bound > widest) widest = bound;
    end
    $display("FIGURE rx_fifo_peak %0d", deepest);
    $display("FIGURE rx_fifo_bound %0d", widest);
    $display("rx_time of lane frames to the ring %0d to %0d cycles after Start", rx_latency_min, rx_latency_max);
  endtask

  function automatic void check_ring_header(frame_rec f, bit [127:0] header);
    bit [127:0] expected;
    expected = model.expected_header(f);
    if (f.source != SOURCE_RING) begin
      longint seen_time;
      longint delta;
      seen_time = longint'(header[74:43]);
      delta = wrap(seen_time - f.start_sync_abs);
      if (delta > RX_TIME_BOUND) fail($sformatf("ring: frame %0d rx_time %0d is %0d cycles after its Start at the pins", f.id, seen_time, delta));
      if (delta < rx_latency_min) rx_latency_min = delta;
      if (delta > rx_latency_max) rx_latency_max = delta;
      f.rx_time = header[74:43];
      f.rx_time_known = 1;
      expected[74:43] = header[74:43];
      if (!f.is_sync) expected[110:107] = header[110:107];
    end
    if (header != expected) fail($sformatf("ring: frame %0d header %h, expected %h", f.id, header, expected));
  endfunction

  function automatic void lane_frame_done(int lane);
    lane_sink s;
    s = lane_out[lane];
    if (s.done_aborted) begin
      if (s.start_cycle >= abort_ok_from[lane] - 2000 && core_cycle <= abort_ok_until[lane]) lane_aborted[lane]++;
      else fail($sformatf("lane %0d sent a frame ended by Error or cut short", lane));
      return;
    end
    if (!s.done_fcs_ok) begin
      fail($sformatf("lane %0d sent a frame with a bad FCS", lane));
      return;
    end
    lane_delivered[lane]++;
    deliver(lane, s.done_bytes, '0, s.start_cycle, s.start_sync);
  endfunction

  function automatic void ring_frame_done();
    bit [127:0] header;
    int length;
    byte unsigned data[$];
    header = ring_sink_words[0];
    length = int'(header[30:20]);
    if (ring_sink_words.size() != 1 + words_of(length)) begin
      fail($sformatf("ring_tx frame of %0d words for length %0d", ring_sink_words.size(), length));
      return;
    end
    for (int w = 1; w < ring_sink_words.size(); w++) begin
      for (int n = 0; n < 16; n++) begin
        if (16 * (w - 1) + n < length) data.push_back(ring_sink_words[w][8*n +: 8]);
        else if (ring_sink_words[w][8*n +: 8] != 8'h0) fail("ring_tx unused byte of the last word is not zero");
      end
    end
    ring_delivered++;
    deliver(DEST_RING, data, header, ring_sink_start_cycle, ring_sink_start_sync);
  endfunction

  // Schedule shadow and TT checks

  bit [63:0] sched[4][256];
  int        sched_len[4];

  // Windows of its VL that a TT frame must let pass, because older frames of the VL take them
  int        tt_windows_behind[int];

  function automatic void check_tt_window(frame_rec f, int port);
    longint start;
    longint best;
    start = f.tx_start_sync_abs[port];
    best = -1;
    for (int e = 0; e < sched_len[port]; e++) begin
      longint open;
      longint delta;
      if (!sched[port][e][63] || int'(sched[port][e][57:48]) != f.vl) continue;
      open = longint'(sched[port][e][31:0]);
      delta = wrap(start - open);
      if (delta >= longint'(sched[port][e][47:32])) continue;
      // A frame stored after its window opened may still leave in that window
      if (delta <= TT_START_BOUND || f.end_sync_abs >= start - delta - TT_START_BOUND) best = delta;
    end
    if (best < 0) begin
      fail($sformatf("lane %0d: TT frame %0d of VL %0d started at sync_time %0d, outside its windows",
                     port, f.id, f.vl, wrap(start)));
      return;
    end
    if (best > tt_latency_max && f.end_sync_abs < start - best) tt_latency_max = best;
    if (start - best - f.end_sync_abs > cycle_len * (1 + (tt_windows_behind.exists(f.id) ? tt_windows_behind[f.id] : 0)))
      fail($sformatf("lane %0d: TT frame %0d waited past a window of its VL", port, f.id));
  endfunction

  // AHB tasks

  task automatic ahb_transfer(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                              input bit [2:0] size, input bit at_negedge,
                              output bit [31:0] rdata, output bit error);
    bit saw_first_error;
    realtime address_time;
    while (ahb_busy) @(posedge hclk);
    while (!at_negedge && hclk_up_edges < 2) @(posedge hclk);
    ahb_busy = 1;
    if (!at_negedge) @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge hclk);
    while (!ahb_hreadyout) @(posedge hclk);
    address_time = $realtime;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    saw_first_error = 0;
    @(posedge hclk);
    while (!ahb_hreadyout) begin
      if (ahb_hresp) saw_first_error = 1;
      @(posedge hclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error && !saw_first_error) fail($sformatf("AHB ERROR at %h without its first cycle", addr));
    if (!error) ahb_timed(write, addr, $realtime - address_time);
    ahb_busy = 0;
  endtask

  // A descriptor or bucket access crosses to the core like any register access and then
  // waits at the VL engine. The bench sees only the pins, so the table wait is taken as a
  // table access's time from its address phase to hreadyout, less the shortest plain
  // register access, both in core cycles. The hclk sampling of both ends blurs it by up to
  // one hclk period, which the bound must allow.
  real       ahb_plain_shortest;
  real       ahb_plain_longest;
  real       ahb_table_longest;
  real       ahb_fetch_longest;
  longint    ahb_fetches;
  longint    ahb_table_accesses;
  bit [15:0] ahb_table_worst_addr;
  longint    ahb_table_worst_cycle;

  initial begin
    ahb_plain_shortest = 1.0e9;
    ahb_plain_longest = 0.0;
    ahb_table_longest = 0.0;
    ahb_table_accesses = 0;
    ahb_fetch_longest = 0.0;
    ahb_fetches = 0;
    ahb_table_worst_addr = 16'h0;
    ahb_table_worst_cycle = 0;
  end

  function automatic int table_wait(real took);
    return int'($ceil(took - ahb_plain_shortest));
  endfunction

  // Only a read of a descriptor's low word, a write of its high word and any bucket access
  // reach the engine. A descriptor read waits only for lookups and the start of an update,
  // so it has a bound of its own.
  function automatic void ahb_timed(bit write, bit [15:0] addr, realtime took);
    real cycles;
    bit fetch;
    cycles = took / core_period;
    fetch = addr >= 16'h4000 && addr < 16'h6000 && !write && !addr[2];
    if (addr < 16'h0200) begin
      if (cycles < ahb_plain_shortest) ahb_plain_shortest = cycles;
      if (cycles > ahb_plain_longest) ahb_plain_longest = cycles;
    end
    if (fetch) begin
      ahb_fetches++;
      if (cycles > ahb_fetch_longest) ahb_fetch_longest = cycles;
      if (ahb_plain_longest > 0.0 && table_wait(cycles) > AHB_DESCRIPTOR_READ_WAIT)
        fail($sformatf("AHB read of descriptor %0d waited about %0d core cycles at the VL engine, bound %0d",
                       (addr - 16'h4000) / 8, table_wait(cycles), AHB_DESCRIPTOR_READ_WAIT));
    end
    if (fetch || (addr >= 16'h4000 && addr < 16'h6000 && write && addr[2]) || (addr >= 16'h6000 && addr < 16'h8000)) begin
      ahb_table_accesses++;
      if (cycles > ahb_table_longest) begin
        ahb_table_longest = cycles;
        ahb_table_worst_addr = addr;
        ahb_table_worst_cycle = core_cycle;
      end
      if (ahb_plain_longest > 0.0 && table_wait(cycles) > AHB_TABLE_WAIT)
        fail($sformatf("AHB access to table address %h waited about %0d core cycles at the VL engine, bound %0d",
                       addr, table_wait(cycles), AHB_TABLE_WAIT));
    end
  endfunction

  function automatic void check_table_wait();
    if (ahb_table_accesses == 0 || ahb_plain_longest == 0.0) return;
    if (ahb_fetches > 0) begin
      $display("AHB descriptor read wait: %0d reads, longest %0.1f core cycles at the pins, so about %0d cycles at the VL engine (bound %0d)",
               ahb_fetches, ahb_fetch_longest, table_wait(ahb_fetch_longest), AHB_DESCRIPTOR_READ_WAIT);
      if (table_wait(ahb_fetch_longest) > AHB_DESCRIPTOR_READ_WAIT)
        fail($sformatf("an AHB descriptor read waited about %0d core cycles at the VL engine, bound %0d",
                       table_wait(ahb_fetch_longest), AHB_DESCRIPTOR_READ_WAIT));
    end
    $display("AHB table wait: %0d descriptor and bucket accesses, longest %0.1f core cycles at the pins against %0.1f to %0.1f for a register, so about %0d cycles at the VL engine (bound %0d)",
             ahb_table_accesses, ahb_table_longest, ahb_plain_shortest, ahb_plain_longest, table_wait(ahb_table_longest), AHB_TABLE_WAIT);
    if (table_wait(ahb_table_longest) > AHB_TABLE_WAIT)
      fail($sformatf("AHB access to %h at core cycle %0d waited about %0d core cycles at the VL engine, bound %0d",
                     ahb_table_worst_addr, ahb_table_worst_cycle, table_wait(ahb_table_longest), AHB_TABLE_WAIT));
  endfunction

  // Register accesses queue here and one process runs them, so the bus task is built once
  ahb_request ahb_queue[$];

  initial begin
    forever begin
      @(posedge hclk);
      while (ahb_queue.size() > 0) begin
        ahb_request r;
        r = ahb_queue[0];
        ahb_transfer(r.write, r.addr, r.wdata, r.size, 1'b0, r.rdata, r.error);
        r.done = 1;
        void'(ahb_queue.pop_front());
      end
    end
  end

  task automatic ahb_queued(ahb_request r);
    ahb_queue.push_back(r);
    while (!r.done) @(posedge hclk);
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    ahb_request r;
    r = new(1'b1, addr, data, 3'd2);
    ahb_queued(r);
    if (r.error) fail($sformatf("AHB write %h = %h got ERROR", addr, data));
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    ahb_request r;
    r = new(1'b0, addr, 32'h0, 3'd2);
    ahb_queued(r);
    data = r.rdata;
    if (r.error) fail($sformatf("AHB read %h got ERROR", addr));
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask)) fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic expect_error(bit write, bit [15:0] addr, bit [2:0] size = 3'd2);
    ahb_request r;
    r = new(write, addr, 32'hDEAD_BEEF, size);
    ahb_queued(r);
    if (!r.error) fail($sformatf("AHB %s %h size %0d did not get ERROR", write ? "write" : "read", addr, size));
  endtask

  longint bucket_touched[int];

  // The two halves of a table entry must not interleave with another process's entry
  bit table_owned;

  task automatic take_table();
    while (table_owned) @(posedge hclk);
    table_owned = 1;
  endtask

  task automatic write_desc(int vl, bit [15:0] mask, int cls, int cost = 0, int cap_bytes = 0, bit valid = 1, int max_length = 1514);
    bit [63:0] d;
    d = model.make_desc(mask, cls, valid, max_length, cost, cap_bytes);
    take_table();
    reg_write(16'(32'h4000 + 8 * vl), d[31:0]);
    reg_write(16'(32'h4000 + 8 * vl + 4), d[63:32]);
    table_owned = 0;
    model.desc[vl] = d;
    if (cls == CLASS_RC) begin
      reg_write(16'(32'h6000 + 4 * vl), 32'h0);
      bucket_touched[vl] = core_cycle;
    end
  endtask

  // The stamp is set 100 ticks ahead of the bucket's own, so the next update sees a stale
  // time and adds nothing: the written credit then holds exactly. The bucket's own stamp
  // is only current once a refresh has passed since the last write to it.
  task automatic write_bucket(int vl, int credit);
    bit [31:0] old;
    bit [7:0] stamp;
    longint t0;
    if (bucket_touched.exists(vl)) while (core_cycle < bucket_touched[vl] + 1700) @(posedge core_clk);
    t0 = core_cycle;
    reg_read(16'(32'h6000 + 4 * vl), old);
    stamp = old[31:24] + 8'd100;
    reg_write(16'(32'h6000 + 4 * vl), {stamp, 24'(credit)});
    bucket_touched[vl] = core_cycle;
    model.bucket_written(vl, credit, t0, core_cycle + 1700);
  endtask

  task automatic write_sched(int port, int entry, longint open, int length, int vl, bit valid = 1);
    bit [63:0] e;
    e = '0;
    e[31:0] = 32'(open);
    e[47:32] = 16'(length);
    e[57:48] = 10'(vl);
    e[63] = valid;
    take_table();
    reg_write(16'(32'h8000 + 32'h800 * port + 8 * entry), e[31:0]);
    reg_write(16'(32'h8000 + 32'h800 * port + 8 * entry + 4), e[63:32]);
    table_owned = 0;
    sched[port][entry] = e;
  endtask

  task automatic set_sched_len(int port, int n);
    reg_write(16'(32'h20 + 4 * port), n);
    sched_len[port] = n;
  endtask

  task automatic set_be_mask(int lane, bit [15:0] mask);
    reg_write(16'(32'h10 + 4 * lane), {16'h0, mask});
    model.be_mask[lane] = mask;
  endtask

  task automatic set_cycle_len(longint n);
    reg_write(16'h000C, 32'(n));
    cycle_len = n;
  endtask

  // Frame construction and sending

  function automatic bit [15:0] port_bit(int lane);
    return 16'h1 << (4 * slice_number + lane);
  endfunction

  function automatic void put_tag(frame_rec f);
    f.data[44] = 8'hC3;
    f.data[45] = 8'(f.id >> 16);
    f.data[46] = 8'(f.id >> 8);
    f.data[47] = 8'(f.id);
  endfunction

  function automatic frame_rec new_lane_frame(int lane, int length, bit ct, int vl);
    byte unsigned d[$];
    frame_rec f;
    for (int i = 0; i < length; i++) d.push_back(8'(rng.next()));
    if (ct) begin
      d[0] = 8'hAB;
      d[1] = 8'hAD;
      d[2] = 8'hBA;
      d[3] = 8'hBE;
      d[4] = 8'(vl >> 8);
      d[5] = 8'(vl);
    end else begin
      d[0] = 8'h02;
      d[1] = 8'h00;
      d[2] = 8'h5E;
      d[3] = 8'(lane);
    end
    d[12] = 8'h88;
    d[13] = 8'hD7;
    f = model.new_frame(lane, d);
    if (length >= 48) put_tag(f);
    f.epoch = epoch;
    return f;
  endfunction

  function automatic void make_sync_payload(frame_rec f, int master, bit [63:0] tc);
    f.data[18] = 8'h0;
    f.data[19] = 8'h0;
    f.data[20] = master >= 8 ? 8'(1 << (master - 8)) : 8'h0;
    f.data[21] = master < 8 ? 8'(1 << master) : 8'h0;
    for (int k = 0; k < 8; k++) f.data[34 + k] = 8'(tc >> (8 * (7 - k)));
  endfunction

  function automatic bit [63:0] tc_for_cycles(longint cycles);
    for (longint ns = cycles; ns < cycles * 2 + 16; ns++) begin
      if (ns - (ns >> 4) == cycles) return 64'(ns) << 16;
    end
    return 64'h0;
  endfunction

  function automatic byte_q wire_bytes_of(frame_rec f, bit bad_fcs);
    byte unsigned w[$];
    bit [31:0] fcs;
    w = f.data;
    fcs = crc32(f.data);
    if (bad_fcs) fcs = fcs ^ 32'h0000_0100;
    w.push_back(fcs[7:0]);
    w.push_back(fcs[15:8]);
    w.push_back(fcs[23:16]);
    w.push_back(fcs[31:24]);
    return w;
  endfunction

  function automatic lane_item queue_lane(frame_rec f, int lane, int extra_idle = 0, bit bad_fcs = 0, int error_at = -1);
    lane_item item;
    model.classify_lane(f, lane, bad_fcs || error_at >= 0);
    add_to_streams(f);
    item = build_lane_item(f, wire_bytes_of(f, bad_fcs), error_at, 1'b1, extra_idle);
    lane_in[lane].items.push_back(item);
    if (measure_on || f.fate == FATE_FORWARD) begin
      for (int d = 0; d < 4; d++) if (f.goes_to(d)) note_ready(d, f);
    end
    return item;
  endfunction

  // Ready times feed the line-rate figure; they are filled in when the frame has been sent
  function automatic void note_ready(int dest, frame_rec f);
    ready_q[dest].pending.push_back(f);
  endfunction

  always @(posedge core_clk) begin
    for (int d = 0; d < 4; d++) begin
      if (ready_q[d] == null) continue;
      while (ready_q[d].pending.size() > 0 && ready_q[d].pending[0].sent) begin
        frame_rec f;
        f = ready_q[d].pending.pop_front();
        if (f.goes_to(d)) ready_q[d].times.push_back(f.end_cycle + LINE_RATE_ALLOW);
      end
    end
  end

  function automatic frame_rec send_lane(int lane, int length, bit ct, int vl, int extra_idle = 0);
    frame_rec f;
    lane_item item;
    f = new_lane_frame(lane, length, ct, vl);
    item = queue_lane(f, lane, extra_idle);
    return f;
  endfunction

  function automatic frame_rec new_ring_frame(int length, bit [15:0] mask, int cls, int vl, int src_port,
                                             longint rx_time = 0, longint tc_cycles = 0, int master = 0, bit master_ok = 0);
    byte unsigned d[$];
    frame_rec f;
    bit [127:0] header;
    for (int i = 0; i < length; i++) d.push_back(8'(rng.next()));
    d[0] = 8'h02;
    d[1] = 8'h01;
    f = model.new_frame(SOURCE_RING, d);
    put_tag(f);
    f.epoch = epoch;
    header = make_header(mask, 4'(src_port), length, cls, vl, 32'(rx_time), 32'(tc_cycles), master, master_ok);
    model.classify_ring(f, header);
    add_to_streams(f);
    return f;
  endfunction

  // Words of a ring frame; cut_after > 0 stops early, extra adds words before last
  function automatic void queue_ring(frame_rec f, int cut_after = 0, int extra = 0, bit wait_core_up = 0);
    int n;
    int total;
    n = words_of(f.data.size());
    total = 1 + n + extra;
    for (int w = 0; w < total; w++) begin
      ring_word rw;
      if (cut_after > 0 && w >= cut_after) break;
      rw = '0;
      rw.id = 32'(f.id);
      rw.first = w == 0;
      rw.last = w == total - 1 && cut_after == 0;
      rw.data = w == 0 ? f.header_in : data_word(f.data, w - 1);
      rw.wait_core_up = wait_core_up && w == 0;
      ring_src_q.push_back(rw);
    end
    for (int d = 0; d < 4; d++) if (f.goes_to(d)) note_ready(d, f);
  endfunction

  function automatic frame_rec send_ring(int length, bit [15:0] mask, int cls, int vl = 0, int src_port = 9);
    frame_rec f;
    f = new_ring_frame(length, mask, cls, vl, src_port, rng.next(), 0, 0, 0);
    queue_ring(f);
    return f;
  endfunction

  function automatic bit [15:0] other_slices_mask();
    bit [15:0] m;
    m = 16'h0;
    while (m == 16'h0) m = 16'(rng.next()) & ~model.own_ports();
    return m;
  endfunction

  function automatic int pick_length();
    int r;
    r = rng.range(0, 9);
    if (r < 3) return 60;
    if (r < 6) return rng.range(61, 1514);
    if (r < 8) return 1514;
    return rng.range(61, 300);
  endfunction

  function automatic bit lane_sending(int l);
    case (l)
      0: return lane[0].current != null;
      1: return lane[1].current != null;
      2: return lane[2].current != null;
      default: return lane[3].current != null;
    endcase
  endfunction

  task automatic wait_lane_clock(int l);
    case (l)
      0: @(negedge lane[0].clk);
      1: @(negedge lane[1].clk);
      2: @(negedge lane[2].clk);
      default: @(negedge lane[3].clk);
    endcase
  endtask

  task automatic wait_lanes_idle();
    for (int l = 0; l < 4; l++) while (lane_in[l].items.size() > 0 || lane_sending(l)) @(posedge core_clk);
    wait_core(4);
  endtask

  function automatic int lane_backlog(int l);
    return lane_in[l].items.size();
  endfunction

  function automatic int owed();
    int n;
    n = 0;
    foreach (model.frames[id]) begin
      frame_rec f;
      f = model.frames[id];
      if (!f.sent) continue;
      for (int d = 0; d <= DEST_RING; d++) if (f.goes_to(d) && !f.seen(d) && !f.may_drop(d)) n++;
    end
    return n;
  endfunction

  // Waits until every frame that must arrive has arrived and the outputs are quiet
  task automatic drain(int quiet_cycles, longint limit);
    longint last_count;
    longint quiet;
    longint start;
    start = core_cycle;
    quiet = 0;
    last_count = -1;
    while ((quiet < quiet_cycles || owed() > 0) && core_cycle - start < limit) begin
      longint count;
      wait_core(64);
      count = ring_delivered + lane_delivered[0] + lane_delivered[1] + lane_delivered[2] + lane_delivered[3];
      if (count == last_count && ring_src_q.size() == 0 && !ring_src_busy &&
          lane_backlog(0) + lane_backlog(1) + lane_backlog(2) + lane_backlog(3) == 0) quiet += 64;
      else quiet = 0;
      last_count = count;
    end
  endtask

  // Final checks

  function automatic void check_all_delivered();
    int missing;
    missing = 0;
    foreach (model.frames[id]) begin
      frame_rec f;
      f = model.frames[id];
      if (!f.sent) begin
        if (f.fate == FATE_FORWARD && (f.lanes != 0 || f.ring_mask != 0) && !f.uncertain) fail($sformatf("frame %0d was never sent by the bench", id));
        continue;
      end
      for (int d = 0; d <= DEST_RING; d++) begin
        if (f.goes_to(d) && !f.seen(d) && !f.may_drop(d)) begin
          missing++;
          if (missing <= 10) fail($sformatf("frame %0d (source %0d class %0d VL %0d, %0d bytes) never arrived at %s",
                                            id, f.source, f.cls, f.vl, f.data.size(), dest_name(d)));
        end
      end
    end
    if (missing > 10) fail($sformatf("%0d frame deliveries missing in all", missing));
  endfunction

  bit [31:0] counter_lane[4][8];
  bit [31:0] counter_ring[5];
  bit [31:0] counter_cm[3];

  task automatic read_counters();
    for (int l = 0; l < 4; l++) for (int k = 0; k < 8; k++) reg_read(16'(32'h100 + 32'h20 * l + 4 * k), counter_lane[l][k]);
    for (int k = 0; k < 5; k++) reg_read(16'(32'h180 + 4 * k), counter_ring[k]);
    for (int k = 0; k < 3; k++) reg_read(16'(32'h1A0 + 4 * k), counter_cm[k]);
  endtask

  // Counters against the model for the frames of the current core epoch. With
  // may_drop set the drops are only known as a total, so the check is a sum.
  task automatic check_counters(longint aborted_allowed = 0);
    longint rx_error[4];
    longint unknown[4];
    longint police[4];
    longint forward[4];
    longint slack[4];
    longint ring_forward;
    longint ring_slack;
    longint undelivered;
    longint drop_total;
    longint widest_missing;
    longint no_destination;
    read_counters();
    foreach (rx_error[l]) begin
      rx_error[l] = 0;
      unknown[l] = 0;
      police[l] = 0;
      forward[l] = 0;
      slack[l] = 0;
    end
    ring_forward = 0;
    ring_slack = 0;
    no_destination = 0;
    undelivered = 0;
    widest_missing = 1;
    foreach (model.frames[id]) begin
      frame_rec f;
      f = model.frames[id];
      if (!f.sent || f.epoch != epoch) continue;
      if (f.uncertain) begin
        if (f.source < 4) slack[f.source]++;
        else ring_slack++;
        continue;
      end
      if (f.source == SOURCE_RING && f.fate == FATE_FORWARD) ring_forward++;
      if (f.source == SOURCE_RING && f.fate == FATE_REFUSED) begin
        ring_forward++;
        no_destination++;
      end
      if (f.source != SOURCE_RING) case (f.fate)
        FATE_RX_ERROR: rx_error[f.source]++;
        FATE_UNKNOWN_VL: unknown[f.source]++;
        FATE_POLICED: police[f.source]++;
        FATE_FORWARD: forward[f.source]++;
        // refused at the header, so counted with admission drops
        FATE_NO_DEST, FATE_REFUSED: begin
          forward[f.source]++;
          no_destination++;
        end
        default: ;
      endcase
      begin
        int missing;
        int targets;
        missing = 0;
        targets = 0;
        for (int d = 0; d <= DEST_RING; d++) begin
          if (f.goes_to(d)) targets++;
          if (f.goes_to(d) && !f.seen(d)) missing++;
        end
        undelivered += missing;
        if (missing == targets && missing > widest_missing) widest_missing = missing;
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (counter_lane[l][1] < rx_error[l] || counter_lane[l][1] > rx_error[l] + slack[l])
        fail($sformatf("lane %0d rx_errors %0d, expected %0d (+%0d)", l, counter_lane[l][1], rx_error[l], slack[l]));
      if (counter_lane[l][2] < police[l] || counter_lane[l][2] > police[l] + slack[l])
        fail($sformatf("lane %0d police_drops %0d, expected %0d (+%0d)", l, counter_lane[l][2], police[l], slack[l]));
      if (counter_lane[l][4] < unknown[l] || counter_lane[l][4] > unknown[l] + slack[l])
        fail($sformatf("lane %0d unknown_vl_drops %0d, expected %0d (+%0d)", l, counter_lane[l][4], unknown[l], slack[l]));
      if (counter_lane[l][0] + counter_lane[l][3] < forward[l] || counter_lane[l][0] + counter_lane[l][3] > forward[l] + slack[l])
        fail($sformatf("lane %0d rx_frames %0d + admission_drops %0d, expected %0d (+%0d)", l,
                       counter_lane[l][0], counter_lane[l][3], forward[l], slack[l]));
      if (counter_lane[l][5] < lane_delivered_epoch(l) || counter_lane[l][5] > lane_delivered_epoch(l) + aborted_allowed)
        fail($sformatf("lane %0d tx_frames %0d, %0d frames seen on the lane", l, counter_lane[l][5], lane_delivered_epoch(l)));
      if (counter_lane[l][6] != expect_tt_drops[l] && !aborted_allowed)
        fail($sformatf("lane %0d tt_drops %0d, expected %0d", l, counter_lane[l][6], expect_tt_drops[l]));
    end
    if (counter_ring[0] + counter_ring[2] < ring_forward || counter_ring[0] + counter_ring[2] > ring_forward + ring_slack)
      fail($sformatf("ring rx_frames %0d + rx_admission_drops %0d, expected %0d (+%0d)", counter_ring[0], counter_ring[2], ring_forward, ring_slack));
    if (counter_ring[1] < expect_ring_rx_drops || counter_ring[1] > expect_ring_rx_drops + ring_slack)
      fail($sformatf("ring rx_drops %0d, expected %0d", counter_ring[1], expect_ring_rx_drops));
    if (counter_ring[3] < ring_delivered_epoch() || counter_ring[3] > ring_delivered_epoch() + aborted_allowed)
      fail($sformatf("ring tx_frames %0d, %0d frames seen on ring_tx", counter_ring[3], ring_delivered_epoch()));

    // Every undelivered frame and destination is one drop somewhere
    drop_total = counter_ring[2] + counter_ring[4];
    for (int l = 0; l < 4; l++) drop_total += counter_lane[l][3] + counter_lane[l][6] + counter_lane[l][7];
    drop_total -= no_destination;
    for (int l = 0; l < 4; l++) undelivered += expect_tt_drops[l];
    // A refused multicast frame misses all its destinations but counts once
    begin
      longint admission;
      longint spread;
      admission = counter_ring[2];
      for (int l = 0; l < 4; l++) admission += counter_lane[l][3];
      admission -= no_destination;
      spread = undelivered - (drop_total - admission);
      if (aborted_allowed == 0 && (spread < admission || spread > admission * widest_missing))
        fail($sformatf("%0d frame deliveries missing, but the drop counters add to %0d", undelivered, drop_total));
    end
    for (int k = 0; k < 3; k++) begin
      if (expect_cm[k] >= 0 && counter_cm[k] != expect_cm[k]) fail($sformatf("CM counter %0d is %0d, expected %0d", k, counter_cm[k], expect_cm[k]));
    end
    $display("counters: lane rx %0d %0d %0d %0d, tx %0d %0d %0d %0d, admission %0d %0d %0d %0d, queue %0d %0d %0d %0d; ring rx %0d drop %0d adm %0d tx %0d queue %0d",
             counter_lane[0][0], counter_lane[1][0], counter_lane[2][0], counter_lane[3][0],
             counter_lane[0][5], counter_lane[1][5], counter_lane[2][5], counter_lane[3][5],
             counter_lane[0][3], counter_lane[1][3], counter_lane[2][3], counter_lane[3][3],
             counter_lane[0][7], counter_lane[1][7], counter_lane[2][7], counter_lane[3][7],
             counter_ring[0], counter_ring[1], counter_ring[2], counter_ring[3], counter_ring[4]);
  endtask

  longint lane_delivered_base[4];
  longint ring_delivered_base;

  function automatic longint lane_delivered_epoch(int l);
    return lane_delivered[l] - lane_delivered_base[l];
  endfunction

  function automatic longint ring_delivered_epoch();
    return ring_delivered - ring_delivered_base;
  endfunction

  // Frame account

  // Every frame offered at the pins must reach each of its destinations or leave exactly
  // one count. A lane counts each frame once at ingress, in rx_frames or in one of its four
  // drop counters, and ring ingress in rx_frames, rx_drops or rx_admission_drops. A stored
  // frame then leaves each destination at the pins or in its tt_drops or queue_drops. A
  // frame that a reset may lose widens the range by one, and one whose policing or refusal
  // was too close to call may count under either reason.
  function automatic int account_class(frame_rec f);
    if (f.fate == FATE_UNKNOWN_VL) return 4;
    return f.cls;
  endfunction

  function automatic string source_name(int source);
    if (source == SOURCE_RING) return "ring";
    return $sformatf("lane %0d", source);
  endfunction

  function automatic int destinations_of(frame_rec f);
    int n;
    n = 0;
    for (int d = 0; d <= DEST_RING; d++) if (f.goes_to(d)) n++;
    return n;
  endfunction

  function automatic string class_list(frame_rec frames[$]);
    string names[5];
    string text;
    names = '{"TT", "RC", "BE", "sync", "unknown VL"};
    text = "";
    for (int k = 0; k < 5; k++) begin
      int n;
      string ids;
      n = 0;
      ids = "";
      foreach (frames[i]) if (account_class(frames[i]) == k) begin
        n++;
        if (n <= 4) ids = {ids, $sformatf(" %0d of %s", frames[i].id, source_name(frames[i].source))};
        if (n == 5) ids = {ids, " ..."};
      end
      if (n == 0) continue;
      if (text != "") text = {text, ", "};
      text = {text, $sformatf("%s %0d (frame%s)", names[k], n, ids)};
    end
    if (text == "") text = "none";
    return text;
  endfunction

  task automatic frame_account(bit show_always);
    string    names[5];
    int       errors_before;
    bit       show;
    int       offered[5][5];
    int       delivered[5][5];
    int       refused[5][5];
    int       short_of[5][5];
    int       reached_none[5][5];
    int       around_reset[5][5];
    int       disabled[5][5];
    longint   certain[5];
    longint   loose[5];
    longint   slack[5];
    longint   expect_error[5];
    longint   expect_police[5];
    longint   expect_unknown[5];
    longint   expect_stored[5];
    longint   expect_no_dest[5];
    longint   expect_ring_drop;
    longint   counted[5];
    longint   stored_or_refused[5];
    longint   refusals[5];
    longint   egress[5];
    longint   maybe_missing[5];
    longint   sure_missing[5];
    longint   demand;
    longint   egress_total;
    longint   total_offered;
    longint   total_delivered;
    frame_rec none_seen[$];
    frame_rec stored_missing[$];
    int       missing_at[$];
    frame_rec unexplained[$];
    names = '{"TT", "RC", "BE", "sync", "unknown VL"};
    errors_before = errors;
    read_counters();
    for (int s = 0; s < 5; s++) begin
      for (int k = 0; k < 5; k++) begin
        offered[s][k] = 0;
        delivered[s][k] = 0;
        refused[s][k] = 0;
        short_of[s][k] = 0;
        reached_none[s][k] = 0;
        around_reset[s][k] = 0;
        disabled[s][k] = 0;
      end
      certain[s] = 0;
      loose[s] = 0;
      slack[s] = 0;
      expect_error[s] = 0;
      expect_police[s] = 0;
      expect_unknown[s] = 0;
      expect_stored[s] = 0;
      expect_no_dest[s] = 0;
      maybe_missing[s] = 0;
    end
    expect_ring_drop = 0;
    total_offered = 0;
    total_delivered = 0;

    // the bench's side
    foreach (model.frames[id]) begin
      frame_rec f;
      int s;
      int k;
      int targets;
      int missing;
      f = model.frames[id];
      if (f.epoch != epoch) continue;
      if (!f.sent && f.fate != FATE_RING_DROP) continue;
      s = f.source;
      k = account_class(f);
      offered[s][k]++;
      total_offered++;
      if (f.fate == FATE_DISABLED) begin
        disabled[s][k]++;
        continue;
      end
      if (f.reset_loss) loose[s]++;
      else certain[s]++;
      if (f.reset_loss || f.uncertain) slack[s]++;
      targets = destinations_of(f);
      missing = 0;
      for (int d = 0; d <= DEST_RING; d++) if (f.goes_to(d) && !f.seen(d)) missing++;
      if (!f.reset_loss && !f.uncertain) case (f.fate)
        FATE_RX_ERROR: expect_error[s]++;
        FATE_UNKNOWN_VL: expect_unknown[s]++;
        FATE_POLICED: expect_police[s]++;
        FATE_RING_DROP: expect_ring_drop++;
        FATE_NO_DEST, FATE_REFUSED: begin
          expect_stored[s]++;
          expect_no_dest[s]++;
        end
        default: expect_stored[s]++;
      endcase
      if (f.fate != FATE_FORWARD) begin
        if (f.reset_loss) around_reset[s][k]++;
        else refused[s][k]++;
        continue;
      end
      if (missing == 0) begin
        if (targets == 0) short_of[s][k]++;
        else begin
          delivered[s][k]++;
          total_delivered++;
        end
        continue;
      end
      if (f.reset_loss) around_reset[s][k]++;
      else if (missing == targets) reached_none[s][k]++;
      else short_of[s][k]++;
      for (int d = 0; d <= DEST_RING; d++) begin
        if (!f.goes_to(d) || f.seen(d)) continue;
        if (missing < targets && !f.uncertain && !f.reset_loss) begin
          stored_missing.push_back(f);
          missing_at.push_back(d);
        end else begin
          maybe_missing[d]++;
        end
      end
      if (missing == targets && !f.uncertain && !f.reset_loss) none_seen.push_back(f);
    end

    // the slice's side
    for (int s = 0; s < 4; s++) begin
      counted[s] = counter_lane[s][0] + counter_lane[s][1] + counter_lane[s][2] + counter_lane[s][3] + counter_lane[s][4];
      stored_or_refused[s] = counter_lane[s][0] + counter_lane[s][3];
      refusals[s] = longint'(counter_lane[s][3]) - expect_no_dest[s];
      egress[s] = counter_lane[s][6] + counter_lane[s][7];
      sure_missing[s] = expect_tt_drops[s];
    end
    counted[4] = counter_ring[0] + counter_ring[1] + counter_ring[2];
    stored_or_refused[4] = counter_ring[0] + counter_ring[2];
    refusals[4] = longint'(counter_ring[2]) - expect_no_dest[4];
    egress[4] = counter_ring[4];
    sure_missing[4] = 0;
    foreach (missing_at[i]) sure_missing[missing_at[i]]++;

    // ingress: each frame once
    for (int s = 0; s < 5; s++) begin
      frame_rec candidates[$];
      candidates = none_seen.find(f) with (f.source == s);
      if (counted[s] < certain[s])
        fail($sformatf("%s: %0d frames offered at the pins left no count at ingress; frames that reached no destination: %s",
                       source_name(s), certain[s] - counted[s], class_list(candidates)));
      if (counted[s] > certain[s] + loose[s])
        fail($sformatf("%s: the ingress counters add to %0d for %0d frames offered, so a frame counted twice",
                       source_name(s), counted[s], certain[s] + loose[s]));
      if (stored_or_refused[s] < expect_stored[s])
        fail($sformatf("%s: %0d frames left no count in rx_frames or admission drops; frames that reached no destination: %s",
                       source_name(s), expect_stored[s] - stored_or_refused[s], class_list(candidates)));
      if (refusals[s] > longint'(candidates.size()) + slack[s])
        fail($sformatf("%s: %0d frames counted as refused at admission, but only %0d reached no destination",
                       source_name(s), refusals[s], candidates.size()));
    end
    for (int s = 0; s < 4; s++) begin
      if (counter_lane[s][1] > expect_error[s] + slack[s])
        fail($sformatf("lane %0d: rx_errors %0d, but the bench sent only %0d bad frames, so a good frame was cut (a full receive FIFO cuts one)",
                       s, counter_lane[s][1], expect_error[s]));
      if (counter_lane[s][1] < expect_error[s])
        fail($sformatf("lane %0d: %0d bad frames left no count in rx_errors", s, expect_error[s] - counter_lane[s][1]));
      if (counter_lane[s][2] < expect_police[s])
        fail($sformatf("lane %0d RC: %0d policed frames left no count in police_drops", s, expect_police[s] - counter_lane[s][2]));
      if (counter_lane[s][2] > expect_police[s] + slack[s])
        fail($sformatf("lane %0d RC: police_drops %0d, but only %0d frames failed their policing", s, counter_lane[s][2], expect_police[s]));
      if (counter_lane[s][4] < expect_unknown[s])
        fail($sformatf("lane %0d: %0d frames of an invalid VL left no count in unknown_vl_drops", s, expect_unknown[s] - counter_lane[s][4]));
      if (counter_lane[s][4] > expect_unknown[s] + slack[s])
        fail($sformatf("lane %0d: unknown_vl_drops %0d, but only %0d frames had an invalid VL", s, counter_lane[s][4], expect_unknown[s]));
    end
    if (counter_ring[1] < expect_ring_drop || counter_ring[1] > expect_ring_drop + slack[4])
      fail($sformatf("ring: rx_drops %0d for %0d malformed frames", counter_ring[1], expect_ring_drop));

    // Of the frames of one source that reached no destination, as many as its refusals were
    // refused and the rest stored. At least the rest less those that never meant to go to
    // d were stored for d, so they add to what d's drop counters must hold.
    for (int s = 0; s < 5; s++) begin
      frame_rec candidates[$];
      longint stored_rest;
      candidates = none_seen.find(f) with (f.source == s);
      stored_rest = longint'(candidates.size()) - refusals[s];
      if (stored_rest <= 0) continue;
      for (int d = 0; d <= DEST_RING; d++) begin
        longint elsewhere;
        elsewhere = 0;
        foreach (candidates[i]) if (!candidates[i].goes_to(d)) elsewhere++;
        if (stored_rest > elsewhere) sure_missing[d] += stored_rest - elsewhere;
      end
    end

    // egress: each destination of a stored frame once
    for (int d = 0; d <= DEST_RING; d++) begin
      frame_rec missed[$];
      foreach (stored_missing[i]) if (missing_at[i] == d) missed.push_back(stored_missing[i]);
      if (egress[d] < sure_missing[d])
        fail($sformatf("%s: %0d stored frames never left for it and left no count in its drop counters; stored frames that missed it: %s",
                       dest_name(d), sure_missing[d] - egress[d], class_list(missed)));
      if (egress[d] > sure_missing[d] + maybe_missing[d])
        fail($sformatf("%s: its drop counters add to %0d, but only %0d frames for it are missing",
                       dest_name(d), egress[d], sure_missing[d] + maybe_missing[d]));
    end

    // A frame that reached none of its destinations was refused at admission or stored and
    // dropped at every destination. The refusals are counted per source, so the smallest
    // spread of the stored rest over destinations must show in the egress counters.
    demand = longint'(stored_missing.size());
    egress_total = 0;
    for (int d = 0; d < 4; d++) demand += expect_tt_drops[d];
    for (int d = 0; d <= DEST_RING; d++) egress_total += egress[d];
    for (int s = 0; s < 5; s++) begin
      frame_rec candidates[$];
      int sizes[$];
      longint stored_rest;
      candidates = none_seen.find(f) with (f.source == s);
      stored_rest = longint'(candidates.size()) - refusals[s];
      foreach (candidates[i]) sizes.push_back(destinations_of(candidates[i]));
      sizes.sort();
      for (int i = 0; i < stored_rest && i < sizes.size(); i++) demand += sizes[i];
      if (stored_rest > 0) foreach (candidates[i]) unexplained.push_back(candidates[i]);
    end
    if (egress_total < demand)
      fail($sformatf("%0d deliveries of frames that were stored and reached no destination left no count; such frames: %s",
                     demand - egress_total, class_list(unexplained)));

    show = show_always || errors != errors_before;
    if (show) begin
      $display("account: source and class, frames offered at the pins, delivered everywhere, refused at ingress, short of a destination, reaching none, lost around a reset, lane disabled");
      for (int s = 0; s < 5; s++) for (int k = 0; k < 5; k++) if (offered[s][k] > 0)
        $display("account: %-7s %-10s %5d %5d %5d %5d %5d %5d %5d", source_name(s), names[k], offered[s][k], delivered[s][k],
                 refused[s][k], short_of[s][k], reached_none[s][k], around_reset[s][k], disabled[s][k]);
      for (int s = 0; s < 4; s++)
        $display("account: lane %0d counters rx_frames %0d, rx_errors %0d, police_drops %0d, admission_drops %0d, unknown_vl_drops %0d, tt_drops %0d, queue_drops %0d",
                 s, counter_lane[s][0], counter_lane[s][1], counter_lane[s][2], counter_lane[s][3], counter_lane[s][4], counter_lane[s][6], counter_lane[s][7]);
      $display("account: ring counters rx_frames %0d, rx_drops %0d, rx_admission_drops %0d, queue_drops %0d",
               counter_ring[0], counter_ring[1], counter_ring[2], counter_ring[4]);
    end
    if (errors == errors_before)
      $display("account: %0d frames offered at the pins, %0d delivered to every destination, the rest each counted once",
               total_offered, total_delivered);
  endtask

  // Resets

  task automatic release_all_resets();
    #3.1;
    hclk_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    lane_rst_n = 4'hF;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(40);
    fwd_check_on = 1;
  endtask

  // Everything not yet delivered is lost in a core reset. The chip's time base runs on,
  // so sync_time keeps its wrap while CYCLE_LEN falls back to its reset value.
  task automatic core_reset(int cycles, bit access_during = 1);
    bit [31:0] rdata;
    bit error;
    foreach (model.frames[id]) begin
      frame_rec f;
      f = model.frames[id];
      f.set_may_drop_all();
      f.reset_loss = 1;
      if (f.epoch == epoch) f.uncertain = 1;
    end
    for (int l = 0; l < 4; l++) begin
      abort_ok_from[l] = core_cycle;
      abort_ok_until[l] = core_cycle + cycles + 3000;
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    if (access_during) begin
      wait_core(20);
      ahb_transfer(1'b0, 16'h0004, 32'h0, 3'd2, 1'b0, rdata, error);
      if (!error) fail("AHB access during core reset did not get ERROR");
    end
    wait_core(cycles);
    epoch++;
    for (int l = 0; l < 4; l++) lane_delivered_base[l] = lane_delivered[l];
    ring_delivered_base = ring_delivered;
    model.reset_core();
    expect_ring_rx_drops = 0;
    foreach (expect_tt_drops[i]) expect_tt_drops[i] = 0;
    foreach (sched_len[i]) sched_len[i] = 0;
  endtask

  // Common configuration

  task automatic configure_time(longint len);
    set_cycle_len(len);
  endtask

  task automatic check_register_defaults();
    reg_expect(16'h0000, 32'h5454_0001);
    reg_expect(16'h0004, 32'h0000_001F, 32'h1F);
    reg_expect(16'h0008, 32'hABAD_BABE);
    reg_expect(16'h000C, 32'd937500);
    for (int i = 0; i < 4; i++) reg_expect(16'(32'h10 + 4 * i), 32'h0, 32'hFFFF);
    for (int i = 0; i < 4; i++) reg_expect(16'(32'h20 + 4 * i), 32'h0, 32'h1FF);
    reg_expect(16'h0030, 32'h0, 32'hFFFF);
    reg_expect(16'h0034, 32'd937500);
    reg_expect(16'h0040, 32'h0, 32'h1);
    reg_expect(16'h0044, 32'h0);
    reg_expect(16'h0048, 32'h0);
    reg_expect(16'h004C, 32'h0);
    reg_expect(16'h0050, 32'd64);
    reg_expect(16'h0054, 32'h0);
    reg_expect(16'h0058, 32'h0);
    reg_expect(16'h005C, 32'h0, 32'hF_FFFF);
    reg_expect(16'h0060, 32'h0);
  endtask

  // Runs

  // All lanes at line rate to the next lane, ring through traffic both ways
  task automatic run_workload();
    longint lane_bytes[4];
    longint target;
    longint ring_bytes;
    configure_time(100000);
    for (int l = 0; l < 4; l++) begin
      set_be_mask(l, port_bit((l + 1) % 4));
      write_desc(16 + l, port_bit((l + 1) % 4), CLASS_RC, 0, 0);
    end
    ring_src_interval = 3;
    ring_sink_interval = 3;
    wait_core(200);
    target = 33000;
    foreach (lane_bytes[l]) lane_bytes[l] = 0;
    ring_bytes = 0;
    measure_on = 1;
    for (int l = 0; l < 4; l++) begin
      while (lane_bytes[l] < target) begin
        int length;
        bit ct;
        frame_rec f;
        length = pick_length();
        ct = rng.range(0, 4) == 0;
        f = send_lane(l, length, ct, 16 + l);
        lane_bytes[l] += length;
      end
    end
    while (ring_bytes < 40000) begin
      int length;
      frame_rec f;
      length = pick_length();
      f = send_ring(length, other_slices_mask(), rng.range(0, 3) == 0 ? CLASS_RC : CLASS_BE, 0, 8 + rng.range(0, 7));
      ring_bytes += length;
    end
    wait_lanes_idle();
    drain(600, 40000);
    measure_on = 0;
    check_all_delivered();
    check_counters();
    for (int l = 0; l < 4; l++) if (counter_lane[l][3] != 0 || counter_lane[l][7] != 0) fail($sformatf("lane %0d dropped frames under line rate", l));
    if (counter_ring[2] != 0 || counter_ring[4] != 0) fail("ring dropped frames under line rate");
    begin
      longint pct;
      pct = measure_cycles == 0 ? 0 : 100 - ((measure_idle * 100 + measure_cycles - 1) / measure_cycles);
      $display("line rate: %0d idle tx_clk cycles with a frame waiting, of %0d lane cycles; latency pins to pins %0d..%0d core cycles",
               measure_idle, measure_cycles, latency_min, latency_max);
      $display("FIGURE line_rate_pct %0d", pct);
      if (pct != 100) fail($sformatf("line rate %0d%%", pct));
    end
  endtask

  // R1: two congested BE ports while TT and RC traffic goes on. The reserve holds one
  // TT or RC frame at a time, and ring ingress may take it, so all TT and RC traffic
  // comes from one lane and the ring is idle.
  task automatic run_congestion();
    longint stop;
    configure_time(6000);
    reg_write(16'h0034, 32'd12000);
    reg_write(16'h0030, 32'd100);
    set_be_mask(0, port_bit(1));
    set_be_mask(2, port_bit(1));
    set_be_mask(1, port_bit(2));
    set_be_mask(3, port_bit(2));
    write_desc(51, port_bit(0), CLASS_RC, 0, 0);
    write_desc(56, port_bit(0), CLASS_TT);
    write_desc(57, port_bit(0), CLASS_TT);
    write_sched(0, 0, 1000, 600, 56);
    write_sched(0, 1, 4000, 600, 57);
    set_sched_len(0, 2);
    wait_core(200);
    stop = core_cycle + 18000;
    fork
      for (int l = 0; l < 4; l++) begin
        automatic int lane_index = l;
        workers++;
        fork
          begin
            int n;
            n = 0;
            while (core_cycle < stop) begin
              frame_rec f;
              if (lane_backlog(lane_index) > 2) begin
                wait_core(50);
                continue;
              end
              if (lane_index == 3 && n % 3 == 2) f = send_lane(lane_index, rng.range(60, 300), 1, 51);
              else begin
                f = send_lane(lane_index, 1514, 0, 0);
                f.set_may_drop_all();
              end
              n++;
            end
            workers--;
          end
        join_none
      end
      begin
        // TT from lane 3 well ahead of the windows at 1000 and 4000
        while (core_cycle < stop) begin
          frame_rec f;
          wait_sync((sync_now_abs / 6000) * 6000 + 3500);
          if (core_cycle >= stop) break;
          f = new_lane_frame(3, 120, 1, 56);
          lane_in[3].items.push_front(build_lane_item(f, wire_bytes_of(f, 0), -1, 1'b1, 0));
          model.classify_lane(f, 3, 0);
          wait_sync((sync_now_abs / 6000) * 6000 + 6000 + 1500);
          f = new_lane_frame(3, 100, 1, 57);
          lane_in[3].items.push_front(build_lane_item(f, wire_bytes_of(f, 0), -1, 1'b1, 0));
          model.classify_lane(f, 3, 0);
        end
      end
    join
    while (workers > 0) wait_core(10);
    wait_lanes_idle();
    drain(3000, 60000);
    // The buffer must be whole again: one more frame per lane and class arrives
    for (int l = 0; l < 4; l++) begin
      frame_rec f;
      f = send_lane(l, 1514, 0, 0);
    end
    wait_lanes_idle();
    drain(1500, 20000);
    check_all_delivered();
    check_counters();
    if (counter_lane[0][3] + counter_lane[1][3] + counter_lane[2][3] + counter_lane[3][3] + counter_lane[1][7] + counter_lane[2][7] == 0)
      fail("the BE load never filled the buffer, so the reserves were not tested");
    tt_room();
  endtask

  // Every port holds a long window while BE frames from the ring and from every lane fill
  // the buffer until admission refuses them. Then a 1514-byte TT frame starts on all four
  // lanes in the same lane cycle, each for a port whose window opens after it is stored.
  // All four must be stored and sent in their windows.
  task automatic tt_room();
    frame_rec tt[4];
    bit [31:0] admission_before[4];
    bit [31:0] ring_before;
    bit [31:0] count;
    longint base;
    longint be_refused;
    int stored;
    configure_time(937500);
    reg_write(16'h0034, 32'd40000);
    write_desc(64, port_bit(0), CLASS_TT);
    for (int l = 0; l < 4; l++) begin
      write_desc(60 + l, port_bit((l + 1) % 4), CLASS_TT);
      set_be_mask(l, port_bit((l + 2) % 4));
    end
    base = sync_now_abs + 2000;
    if (wrap(base) + 16000 > cycle_len) fail("bench: the TT room windows cross the schedule wrap");

    // A walk keeps the entry it has loaded, and port 0's still waits for an opening of the
    // old cycle, so every walk is stopped before its entries change.
    for (int p = 0; p < 4; p++) set_sched_len(p, 0);
    wait_core(20);
    for (int p = 0; p < 4; p++) begin
      write_sched(p, 0, wrap(base), 14000, 64);
      write_sched(p, 1, wrap(base + 14200), 1600, 60 + (p + 3) % 4);
      set_sched_len(p, 2);
    end
    wait_sync(base + 50);
    foreach (admission_before[l]) reg_read(16'(32'h10C + 32'h20 * l), admission_before[l]);
    reg_read(16'h0188, ring_before);

    // BE from the ring, then more from the lanes than the BE floor lets in
    for (int k = 0; k < 6; k++) begin
      frame_rec f;
      f = send_ring(1514, port_bit(k % 4), CLASS_BE, 0, 13);
      f.set_may_drop_all();
    end
    while (ring_src_q.size() > 0 || ring_src_busy) @(posedge core_clk);
    for (int k = 0; k < 4; k++) for (int l = 0; l < 4; l++) begin
      frame_rec f;
      f = send_lane(l, 1514, 0, 0);
      f.set_may_drop_all();
    end
    wait_lanes_idle();
    wait_core(200);
    be_refused = 0;
    for (int l = 0; l < 4; l++) begin
      reg_read(16'(32'h10C + 32'h20 * l), count);
      be_refused += count - admission_before[l];
      admission_before[l] = count;
    end
    reg_read(16'h0188, count);
    be_refused += count - ring_before;
    if (be_refused == 0) fail("TT room: no BE frame was refused, so BE never filled the buffer");

    // one TT frame a lane, queued in one time step
    for (int l = 0; l < 4; l++) tt[l] = new_lane_frame(l, 1514, 1, 60 + l);
    for (int l = 0; l < 4; l++) void'(queue_lane(tt[l], l));
    wait_lanes_idle();
    wait_core(300);
    if (sync_now_abs > base + 14200) fail("bench: the TT room frames were still arriving when their windows opened");
    wait_sync(base + 14200 + 1600 + 100);
    stored = 0;
    for (int l = 0; l < 4; l++) begin
      reg_read(16'(32'h10C + 32'h20 * l), count);
      if (tt[l].lane_seen[(l + 1) % 4]) begin
        stored++;
      end else begin
        if (count != admission_before[l])
          fail($sformatf("TT room: TT frame %0d of 1514 bytes from lane %0d to lane %0d was refused at admission while BE frames held the buffer",
                         tt[l].id, l, (l + 1) % 4));
        else
          fail($sformatf("TT room: TT frame %0d of 1514 bytes from lane %0d to lane %0d was not sent in its window", tt[l].id, l, (l + 1) % 4));
        tt[l].set_may_drop_all();
      end
    end
    $display("TT room: %0d BE frames refused, then %0d of 4 largest TT frames started in one lane cycle stored and sent in their windows",
             be_refused, stored);
    drain(1500, 30000);
    check_all_delivered();
    check_counters();
  endtask

  // R2: TT frames out of schedule order, one past its age, schedule writes during traffic
  task automatic run_schedule();
    frame_rec a;
    frame_rec b;
    frame_rec late;
    frame_rec e;
    frame_rec fr;
    longint base;
    configure_time(8000);
    reg_write(16'h0034, 32'd3000);
    reg_write(16'h0030, 32'd200);
    write_desc(64, port_bit(1), CLASS_TT);
    write_desc(65, port_bit(1), CLASS_TT);
    write_desc(66, port_bit(1), CLASS_TT);
    write_desc(67, port_bit(1), CLASS_TT);
    set_be_mask(2, port_bit(1));
    write_desc(68, port_bit(1), CLASS_RC, 0, 0);
    write_sched(1, 0, 1000, 400, 65);
    write_sched(1, 1, 2500, 400, 64);
    write_sched(1, 2, 5000, 400, 66);
    set_sched_len(1, 3);
    base = ((sync_now_abs + 2000) / 8000 + 1) * 8000;
    // background BE and RC toward lane 1 at about half rate
    fork
      begin
        while (sync_now_abs < base + 16000) begin
          frame_rec f;
          if (lane_backlog(2) < 2) begin
            f = send_lane(2, rng.range(60, 1514), 0, 0, 60);
            f = send_lane(2, rng.range(60, 200), 1, 68, 60);
          end
          wait_core(200);
        end
      end
    join_none
    wait_sync(base + 200);
    a = send_lane(0, 200, 1, 64);
    wait_sync(base + 500);
    b = send_lane(0, 300, 1, 65);
    wait_sync(base + 3200);
    late = send_lane(0, 150, 1, 64);
    late.lanes = 4'h0;
    expect_tt_drops[1]++;
    wait_sync(base + 4400);
    e = send_lane(3, 100, 1, 66);
    // second cycle: entry 2 moves to VL 67
    wait_sync(base + 8000 + 1500);
    write_sched(1, 2, 5000, 400, 67);
    wait_sync(base + 8000 + 4300);
    fr = send_lane(3, 400, 1, 67);
    wait_sync(base + 8000 + 5600);
    wait_sync(base + 16000 + 2600);
    wait_lanes_idle();
    drain(600, 20000);
    check_all_delivered();
    check_counters();
    if (a.seen(1) && b.seen(1) && a.tx_start_cycle[1] < b.tx_start_cycle[1]) fail("TT frames left in arrival order, not schedule order");
    $display("TT: latest start %0d cycles after its window opened", tt_latency_max);
    schedule_after_reset();
  endtask

  // Core reset late in a schedule cycle, long after sync_time first wrapped at 8000.
  // The windows must open at the same sync_time as before.
  task automatic schedule_after_reset();
    longint base;
    longint open_abs[3];
    frame_rec tt[3];
    frame_rec f;
    base = (sync_now_abs / 8000 + 1) * 8000;
    $display("core reset at sync_time 5000, %0d schedule cycles after the first wrap", base / 8000 - 1);
    fork
      while (sync_now_abs < base + 3000) begin
        if (lane_backlog(2) < 2) begin
          f = send_lane(2, rng.range(60, 1514), 0, 0, 60);
          f = send_lane(2, rng.range(60, 200), 1, 68, 60);
        end
        wait_core(200);
      end
    join_none
    wait_sync(base + 3800);
    wait_lanes_idle();
    wait_sync(base + 4300);
    f = send_lane(0, 200, 1, 65);
    wait_sync(base + 5000);
    core_reset(300);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(10);

    // software sets up the same schedule again
    set_cycle_len(8000);
    reg_write(16'h0034, 32'd3000);
    reg_write(16'h0030, 32'd200);
    write_desc(64, port_bit(1), CLASS_TT);
    write_desc(65, port_bit(1), CLASS_TT);
    write_desc(66, port_bit(1), CLASS_TT);
    set_be_mask(2, port_bit(1));
    write_sched(1, 0, 1000, 400, 65);
    write_sched(1, 1, 2500, 400, 64);
    write_sched(1, 2, 5000, 400, 66);
    set_sched_len(1, 3);
    if (sync_now_abs > base + 6800) fail($sformatf("bench: schedule set up again only at sync_time %0d", wrap(sync_now_abs)));

    fork
      while (sync_now_abs < base + 8000 + 5500) begin
        if (lane_backlog(2) < 2) begin
          f = send_lane(2, rng.range(60, 1514), 0, 0, 60);
          f = send_lane(2, rng.range(60, 200), 1, 68, 60);
        end
        wait_core(200);
      end
    join_none
    wait_sync(base + 6800);
    tt[0] = send_lane(0, 200, 1, 65);
    open_abs[0] = base + 8000 + 1000;
    wait_sync(base + 8000 + 1500);
    tt[1] = send_lane(3, 150, 1, 64);
    open_abs[1] = base + 8000 + 2500;
    wait_sync(base + 8000 + 3000);
    tt[2] = send_lane(0, 120, 1, 66);
    open_abs[2] = base + 8000 + 5000;
    wait_sync(base + 16000 + 200);
    wait_lanes_idle();
    drain(600, 20000);
    foreach (tt[i]) begin
      longint delta;
      if (!tt[i].seen(1)) continue;
      delta = tt[i].tx_start_sync_abs[1] - open_abs[i];
      $display("after the reset: TT frame of VL %0d started %0d cycles after its window at sync_time %0d",
               tt[i].vl, delta, wrap(open_abs[i]));
      if (delta < 0 || delta > TT_START_BOUND)
        fail($sformatf("after the core reset TT frame %0d of VL %0d started at sync_time %0d, expected in its window at %0d",
                       tt[i].id, tt[i].vl, wrap(tt[i].tx_start_sync_abs[1]), wrap(open_abs[i])));
    end
    check_all_delivered();
    check_counters();
  endtask

  // R3 and R4: eight masters over lanes and ring, held, late and out-of-window frames
  longint cm_open;
  longint cm_int;
  longint cm_window_len;
  longint cm_close_lat;
  longint cm_max_delay;
  longint cm_expect_point;
  frame_rec cm_frames[$];
  longint cm_arrival[$];

  function automatic frame_rec cm_lane_frame(int lane, int master, longint tc_cycles);
    frame_rec f;
    f = new_lane_frame(lane, 60, 1, 32 + lane);
    make_sync_payload(f, master, tc_for_cycles(tc_cycles));
    void'(queue_lane(f, lane));
    cm_frames.push_back(f);
    return f;
  endfunction

  function automatic frame_rec cm_ring_frame(int master, longint rx_abs, longint tc_cycles);
    frame_rec f;
    f = new_ring_frame(60, port_bit(0), CLASS_SYNC, 40 + master, 8 + master, wrap(rx_abs), tc_cycles, master, 1);
    make_sync_payload(f, master, tc_for_cycles(tc_cycles));
    f.header_in[106:75] = 32'(tc_cycles);
    queue_ring(f);
    cm_frames.push_back(f);
    return f;
  endfunction

  task automatic run_compression();
    longint a;
    longint expected_windows[$];
    frame_rec f;
    cm_open = 1000;
    cm_int = 3000;
    cm_window_len = 500;
    cm_close_lat = 64;
    cm_max_delay = 3000;
    cm_expect_point = 250;
    configure_time(12000);
    reg_write(16'h0044, 32'(cm_int));
    reg_write(16'h0048, 32'(cm_open));
    reg_write(16'h004C, 32'(cm_window_len));
    reg_write(16'h0050, 32'(cm_close_lat));
    reg_write(16'h0054, 32'(cm_max_delay));
    reg_write(16'h0058, 32'(cm_expect_point));
    reg_write(16'h0040, 32'h1);
    for (int l = 0; l < 4; l++) write_desc(32 + l, 16'h0100, CLASS_SYNC);
    for (int m = 4; m < 8; m++) write_desc(40 + m, port_bit(0), CLASS_SYNC);
    expect_cm[0] = 1;
    expect_cm[1] = 1;
    a = ((sync_now_abs + 1500) / 12000) * 12000 + 7000;
    if (a - sync_now_abs < 1200) a += 12000;

    // window A: four lane masters, four ring masters, one of them at the close
    wait_sync(a - 700);
    f = cm_ring_frame(4, a - 100, 2900 - 200);
    f = cm_ring_frame(5, a - 100, 2900 - 220);
    f = cm_ring_frame(6, a - 100, 2900 - 240);
    f = cm_ring_frame(7, a - 100, 2900 - 260);
    wait_sync(a - 600);
    f = cm_lane_frame(0, 0, 2400);
    wait_sync(a - 500);
    f = cm_lane_frame(1, 1, 2480);
    wait_sync(a - 400);
    f = cm_lane_frame(2, 2, 2200);
    wait_sync(a + 200);
    // master 4 again, but for window B: held
    f = cm_ring_frame(4, a + 200, 100);
    wait_sync(a + 460);
    f = cm_lane_frame(3, 3, 3000);
    // after A closed: a late frame for A, one outside every window
    wait_sync(a + 700);
    f = cm_ring_frame(7, a - 100, 2900 - 260);
    wait_sync(a + 750);
    f = cm_ring_frame(6, a + 700, 3000);

    // window B
    wait_sync(a + 3000 - 500);
    f = cm_lane_frame(0, 0, 2500);
    wait_sync(a + 3000 - 400);
    f = cm_ring_frame(5, a + 3000 - 100, 2700);
    f = cm_ring_frame(6, a + 3000 - 100, 2590);
    wait_sync(a + 3000 - 300);
    f = cm_lane_frame(3, 8, 2000);
    wait_sync(a + 3000 - 200);
    f = cm_lane_frame(1, 1, 2350);

    // window C, after the wrap of sync_time
    wait_sync(a + 6000 - 700);
    f = cm_ring_frame(4, a + 6000 - 1100, 1750);
    wait_sync(a + 6000 - 500);
    f = cm_lane_frame(0, 0, 2500);
    wait_sync(a + 6000 - 400);
    f = cm_lane_frame(1, 1, 2300);
    wait_sync(a + 6000 - 300);
    f = cm_lane_frame(2, 2, 2500);
    wait_sync(a + 6000 + 800);
    wait_lanes_idle();
    drain(400, 8000);
    check_all_delivered();
    expect_cm[2] = 3;
    check_counters();
    check_compression(a);
  endtask

  // The model votes after the run, because lane frames' rx_time is known from ring_tx only
  int     cm_entry_window[$];
  int     cm_entry_master[$];
  longint cm_entry_value[$];

  // Values of one window; a later frame of a master replaces its earlier one
  function automatic long_q window_values(int w);
    long_q result;
    int owner[$];
    for (int i = 0; i < cm_entry_window.size(); i++) begin
      int slot;
      if (cm_entry_window[i] != w) continue;
      slot = -1;
      foreach (owner[j]) if (owner[j] == cm_entry_master[i]) slot = j;
      if (slot >= 0) result[slot] = cm_entry_value[i];
      else begin
        owner.push_back(cm_entry_master[i]);
        result.push_back(cm_entry_value[i]);
      end
    end
    return result;
  endfunction

  task automatic check_compression(longint a);
    bit [31:0] result;
    cm_entry_window.delete();
    cm_entry_master.delete();
    cm_entry_value.delete();
    foreach (cm_frames[i]) begin
      frame_rec f;
      longint rx_abs;
      longint pp;
      longint arrival;
      longint offset;
      longint d;
      int w;
      f = cm_frames[i];
      if (!f.rx_time_known) begin
        fail($sformatf("sync frame %0d: rx_time never seen on ring_tx", f.id));
        continue;
      end
      if (!f.master_ok) continue;
      arrival = f.source == SOURCE_RING ? f.end_sync_abs : f.start_sync_abs;
      d = wrap(longint'(f.rx_time) - arrival);
      if (d > cycle_len / 2) d -= cycle_len;
      rx_abs = arrival + d;
      pp = rx_abs + cm_max_delay - longint'(f.tc_cycles);
      offset = pp - a;
      w = -1;
      for (int k = 0; k < 3; k++) begin
        if (offset >= k * cm_int && offset < k * cm_int + cm_window_len) w = k;
      end
      if (w < 0) continue;
      if (arrival > a + w * cm_int + cm_window_len + cm_close_lat) continue;
      cm_entry_window.push_back(w);
      cm_entry_master.push_back(f.master);
      cm_entry_value.push_back(offset - w * cm_int);
    end
    cm.expect_point = cm_expect_point;
    for (int w = 0; w < 3; w++) begin
      int n;
      longint corr_floor;
      longint close;
      longint close_cycle;
      bit found;
      cm.vote(window_values(w), n, corr_floor);
      close = a + w * cm_int + cm_window_len + cm_close_lat;
      close_cycle = close_cycle_of(close);
      found = 0;
      foreach (cm_pulse_cycles[i]) begin
        if (cm_pulse_cycles[i] > close_cycle && cm_pulse_cycles[i] <= close_cycle + 30) begin
          found = 1;
          $display("window %0d: n %0d, correction %0d, seen %0d, %0d cycles after close",
                   w, n, corr_floor, $signed(cm_pulse_values[i]), cm_pulse_cycles[i] - close_cycle);
          if (cm_pulse_cycles[i] - close_cycle > 11) fail($sformatf("window %0d: correction %0d cycles after close", w, cm_pulse_cycles[i] - close_cycle));
          if (cm_pulse_values[i] != 16'(corr_floor)) fail($sformatf("window %0d: sync_corr %0d, expected %0d", w, $signed(cm_pulse_values[i]), corr_floor));
        end
      end
      if (!found) fail($sformatf("window %0d: no sync_corr_valid within 30 cycles of close", w));
      if (w == 0 && n != 8) fail($sformatf("window A holds %0d values, expected 8", n));
      if (w == 1 && n != 5) fail($sformatf("window B holds %0d values, expected 5", n));
      if (w == 2) begin
        reg_read(16'h005C, result);
        if (result[15:0] != 16'(corr_floor) || result[19:16] != 4'(n)) fail($sformatf("CM_RESULT %h, expected n %0d correction %0d", result, n, corr_floor));
      end
    end
    if (cm_pulses != 3) fail($sformatf("%0d corrections in all, expected 3", cm_pulses));
  endtask

  longint sync_history_cycle[$];
  longint sync_history_abs[$];

  function automatic longint close_cycle_of(longint sync_abs);
    foreach (sync_history_abs[i]) if (sync_history_abs[i] == sync_abs) return sync_history_cycle[i];
    return -1;
  endfunction

  always @(posedge core_clk) begin
    if (test_name == "compression" && sync_now_abs % 100 == 64) begin
      sync_history_cycle.push_back(core_cycle);
      sync_history_abs.push_back(sync_now_abs);
    end
  end

  // The drained buffer is filled with lane frames for the blocked ring egress, and every
  // admission floor is tried on the way. Frames are sent one at a time and each delivered
  // one has left before the next, so the free count and every lane's hand are known exactly.
  int       probe_free;
  bit       probe_hand[4];
  frame_rec probe_refused[$];
  longint   probe_refusals[5];

  task automatic wait_delivered(frame_rec f);
    longint start;
    start = core_cycle;
    while (f.lanes != 0 && f.lane_seen == 0 && core_cycle - start < 5000) wait_core(50);
    if (f.lanes != 0 && f.lane_seen == 0) fail($sformatf("frame %0d, admitted by the rules, never left on its lane", f.id));
  endtask

  task automatic probe_lane(int lane, bit ct, int vl, int length, bit held);
    frame_rec f;
    bit header_ok;
    bit stored;
    int left;
    int free_before;
    string outcome;
    string target;
    f = new_lane_frame(lane, length, ct, vl);
    void'(queue_lane(f, lane, 20));
    free_before = probe_free;
    lane_frame_pages(probe_free, f.cls, f.ring_mask != 0, length, probe_hand[lane], header_ok, stored, left);
    outcome = !header_ok ? "refused" : (stored ? "admitted" : "admitted, then refused a page");
    target = f.ring_mask != 0 ? "for the ring" : "for a lane";
    $display("probe frame %0d: lane %0d class %0d of %0d pages %s, %0d pages free, %s", f.id, lane, f.cls, pages_of(length),
             target, free_before, outcome);
    probe_free = left + (stored && !held ? pages_of(length) : 0);
    if (!stored) begin
      f.set_may_drop_all();
      probe_refused.push_back(f);
      probe_refusals[lane]++;
    end
    wait_lanes_idle();
    wait_core(150);
    if (stored && !held) wait_delivered(f);
  endtask

  task automatic probe_ring(int length, bit [15:0] mask, int cls, bit held);
    frame_rec f;
    bit ok;
    f = new_ring_frame(length, mask, cls, cls == CLASS_BE ? 0 : 9, 5);
    queue_ring(f);
    ok = admitted(probe_free, 1'b1, cls, 1'b0, length);
    $display("probe frame %0d: ring class %0d of %0d pages %s, %0d pages free, %s", f.id, cls, pages_of(length),
             f.lanes != 0 ? "for a lane" : "for the ring", probe_free, ok ? "admitted" : "refused");
    if (ok && held) probe_free -= pages_of(length);
    if (!ok) begin
      f.set_may_drop_all();
      probe_refused.push_back(f);
      probe_refusals[4]++;
    end
    while (ring_src_q.size() > 0 || ring_src_busy) @(posedge core_clk);
    wait_core(150);
    if (ok && !held) wait_delivered(f);
  endtask

  task automatic fill_buffer();
    bit [31:0] before_lane[4][8];
    bit [31:0] before_ring[5];
    longint words;
    longint start;
    frame_rec f;
    refill_hands();
    read_counters();
    before_lane = counter_lane;
    before_ring = counter_ring;
    foreach (probe_refusals[k]) probe_refusals[k] = 0;
    foreach (probe_hand[l]) probe_hand[l] = 1;
    probe_free = SHARED_PAGES;
    ring_sink_block = 1;

    // one BE frame stalls in ring egress, eight RC frames fill its RC queue
    probe_lane(0, 0, 0, 1514, 1);
    repeat (8) probe_lane(0, 1, 21, 1514, 1);
    if (probe_free != 164) fail($sformatf("bench: %0d pages free after 9 frames, expected 164", probe_free));

    // BE pages for the ring stop at 148. A full frame is refused its 18th page and dropped,
    // and a 14-page frame then asks for its first page through the empty hand.
    probe_lane(0, 0, 0, 1514, 1);
    probe_lane(0, 0, 0, 880, 1);
    if (probe_free != 150) fail($sformatf("bench: %0d pages free after the BE frames for the ring, expected 150", probe_free));

    // The last word of a 116-byte frame opens its third page, so the ask for the next page
    // is still out at the handoff. That ask is refused at the floor, the frame is stored
    // and the hand stays empty. A short frame then finds 148 too low at its header.
    probe_lane(0, 0, 0, 116, 1);
    probe_lane(0, 0, 0, 60, 1);
    if (probe_free != 148) fail($sformatf("bench: %0d pages free after the BE frames for the ring, expected 148", probe_free));

    // ring BE and lane BE without a ring destination still fit above 124
    probe_ring(1514, port_bit(1), CLASS_BE, 0);
    probe_lane(1, 0, 0, 1514, 0);

    // TT frames for the ring from 148 down to 48, BE refused at 124
    probe_lane(0, 1, 22, 1514, 1);
    probe_lane(1, 0, 0, 1514, 0);
    probe_ring(60, port_bit(1), CLASS_BE, 0);
    repeat (2) probe_lane(0, 1, 22, 1514, 1);

    // Lane 0's hand is still empty, so a 3-page TT frame fills it from its reservation and
    // gives 20 of its 24 pages back at its close. That brings the count from 76 to 72, so
    // the steps after it land on 48, 24 and 0.
    probe_lane(0, 1, 22, 176, 1);
    if (probe_free != 72) fail($sformatf("bench: %0d pages free after a 3-page TT frame, expected 72", probe_free));
    probe_lane(0, 1, 22, 1514, 1);
    probe_lane(0, 1, 22, 1514, 1);
    if (probe_free != 48) fail($sformatf("bench: %0d pages free, expected 48", probe_free));

    // at 48 free lane RC frames without a ring destination and ring RC frames get in
    probe_lane(1, 1, 23, 1514, 0);
    probe_ring(60, port_bit(1), CLASS_RC, 0);
    probe_ring(60, port_bit(1), CLASS_BE, 0);

    // two ring TT frames take the last 48 pages, the last 24 only ring frames
    probe_ring(1514, 16'h2000, CLASS_TT, 1);
    probe_lane(1, 1, 23, 1514, 0);
    probe_ring(60, port_bit(2), CLASS_RC, 0);
    probe_ring(1514, 16'h2000, CLASS_TT, 1);
    probe_ring(1514, 16'h2000, CLASS_TT, 1);
    probe_ring(60, port_bit(2), CLASS_RC, 0);
    probe_ring(200, 16'h1000, CLASS_RC, 0);
    if (probe_free != 0) fail($sformatf("bench: %0d pages free, expected none", probe_free));

    // ring ingress with no page left still takes every word
    start = core_cycle;
    words = 0;
    for (int k = 0; k < 8; k++) begin
      f = new_ring_frame(200, k % 2 ? 16'h1000 : port_bit(k % 4), CLASS_RC, 9, 5);
      f.set_may_drop_all();
      probe_refused.push_back(f);
      probe_refusals[4]++;
      queue_ring(f);
      words += 1 + words_of(200);
    end
    ring_words_taken(words, start, "with no page free");

    read_counters();
    for (int l = 0; l < 4; l++) if (counter_lane[l][3] - before_lane[l][3] != probe_refusals[l])
      fail($sformatf("full buffer: lane %0d admission_drops rose by %0d, expected %0d", l, counter_lane[l][3] - before_lane[l][3], probe_refusals[l]));
    for (int l = 0; l < 4; l++) if (counter_lane[l][1] != before_lane[l][1])
      fail($sformatf("full buffer: lane %0d rx_errors rose by %0d, but a frame refused a page counts only as an admission drop",
                     l, counter_lane[l][1] - before_lane[l][1]));
    if (counter_ring[2] - before_ring[2] != probe_refusals[4])
      fail($sformatf("full buffer: ring rx_admission_drops rose by %0d, expected %0d", counter_ring[2] - before_ring[2], probe_refusals[4]));
    if (counter_ring[4] != before_ring[4]) fail($sformatf("full buffer: ring queue_drops rose by %0d", counter_ring[4] - before_ring[4]));
    $display("full buffer: admission drops lane 0 %0d, lane 1 %0d, ring %0d; longest ring_rx_ready stall %0d cycles",
             counter_lane[0][3] - before_lane[0][3], counter_lane[1][3] - before_lane[1][3], counter_ring[2] - before_ring[2], ring_stall_max);
  endtask

  task automatic ring_words_taken(longint words, longint start, string state);
    while ((ring_src_q.size() > 0 || ring_src_busy) && core_cycle - start < ring_src_interval * words + 500) @(posedge core_clk);
    if (ring_src_q.size() > 0 || ring_src_busy)
      fail($sformatf("ring ingress took %0d of %0d words in %0d cycles %s", words - ring_src_q.size(), words, core_cycle - start, state));
    wait_core(500);
  endtask

  // The ring egress sends one BE frame into a blocked sink and eight RC frames fill its RC
  // queue. Ring frames for the ring must then be dropped at the queue, not wait at ingress.
  // How many frames the egress has already read past its queue is not specified, so some
  // of the six may still leave. Each one must either leave or be counted.
  task automatic fill_ring_queue();
    bit [31:0] before_ring[5];
    frame_rec through[$];
    longint words;
    longint start;
    longint dropped;
    int left;
    frame_rec f;
    read_counters();
    before_ring = counter_ring;
    ring_sink_block = 1;
    f = send_lane(0, 60, 0, 0, 20);
    wait_lanes_idle();
    wait_core(300);
    repeat (8) f = send_lane(0, 60, 1, 21, 20);
    wait_lanes_idle();
    wait_core(300);
    start = core_cycle;
    words = 0;
    for (int k = 0; k < 6; k++) begin
      f = new_ring_frame(200, 16'h1000, CLASS_RC, 9, 5);
      f.set_may_drop_all();
      through.push_back(f);
      queue_ring(f);
      f = new_ring_frame(100, port_bit(2), CLASS_RC, 9, 5);
      queue_ring(f);
      words += 1 + words_of(200) + 1 + words_of(100);
    end
    for (int k = 0; k < 2; k++) begin
      f = new_ring_frame(300, 16'h1000, CLASS_BE, 0, 5);
      queue_ring(f);
      words += 1 + words_of(300);
    end
    ring_words_taken(words, start, "with the ring egress RC queue full");
    read_counters();
    dropped = counter_ring[4] - before_ring[4];
    if (counter_ring[2] != before_ring[2]) fail($sformatf("full ring egress queue: ring rx_admission_drops rose by %0d", counter_ring[2] - before_ring[2]));
    ring_sink_block = 0;
    drain(1000, 30000);
    left = 0;
    foreach (through[i]) if (through[i].ring_seen) left++;
    $display("full ring egress queue: %0d of 6 frames for the ring dropped and counted, %0d left later; longest ring_rx_ready stall %0d cycles",
             dropped, left, ring_stall_max);
    if (dropped == 0) fail("full ring egress queue: no frame was dropped at the queue, so the full queue was not reached");
    if (dropped + left != 6) fail($sformatf("full ring egress queue: %0d frames dropped and %0d sent of 6", dropped, left));
  endtask

  // R5 and R6: ring overload, a neighbour's reset, buffer drain and cut ring frames
  task automatic run_ring();
    longint stop;
    frame_rec f;
    configure_time(100000);
    for (int l = 0; l < 4; l++) set_be_mask(l, 16'h0100 << l);
    ring_src_interval = 3;
    ring_sink_interval = 8;
    wait_core(100);

    // overload, then the next slice in reset
    stop = core_cycle + 9000;
    fork
      for (int l = 0; l < 4; l++) begin
        automatic int lane_index = l;
        workers++;
        fork
          begin
            while (core_cycle < stop) begin
              if (lane_backlog(lane_index) < 2) begin
                frame_rec g;
                g = send_lane(lane_index, 1514, 0, 0);
                g.set_may_drop_all();
              end else wait_core(40);
            end
            workers--;
          end
        join_none
      end
      while (core_cycle < stop) begin
        // A burst to one lane can outrun that lane, and ring ingress then refuses and counts
        if (ring_src_q.size() < 200) begin
          f = send_ring(pick_length(), port_bit(rng.range(0, 3)), CLASS_RC, 5, 14);
          f.set_may_drop_all();
        end
        wait_core(100);
      end
      begin
        wait_core(4000);
        ring_sink_block = 1;
        wait_core(4000);
        ring_sink_block = 0;
        ring_sink_interval = 1;
      end
    join
    while (workers > 0) wait_core(10);
    wait_lanes_idle();
    drain(2000, 60000);

    read_counters();
    if (counter_lane[0][3] + counter_lane[1][3] + counter_lane[2][3] + counter_lane[3][3] == 0)
      fail("the ring overload refused no lane frame, so the ring floor was not tested");
    write_desc(21, 16'h0200, CLASS_RC, 0, 0);
    write_desc(22, 16'h0400, CLASS_TT);
    write_desc(23, port_bit(2), CLASS_RC, 0, 0);
    set_be_mask(1, port_bit(2));

    // Frames dropped at the ring egress queue must give back all their pages, and the
    // exact fill that follows counts every page of the buffer.
    fill_ring_queue();
    fill_buffer();
    ring_sink_block = 0;
    drain(1000, 30000);
    foreach (probe_refused[i]) if (probe_refused[i].lane_seen != 0 || probe_refused[i].ring_seen)
      fail($sformatf("frame %0d left the slice although the buffer had no room for it", probe_refused[i].id));

    // the sender cuts a 96-word frame after 91 words and starts a 5-word one
    f = new_ring_frame(1514, port_bit(1), CLASS_RC, 5, 14);
    f.fate = FATE_RING_DROP;
    queue_ring(f, 91);
    expect_ring_rx_drops++;
    f = send_ring(60, port_bit(1), CLASS_RC, 5, 14);
    // a frame with too many words, one with too few
    f = new_ring_frame(200, port_bit(2), CLASS_RC, 5, 14);
    f.fate = FATE_RING_DROP;
    queue_ring(f, 0, 6);
    expect_ring_rx_drops++;
    f = new_ring_frame(1000, port_bit(2), CLASS_RC, 5, 14);
    f.fate = FATE_RING_DROP;
    begin
      ring_word rw;
      queue_ring(f, 10);
      rw = '0;
      rw.data = data_word(f.data, 9);
      rw.last = 1;
      ring_src_q.push_back(rw);
    end
    expect_ring_rx_drops++;
    f = send_ring(300, port_bit(3), CLASS_BE, 0, 14);
    drain(800, 20000);
    check_all_delivered();
    check_counters();

    // core reset after word 40 of a 96-word frame: the rest is discarded up to the next first
    f = new_ring_frame(1514, port_bit(2), CLASS_RC, 5, 14);
    queue_ring(f);
    while (ring_src_q.size() > 56) @(posedge core_clk);
    fork
      core_reset(200);
    join
    f.set_may_drop_all();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(10);
    f = send_ring(200, port_bit(2), CLASS_RC, 5, 14);
    f = send_ring(100, port_bit(3) | 16'h1000, CLASS_BE, 0, 14);
    drain(800, 20000);
    check_all_delivered();
    check_counters();
  endtask

  // Frame A of VL 220 on lane 0 can never pass, because its cost exceeds the cap of its
  // bucket. Lanes 1 to 3 end RC frames of VLs on the same engine just before A and start
  // a sync frame of that engine right away, so A's policing waits behind their bucket
  // updates and lookups. The sync frames are not policed, so A's own update was the last
  // one granted and the round robin serves A last. A one-byte runt follows A after a
  // single Idle word and ends while A still waits, so its length must not stand in for A's.
  task automatic police_request_race();
    frame_rec f;
    configure_time(50000);
    set_be_mask(0, port_bit(1));
    write_desc(220, port_bit(1), CLASS_RC, 1, 20);
    model.bucket_written(220, 0, core_cycle, core_cycle);
    for (int l = 1; l < 4; l++) begin
      write_desc(220 + 4 * l, port_bit((l + 1) % 4), CLASS_RC, 0, 0);
      write_desc(232 + 4 * l, port_bit((l + 1) % 4), CLASS_SYNC);
    end
    for (int k = 0; k < 45; k++) begin
      lane_item item;
      byte unsigned runt[$];
      wait_lanes_idle();
      f = new_lane_frame(0, 201, 1, 220);
      item = queue_lane(f, 0);
      repeat (2) void'(item.words.pop_back());
      runt = '{8'h02};
      f = model.new_frame(0, runt);
      f.fate = FATE_RX_ERROR;
      f.epoch = epoch;
      lane_in[0].items.push_back(build_lane_item(f, wire_bytes_of(f, 0), -1, 1'b1, 0));
      for (int l = 1; l < 4; l++) begin
        f = new_lane_frame(l, 201 - (k % 9) - (l - 1), 1, 220 + 4 * l);
        item = queue_lane(f, l);
        repeat (2) void'(item.words.pop_back());
        f = send_tight(l, 1, 232 + 4 * l);
      end
    end
    wait_lanes_idle();
  endtask

  // Eight windows a cycle at each port, one per VL, and TT frames that reach the table
  // about TT_MAX_AGE before their window opens, spread over 150 cycles. A frame whose
  // age check starts in the cycle its window takes it must be either sent or dropped,
  // so every frame is seen on its lane or counted in tt_drops, never both. A frame must
  // leave while young and be dropped when old, within the entry and age-check bounds.
  task automatic age_check_race();
    frame_rec tt[$];
    int port_of[$];
    longint open_of[$];
    longint base;
    bit [31:0] drops_before[4];
    bit [31:0] drops_now;
    int unseen[4];
    configure_time(2400);
    reg_write(16'h0034, 32'd400);
    reg_write(16'h0030, 32'd0);
    for (int l = 0; l < 4; l++) begin
      int port;
      port = (l + 1) % 4;
      for (int w = 0; w < 8; w++) begin
        write_desc(160 + 8 * l + w, port_bit(port), CLASS_TT);
        write_sched(port, w, 150 + 300 * w, 150, 160 + 8 * l + w);
      end
      set_sched_len(port, 8);
      reg_read(16'(32'h118 + 32'h20 * port), drops_before[port]);
      unseen[port] = 0;
    end
    base = (sync_now_abs / 2400 + 2) * 2400;
    fork
      for (int l = 0; l < 4; l++) begin
        automatic int lane_index = l;
        fork
          for (int n = 0; n < 3; n++) begin
            for (int w = 0; w < 8; w++) begin
              frame_rec f;
              int spread;
              spread = ((n * 8 + w + 7 * lane_index) % 31) * 5 - 60;
              wait_sync(base + 2400 * n + 150 + 300 * w - 400 - 100 - spread);
              f = send_lane(lane_index, 60, 1, 160 + 8 * lane_index + w);
              f.set_may_drop_all();
              tt.push_back(f);
              port_of.push_back((lane_index + 1) % 4);
              open_of.push_back(base + 2400 * n + 150 + 300 * w);
            end
          end
        join_none
      end
    join
    wait_sync(base + 2400 * 3 + 2400);
    wait_lanes_idle();
    wait_core(600);
    foreach (tt[i]) begin
      longint waited;
      waited = open_of[i] - tt[i].end_sync_abs;
      if (tt[i].lane_seen[port_of[i]]) begin
        if (waited - TABLE_ENTRY_BOUND > 400 + AGE_CHECK_BOUND)
          fail($sformatf("age race: TT frame %0d left lane %0d %0d cycles after its end at the pins, past TT_MAX_AGE of 400",
                         tt[i].id, port_of[i], waited));
      end else begin
        if (waited < 400)
          fail($sformatf("age race: TT frame %0d was dropped for its age %0d cycles after its end at the pins, before TT_MAX_AGE of 400",
                         tt[i].id, waited));
        unseen[port_of[i]]++;
        tt[i].lanes = 4'h0;
      end
    end
    // A check that was cancelled must not leave the next ones cancelled too, so one more
    // TT frame a port, whose window is gone, must still age out.
    for (int p = 0; p < 4; p++) set_sched_len(p, 0);
    for (int l = 0; l < 4; l++) begin
      frame_rec f;
      f = send_lane(l, 60, 1, 160 + 8 * l);
      f.lanes = 4'h0;
      unseen[(l + 1) % 4]++;
    end
    wait_lanes_idle();
    wait_core(400 + TABLE_ENTRY_BOUND + AGE_CHECK_BOUND + 100);
    for (int p = 0; p < 4; p++) begin
      reg_read(16'(32'h118 + 32'h20 * p), drops_now);
      if (drops_now - drops_before[p] != 32'(unseen[p]))
        fail($sformatf("age race: lane %0d tt_drops rose by %0d, but %0d of its TT frames never left", p, drops_now - drops_before[p], unseen[p]));
      expect_tt_drops[p] += unseen[p];
    end
    $display("age race: %0d %0d %0d %0d of 25 TT frames a port aged out", unseen[0], unseen[1], unseen[2], unseen[3]);
  endtask

  // R7 and R8: idle past the tick wrap, back-to-back frames, bucket writes during traffic
  task automatic run_policing();
    frame_rec f;
    frame_rec burst[$];
    frame_rec slow[2];
    longint slow_written;
    int passed;
    configure_time(50000);
    write_desc(80, port_bit(2), CLASS_RC, 4, 130);
    write_desc(84, port_bit(2), CLASS_RC, 1, 300);
    write_desc(88, port_bit(2), CLASS_RC, 8, 2047);
    // Slow VL at 100 ticks a byte. A refresh pass adds less than one byte. The bucket
    // starts 2,200 ticks short of a 60-byte frame, about 47 passes, and the races below
    // run in the meantime.
    write_desc(92, port_bit(0), CLASS_RC, 100, 100);
    wait_core(2000);
    write_bucket(80, 520);
    write_bucket(84, 0);
    write_bucket(92, 3800);
    slow_written = core_cycle;
    wait_core(2000);

    // back to back: 520 ticks pay for two 60-byte frames at cost 4
    for (int k = 0; k < 4; k++) f = send_lane(0, 60, 1, 80);
    wait_lanes_idle();

    // idle for one and a half wraps of the tick field, with sync_time stepped back on the way
    wait_core(6000);
    sync_drive_abs = sync_drive_abs - 5000;
    wait_core(6500);
    f = send_lane(1, 300, 1, 84);
    f = send_lane(1, 60, 1, 84);
    wait_lanes_idle();
    wait_core(500);

    // a bucket write lands in the middle of back-to-back frames; it must not be lost
    for (int round = 0; round < 8; round++) begin
      burst.delete();
      write_bucket(88, 0);
      wait_core(300);
      for (int k = 0; k < 30; k++) begin
        f = new_lane_frame(3, 60, 1, 88);
        void'(queue_lane(f, 3));
        f.set_may_drop_all();
        f.uncertain = 1;
        burst.push_back(f);
      end
      wait_core(63 * (5 + round) + 7 * round);
      begin
        bit [31:0] old;
        reg_read(16'(32'h6000 + 4 * 88), old);
        reg_write(16'(32'h6000 + 4 * 88), {old[31:24] + 8'd100, 24'd4800});
        bucket_touched[88] = core_cycle;
      end
      wait_lanes_idle();
      wait_core(400);
      passed = 0;
      foreach (burst[k]) if (burst[k].lane_seen[2]) passed++;
      $display("bucket write round %0d: %0d of 30 frames passed", round, passed);
      if (passed != 10) fail($sformatf("bucket write round %0d: %0d frames passed, expected 10", round, passed));
    end

    // two races while the slow VL's credit builds up
    police_request_race();
    age_check_race();

    // slow VL frame after 2,210 ticks, then one 250 ticks later
    if (core_cycle > slow_written + 1700 + 32 * 2210) fail("bench: the races ran past the slow VL's frame");
    while (core_cycle < slow_written + 1700 + 32 * 2210) wait_core(64);
    slow[0] = send_lane(2, 60, 1, 92);
    wait_core(8000);
    slow[1] = send_lane(2, 60, 1, 92);
    wait_lanes_idle();
    wait_core(500);
    $display("slow VL: frame %0d after %0d cycles %s, frame %0d after 8,000 more %s",
             slow[0].id, slow[0].end_cycle - slow_written, slow[0].lane_seen[0] ? "passed" : "dropped",
             slow[1].id, slow[1].lane_seen[0] ? "passed" : "dropped");
    if (slow[0].fate != FATE_FORWARD || slow[1].fate != FATE_POLICED) fail("slow VL: the model does not expect pass, then drop");
    if (!slow[0].lane_seen[0]) fail($sformatf("slow VL: conforming frame %0d was dropped after %0d ticks of credit",
                                              slow[0].id, (slow[0].end_cycle - slow_written - 1700) / 32));
    if (slow[1].lane_seen[0]) fail($sformatf("slow VL: frame %0d passed 8,000 cycles after the last one", slow[1].id));
    drain(500, 5000);
    if (policing_ambiguous != 0) fail($sformatf("%0d policing decisions were too close to call", policing_ambiguous));
    check_all_delivered();
    check_counters(0);
  endtask

  // Background traffic for the reset runs: each lane to the next, the ring both ways
  bit background_on;

  task automatic start_background(int cls_vl_base);
    background_on = 1;
    for (int l = 0; l < 4; l++) begin
      automatic int lane_index = l;
      fork
        while (background_on) begin
          frame_rec f;
          // About half of line rate, because each egress lane takes two of these streams
          if (lane_backlog(lane_index) < 2) begin
            int length;
            length = rng.range(60, 1514);
            if (rng.range(0, 2) == 0) f = send_lane(lane_index, length, 1, cls_vl_base + lane_index, length / 4 + 8);
            else f = send_lane(lane_index, length, 0, 0, length / 4 + 8);
          end
          wait_core(60);
        end
      join_none
    end
    fork
      while (background_on) begin
        frame_rec f;
        if (ring_src_q.size() < 100) begin
          f = send_ring(rng.range(60, 800), other_slices_mask(), CLASS_BE, 0, 13);
          f = send_ring(rng.range(60, 800), port_bit(rng.range(0, 3)), CLASS_RC, 6, 13);
        end
        wait_core(300);
      end
    join_none
  endtask

  task automatic configure_background(int vl_base);
    for (int l = 0; l < 4; l++) begin
      set_be_mask(l, port_bit((l + 1) % 4) | (l == 0 ? 16'h0001 : 16'h0));
      write_desc(vl_base + l, port_bit((l + 2) % 4), CLASS_RC, 0, 0);
    end
    ring_src_interval = 2;
    ring_sink_interval = 2;
  endtask

  // Frames around a reset: may be lost, but never corrupted
  function automatic void mark_uncertain(int lane, longint from, longint to);
    foreach (model.frames[id]) begin
      frame_rec f;
      f = model.frames[id];
      if (lane >= 0 && f.source != lane) continue;
      if (f.start_cycle < 0 && !(lane >= 0 && f.source == lane)) continue;
      if (f.end_cycle >= 0 && f.end_cycle < from) continue;
      if (f.start_cycle > to) continue;
      f.set_may_drop_all();
      f.uncertain = 1;
      f.reset_loss = 1;
    end
  endfunction

  // R9 and the core reset in mid-traffic, at ring position 2
  task automatic run_reset_core();
    bit [31:0] rdata;
    bit error;
    frame_rec first_frame;
    frame_rec ring_first;
    frame_rec port_frames[$];
    configure_time(20000);
    configure_background(96);
    write_desc(100, port_bit(2), CLASS_RC, 0, 0);
    start_background(96);
    wait_core(6000);
    read_counters();
    for (int l = 0; l < 4; l++) if (counter_lane[l][3] != 0) fail($sformatf("lane %0d refused %0d frames before the core reset", l, counter_lane[l][3]));
    core_reset(300);

    // a lane frame, a ring frame and an AHB access in the first cycle after the second
    // rising core_clk edge
    background_on = 0;
    for (int l = 0; l < 4; l++) lane_in[l].items.delete();
    ring_src_q.delete();
    ring_src_abandon = 1;
    wait_core(2);
    foreach (model.frames[id]) begin
      if (!model.frames[id].sent) begin
        model.frames[id].set_may_drop_all();
        model.frames[id].uncertain = 1;
        model.frames[id].reset_loss = 1;
      end
    end
    first_frame = new_lane_frame(0, 200, 1, 100);
    begin
      lane_item item;
      model.classify_lane(first_frame, 0, 0);
      add_to_streams(first_frame);
      item = build_lane_item(first_frame, wire_bytes_of(first_frame, 0), -1, 1'b1, 0);
      item.wait_core_up = 1;
      lane_in[0].items.push_back(item);
    end
    ring_first = new_ring_frame(120, port_bit(3), CLASS_RC, 6, 13);
    queue_ring(ring_first, 0, 0, 1);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge core_rst_n);
        repeat (2) @(posedge core_clk);
        @(negedge hclk);
        ahb_transfer(1'b0, 16'h0004, 32'h0, 3'd2, 1'b1, rdata, error);
        if (error) fail("AHB access in the first hclk cycle after the core reset got ERROR");
        else if (rdata[4:0] != 5'h1F) fail($sformatf("CTRL read right after the core reset gives %h", rdata));
      end
    join
    wait_core(300);
    configure_time(20000);
    configure_background(96);
    start_background(96);
    wait_core(6000);
    background_on = 0;
    wait_lanes_idle();

    // Ports 8 to 11 stay this slice's own after the reset. Port 8 is lane 0 and never
    // the ring, and port 0 is reached over the ring.
    write_desc(120, 16'h0100, CLASS_RC, 0, 0);
    write_desc(121, 16'h0001, CLASS_RC, 0, 0);
    write_desc(122, 16'h0101, CLASS_RC, 0, 0);
    port_frames.push_back(send_lane(1, 200, 1, 120));
    port_frames.push_back(send_lane(3, 200, 1, 121));
    port_frames.push_back(send_lane(2, 120, 1, 122));
    port_frames.push_back(new_ring_frame(200, 16'h0100, CLASS_RC, 6, 5));
    port_frames.push_back(new_ring_frame(200, 16'h0001, CLASS_RC, 6, 5));
    port_frames.push_back(new_ring_frame(300, 16'h0101, CLASS_BE, 0, 5));
    for (int i = 3; i < 6; i++) queue_ring(port_frames[i]);
    wait_lanes_idle();
    drain(1500, 30000);
    $display("after the core reset: %0d frames for ports 8 and 0 checked on lane 0 and ring_tx", port_frames.size());
    foreach (port_frames[i]) begin
      bit [15:0] mask;
      mask = port_frames[i].source == SOURCE_RING ? port_frames[i].header_in[15:0] : model.desc[port_frames[i].vl][15:0];
      if (mask[8] != port_frames[i].lane_seen[0])
        fail($sformatf("frame %0d for ports %h: lane 0 %s it after the core reset", port_frames[i].id, mask,
                       mask[8] ? "never sent" : "sent"));
      if (mask[0] != port_frames[i].ring_seen)
        fail($sformatf("frame %0d for ports %h: ring_tx %s it after the core reset", port_frames[i].id, mask,
                       mask[0] ? "never carried" : "carried"));
    end
    check_all_delivered();
    check_counters();
    short_core_reset();
  endtask

  // A core_rst_n pulse of 50 ps lands just after a rising tx_clk edge, so the core
  // leaves reset before the next one. The transmit FIFOs must still be emptied on both
  // sides: every frame in flight ends with Error within 16 words and no lane starts
  // another until new frames are stored.
  realtime tx_rise_time;

  always @(posedge tx_clk) tx_rise_time = $realtime;

  task automatic short_core_reset();
    bit [3:0] in_frame;
    bit [3:0] ended;
    longint aborted_before[4];
    longint started_before[4];
    realtime next_rise;
    frame_rec f;
    for (int l = 0; l < 4; l++) write_desc(124 + l, port_bit((l + 1) % 4), CLASS_RC, 0, 0);
    background_on = 1;
    for (int l = 0; l < 4; l++) begin
      automatic int lane_index = l;
      fork
        while (background_on) begin
          if (lane_backlog(lane_index) < 2) f = send_lane(lane_index, 1514, 1, 124 + lane_index);
          wait_core(60);
        end
      join_none
    end
    wait_core(3000);
    in_frame = 0;
    for (int k = 0; k < 4000 && in_frame != 4'hF; k++) begin
      @(posedge core_clk);
      foreach (in_frame[l]) in_frame[l] = lane_out[l].state == 2 && lane_out[l].bytes.size() < 400;
    end
    background_on = 0;
    for (int l = 0; l < 4; l++) lane_in[l].items.delete();

    foreach (model.frames[id]) begin
      model.frames[id].set_may_drop_all();
      model.frames[id].uncertain = 1;
      model.frames[id].reset_loss = 1;
    end
    for (int l = 0; l < 4; l++) begin
      abort_ok_from[l] = core_cycle;
      abort_ok_until[l] = core_cycle + 2000;
    end

    // pulse between the core edge and the tx_clk edge that follows it
    do begin
      @(posedge core_clk);
      next_rise = tx_rise_time + 3.2;
    end while (next_rise - $realtime < 0.15 || next_rise - $realtime > 0.8);
    foreach (in_frame[l]) begin
      in_frame[l] = lane_out[l].state != 0;
      aborted_before[l] = lane_aborted[l];
      started_before[l] = lane_out[l].frames_started;
    end
    #(next_rise - $realtime + 0.01);
    core_rst_n = 1'b0;
    #0.05;
    core_rst_n = 1'b1;
    $display("short core reset at core cycle %0d, lanes %b in a frame", core_cycle, in_frame);

    ended = 0;
    for (int w = 0; w < 64; w++) begin
      @(posedge tx_clk);
      #0.1;
      for (int l = 0; l < 4; l++) begin
        if (in_frame[l] && !ended[l] && lane_out[l].state == 0) begin
          ended[l] = 1;
          if (lane_aborted[l] == aborted_before[l]) fail($sformatf("lane %0d finished its frame in flight normally after the core reset", l));
          $display("short core reset: lane %0d ended its frame %0d words later", l, w);
          if (w > 16) fail($sformatf("lane %0d ended its frame in flight only %0d words after the core reset", l, w));
        end
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (in_frame[l] && !ended[l]) fail($sformatf("lane %0d still sends its frame 64 words after the core reset", l));
      if (lane_out[l].frames_started != started_before[l]) fail($sformatf("lane %0d started a frame within 64 words of the core reset", l));
    end

    epoch++;
    for (int l = 0; l < 4; l++) lane_delivered_base[l] = lane_delivered[l];
    ring_delivered_base = ring_delivered;
    model.reset_core();
    expect_ring_rx_drops = 0;
    foreach (expect_tt_drops[i]) expect_tt_drops[i] = 0;
    foreach (sched_len[i]) sched_len[i] = 0;
    drain(500, 10000);

    // every lane transmits again
    configure_time(20000);
    for (int l = 0; l < 4; l++) f = send_lane(l, 300, 1, 124 + l);
    wait_lanes_idle();
    drain(500, 10000);
    check_all_delivered();
    check_counters();
  endtask

  // hclk, tx and each lane reset alone in mid-traffic, with a transfer right after each
  frame_rec tx_window[$];
  longint   tx_reset_from;
  longint   tx_reset_to;

  frame_rec early_frames[$];

  task automatic run_reset_domains();
    bit [31:0] rdata;
    bit error;
    longint from;
    configure_time(20000);
    configure_background(104);
    start_background(104);
    wait_core(3000);

    // hclk: traffic is untouched, configuration kept, and the access whose address phase
    // is the first hclk cycle after the second rising edge is taken
    @(negedge hclk);
    hclk_rst_n = 1'b0;
    repeat (30) @(negedge hclk);
    hclk_rst_n = 1'b1;
    repeat (2) @(posedge hclk);
    @(negedge hclk);
    ahb_transfer(1'b0, 16'h0010, 32'h0, 3'd2, 1'b1, rdata, error);
    if (error) fail("AHB access in the first cycle after hclk reset got ERROR");
    else if (rdata[15:0] != (port_bit(1) | 16'h0001)) fail($sformatf("BE_MASK0 read in the first cycle after hclk reset gives %h", rdata));
    reg_expect(16'h0010, 32'(port_bit(1) | 16'h0001), 32'hFFFF);
    wait_core(2000);

    // tx: frames being read are lost, queued ones go out after the reset
    from = core_cycle;
    for (int l = 0; l < 4; l++) begin
      abort_ok_from[l] = core_cycle;
      abort_ok_until[l] = core_cycle + 2000;
    end
    fwd_check_on = 0;
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    tx_reset_from = core_cycle;
    repeat (100) @(negedge tx_clk);
    tx_rst_n = 1'b1;
    tx_reset_to = core_cycle;
    mark_uncertain(-1, from - 2000, core_cycle + 100);
    foreach (model.frames[id]) if (model.frames[id].uncertain) tx_window.push_back(model.frames[id]);
    // The forwarded clocks run again from the first edge after the lanes leave reset
    while (tx_up_edges < 3) @(posedge tx_clk);
    fwd_check_on = 1;
    wait_core(2000);

    // each lane: the frame in flight is lost, the frame in the first cycle after is taken
    for (int l = 0; l < 4; l++) begin
      frame_rec f;
      lane_item item;
      while (!lane_sending(l)) @(posedge core_clk);
      wait_core(30);
      from = core_cycle;
      wait_lane_clock(l);
      lane_rst_n[l] = 1'b0;
      repeat (40) wait_lane_clock(l);
      mark_uncertain(l, from - 200, core_cycle + 400);
      lane_in[l].items.delete();
      f = new_lane_frame(l, 300, 1, 104 + l);
      model.classify_lane(f, l, 0);
      add_to_streams(f);
      item = build_lane_item(f, wire_bytes_of(f, 0), -1, 1'b1, 0);
      lane_in[l].items.push_front(item);

      // a frame whose Start comes one edge early is discarded
      f = new_lane_frame(l, 200, 1, 104 + l);
      model.classify_lane(f, l, 0);
      f.lanes = 4'h0;
      f.ring_mask = 16'h0;
      f.uncertain = 1;
      f.reset_loss = 1;
      early_frames.push_back(f);
      item = build_lane_item(f, wire_bytes_of(f, 0), -1, 1'b1, 0);
      item.release_lane = 1;
      item.release_early = 1;
      lane_in[l].items.push_front(item);
      while (!lane_rst_n[l]) @(posedge core_clk);
      wait_core(1500);
    end
    background_on = 0;
    wait_lanes_idle();
    drain(1500, 30000);
    check_all_delivered();
    check_counters(8);
    foreach (early_frames[i]) if (early_frames[i].lane_seen != 0 || early_frames[i].ring_seen)
      fail($sformatf("lane %0d took frame %0d, which started before the lane left reset", early_frames[i].source, early_frames[i].id));
    begin
      int lost;
      int lane_lost[4];
      lost = 0;
      foreach (lane_lost[d]) lane_lost[d] = 0;
      foreach (tx_window[i]) for (int d = 0; d < 4; d++) if (tx_window[i].goes_to(d) && !tx_window[i].seen(d)) begin
        lost++;
        lane_lost[d]++;
        $display("tx reset: frame %0d of %0d bytes for lane %0d lost, received from cycle %0d to %0d, reset from %0d to %0d",
                 tx_window[i].id, tx_window[i].data.size(), d, tx_window[i].start_cycle, tx_window[i].end_cycle, tx_reset_from, tx_reset_to);
      end
      $display("tx reset: %0d of %0d frames around it lost", lost, tx_window.size());
      foreach (lane_lost[d]) if (lane_lost[d] > 2)
        fail($sformatf("tx reset lost %0d frames of lane %0d, more than the two it may be reading", lane_lost[d], d));
    end
  endtask

  // Multicast, error frames, unknown VL, disabled lane, ring pass-through
  task automatic run_frames();
    frame_rec f;
    configure_time(20000);
    write_desc(112, port_bit(0) | port_bit(2) | port_bit(3) | 16'h0100 | 16'h1000, CLASS_RC, 0, 0);
    write_desc(113, port_bit(1), CLASS_RC, 0, 0, 1, 500);
    write_desc(114, 16'h0001, CLASS_TT);
    write_desc(1023, port_bit(2), CLASS_RC, 0, 0, 0);
    set_be_mask(0, port_bit(0) | port_bit(1) | port_bit(3) | 16'h0001);
    set_be_mask(2, port_bit(0));
    ring_sink_interval = 1;

    // multicast to three lanes and two slices, BE to two lanes and one slice
    for (int k = 0; k < 6; k++) begin
      f = send_lane(1, rng.range(60, 1514), 1, 112);
      f = send_lane(0, rng.range(60, 1514), 0, 0);
    end
    // TT from a lane to the ring has no window
    f = send_lane(2, 100, 1, 114);

    // bad FCS, Error character, runt, too long, Start inside a frame, longer than max_length
    send_bad_frames(2, 0, 0, 200);
    f = new_lane_frame(2, 600, 1, 113);
    void'(queue_lane(f, 2));
    f = send_lane(2, 200, 1, 113);
    begin
      lane_item item;
      f = new_lane_frame(2, 300, 0, 0);
      model.classify_lane(f, 2, 1);
      item = build_lane_item(f, wire_bytes_of(f, 0), -1, 1'b1, 0);
      item.words[20] = {4'h1, 32'h5555_55FB};
      lane_in[2].items.push_back(item);
    end
    f = send_lane(2, 100, 0, 0);
    // each lane counts its own errors
    for (int l = 0; l < 4; l++) begin
      if (l == 2) continue;
      f = new_lane_frame(l, 120 + 10 * l, 1, 112);
      void'(queue_lane(f, l, 0, 1));
      f = new_lane_frame(l, 50, 1, 112);
      void'(queue_lane(f, l));
      f = new_lane_frame(l, 150, 1, 112);
      void'(queue_lane(f, l, 0, 0, 90));
    end

    // invalid descriptor
    f = send_lane(3, 100, 1, 1023);
    f = send_lane(3, 100, 1, 112);
    wait_lanes_idle();
    wait_core(500);

    // lane 3 disabled, then enabled again
    reg_write(16'h0004, 32'h17);
    model.ctrl = 5'h17;
    wait_core(100);
    f = send_lane(3, 200, 1, 112);
    f = send_lane(3, 200, 1, 112);
    wait_lanes_idle();
    wait_core(300);
    reg_write(16'h0004, 32'h1F);
    model.ctrl = 5'h1F;
    wait_core(100);
    f = send_lane(3, 200, 1, 112);

    // ring pass-through: only other slices, mixed, only this slice, TT and SYNC headers
    f = send_ring(500, 16'h1001, CLASS_BE, 0, 13);
    f = send_ring(300, port_bit(2) | 16'h0100, CLASS_RC, 7, 13);
    f = send_ring(300, port_bit(0) | port_bit(3), CLASS_RC, 7, 13);
    f = send_ring(90, 16'h0400, CLASS_TT, 9, 13);
    f = new_ring_frame(64, 16'h0002, CLASS_SYNC, 10, 12, 1234, 77, 5, 1);
    queue_ring(f);
    f = new_ring_frame(64, 16'h0002, CLASS_SYNC, 10, 12, 4321, 0, 0, 0);
    queue_ring(f);
    // a frame back to its own port goes nowhere else
    f = send_lane(0, 80, 0, 0);
    wait_lanes_idle();
    drain(800, 20000);
    check_all_delivered();
    check_counters();
    drop_reasons();
    check_counters();
  endtask

  // A bad FCS, an Error character in the middle, a runt and an oversize frame
  function automatic void send_bad_frames(int lane, bit ct, int vl, int length);
    frame_rec f;
    f = new_lane_frame(lane, length, ct, vl);
    void'(queue_lane(f, lane, 0, 1));
    f = new_lane_frame(lane, length, ct, vl);
    void'(queue_lane(f, lane, 0, 0, length / 2));
    f = new_lane_frame(lane, 40, ct, vl);
    void'(queue_lane(f, lane));
    f = new_lane_frame(lane, 1600, ct, vl);
    void'(queue_lane(f, lane));
  endfunction

  // Each dropped frame counts once, under its first reason. Lane 1 has BE_MASK1 at 0,
  // and VL 116 leads only back to lane 3, so their frames have nowhere to go and count as
  // admission_drops at the header, bad or not. A bad frame of an invalid VL counts as
  // unknown_vl_drops, and a bad RC frame counts in rx_errors, not police_drops.
  task automatic drop_reasons();
    bit [31:0] count_before[4][8];
    bit [31:0] count_now;
    int expected[4][8];
    frame_rec f;
    lane_item item;
    write_desc(116, port_bit(3), CLASS_RC, 0, 0);
    // the cap of 4,000 ticks stays far below one frame's cost
    write_desc(117, port_bit(0), CLASS_RC, 4000, 1);
    model.bucket_written(117, 0, core_cycle, core_cycle);
    set_be_mask(1, 16'h0);
    wait_lanes_idle();
    drain(200, 5000);
    for (int l = 0; l < 4; l++) for (int k = 0; k < 8; k++) begin
      reg_read(16'(32'h100 + 32'h20 * l + 4 * k), count_before[l][k]);
      expected[l][k] = 0;
    end

    // nowhere to go
    f = send_lane(1, 100, 0, 0);
    send_bad_frames(1, 0, 0, 150);
    f = send_lane(3, 120, 1, 116);
    send_bad_frames(3, 1, 116, 120);
    expected[1][3] = 5;
    expected[3][3] = 5;

    // invalid VL, bad as well
    send_bad_frames(3, 1, 1023, 130);
    expected[3][4] = 4;

    // bad RC frames of a VL without credit
    f = new_lane_frame(2, 300, 1, 117);
    void'(queue_lane(f, 2, 0, 1));
    f = new_lane_frame(2, 300, 1, 117);
    void'(queue_lane(f, 2, 0, 0, 100));
    expected[2][1] = 2;
    f = send_lane(2, 100, 1, 117);
    expected[2][2] = 1;
    wait_lanes_idle();
    drain(300, 5000);
    for (int l = 0; l < 4; l++) for (int k = 0; k < 5; k++) begin
      string name[5];
      name = '{"rx_frames", "rx_errors", "police_drops", "admission_drops", "unknown_vl_drops"};
      reg_read(16'(32'h100 + 32'h20 * l + 4 * k), count_now);
      if (count_now - count_before[l][k] != 32'(expected[l][k]))
        fail($sformatf("drop reasons: lane %0d %s rose by %0d, expected %0d", l, name[k], count_now - count_before[l][k], expected[l][k]));
    end
  endtask

  // AHB: every register kind, ERROR cases, table writes during traffic
  task automatic run_registers();
    bit [31:0] data;
    bit [31:0] low;
    frame_rec f;
    check_register_defaults();
    for (int l = 0; l < 4; l++) for (int k = 0; k < 8; k++) reg_expect(16'(32'h100 + 32'h20 * l + 4 * k), 32'h0);
    for (int k = 0; k < 5; k++) reg_expect(16'(32'h180 + 4 * k), 32'h0);
    for (int k = 0; k < 3; k++) reg_expect(16'(32'h1A0 + 4 * k), 32'h0);

    // read-write registers hold what was written
    reg_write(16'h0008, 32'h1234_5678);
    reg_expect(16'h0008, 32'h1234_5678);
    reg_write(16'h0008, 32'hABAD_BABE);
    reg_write(16'h000C, 32'd77777);
    reg_expect(16'h000C, 32'd77777);
    for (int i = 0; i < 4; i++) begin
      reg_write(16'(32'h10 + 4 * i), 32'h0000_A5A5 ^ i);
      reg_expect(16'(32'h10 + 4 * i), 32'h0000_A5A5 ^ i, 32'hFFFF);
      reg_write(16'(32'h20 + 4 * i), 32'd256 - i);
      reg_expect(16'(32'h20 + 4 * i), 32'd256 - i, 32'h1FF);
      reg_write(16'(32'h20 + 4 * i), 0);
      reg_write(16'(32'h10 + 4 * i), 0);
    end
    reg_write(16'h0030, 32'h0000_BEEF);
    reg_expect(16'h0030, 32'h0000_BEEF, 32'hFFFF);
    reg_write(16'h0034, 32'hCAFE_0001);
    reg_expect(16'h0034, 32'hCAFE_0001);
    for (int k = 0; k < 6; k++) begin
      reg_write(16'(32'h44 + 4 * k), 32'h1111_1111 * (k + 1));
      reg_expect(16'(32'h44 + 4 * k), 32'h1111_1111 * (k + 1));
      reg_write(16'(32'h44 + 4 * k), k == 3 ? 32'd64 : 32'h0);
    end
    reg_write(16'h0040, 32'h0);
    reg_expect(16'h0040, 32'h0, 32'h1);

    // ERROR: read-only, unmapped, sizes
    expect_error(1, 16'h0000);
    reg_expect(16'h0000, 32'h5454_0001);
    expect_error(1, 16'h005C);
    expect_error(1, 16'h0060);
    for (int i = 0; i < 11; i++) begin
      bit [15:0] bad[11];
      bad = '{16'h0038, 16'h003C, 16'h0064, 16'h00FC, 16'h0194, 16'h01AC, 16'h0200, 16'h2000, 16'h7000, 16'hA000, 16'hFFFC};
      expect_error(0, bad[i]);
      expect_error(1, bad[i]);
    end
    expect_error(0, 16'h0004, 3'd0);
    expect_error(1, 16'h0008, 3'd1);
    expect_error(0, 16'h4000, 3'd0);
    reg_expect(16'h0008, 32'hABAD_BABE);

    // tables: staged low word, commit on the high word, fetch on the low word
    write_desc(200, 16'h00F0, CLASS_RC, 3, 99);
    reg_write(16'(32'h4000 + 8 * 200), 32'hFFFF_FFFF);
    reg_read(16'(32'h4000 + 8 * 200), low);
    reg_read(16'(32'h4000 + 8 * 200 + 4), data);
    if ({data, low} != model.desc[200]) fail($sformatf("descriptor 200 reads %h, expected %h", {data, low}, model.desc[200]));
    write_desc(201, 16'h0F00, CLASS_BE, 0, 0);
    reg_read(16'(32'h4000 + 8 * 200), low);
    reg_read(16'(32'h4000 + 8 * 201), low);
    reg_read(16'(32'h4000 + 8 * 200 + 4), data);
    if (data != model.desc[201][63:32]) fail("descriptor high word is not from the last fetched entry");
    write_sched(2, 17, 12345, 678, 99);
    reg_read(16'(32'h8000 + 32'h800 * 2 + 8 * 17), low);
    reg_read(16'(32'h8000 + 32'h800 * 2 + 8 * 17 + 4), data);
    if ({data, low} != sched[2][17]) fail($sformatf("schedule entry reads %h, expected %h", {data, low}, sched[2][17]));
    write_sched(3, 255, 1, 2, 1023, 0);
    reg_read(16'(32'h8000 + 32'h800 * 3 + 8 * 255), low);
    reg_read(16'(32'h8000 + 32'h800 * 3 + 8 * 255 + 4), data);
    if ({data, low} != sched[3][255]) fail("schedule entry 255 of port 3 reads back wrong");
    write_desc(202, 16'h0, CLASS_RC, 5, 1000);
    begin
      longint written;
      write_bucket(202, 1234);
      written = core_cycle;
      wait_core(2000);
      reg_read(16'(32'h6000 + 4 * 202), data);
      if (data[23:0] < 24'd1234 || longint'(data[23:0]) > 1234 + (core_cycle - written) / 32 + 2)
        fail($sformatf("bucket 202 credit %0d, expected 1234 plus at most one tick per 32 cycles since the write", data[23:0]));
    end

    // descriptors and buckets of all four engines
    for (int e = 0; e < 4; e++) begin
      int vl;
      bit [31:0] old;
      vl = 204 + e;
      write_desc(vl, 16'h0010 << e, CLASS_RC, 3001 * (e + 1), 4000 - 7 * e);
      reg_read(16'(32'h4000 + 8 * vl), low);
      reg_read(16'(32'h4000 + 8 * vl + 4), data);
      if ({data, low} != model.desc[vl]) fail($sformatf("descriptor %0d reads %h, expected %h", vl, {data, low}, model.desc[vl]));
      reg_read(16'(32'h6000 + 4 * vl), old);
      reg_write(16'(32'h6000 + 4 * vl), {old[31:24] + 8'd100, 24'h5A5A5 + 24'(e)});
      reg_read(16'(32'h6000 + 4 * vl), data);
      if (data[23:0] < 24'h5A5A5 + 24'(e) || data[23:0] > 24'h5A5A5 + 24'(e) + 24'd4)
        fail($sformatf("bucket %0d credit %h right after the write of %h", vl, data[23:0], 24'h5A5A5 + 24'(e)));
    end

    // Register writes between the two halves of a table entry must leave the staged low word alone
    begin
      bit [63:0] entry;
      entry = model.make_desc(16'h0C30, CLASS_BE, 1'b1, 777, 0, 0);
      reg_write(16'(32'h4000 + 8 * 210), entry[31:0]);
      reg_write(16'h0030, 32'h0000_1357);
      reg_write(16'h0108, 32'h0);
      reg_write(16'h0010, 32'h0);
      reg_write(16'(32'h4000 + 8 * 210 + 4), entry[63:32]);
      model.desc[210] = entry;
      reg_read(16'(32'h4000 + 8 * 210), low);
      reg_read(16'(32'h4000 + 8 * 210 + 4), data);
      if ({data, low} != entry) fail($sformatf("descriptor 210 reads %h after register writes between its halves, expected %h", {data, low}, entry));
      entry = '0;
      entry[31:0] = 32'd4321;
      entry[47:32] = 16'd99;
      entry[57:48] = 10'd210;
      entry[63] = 1'b1;
      reg_write(16'(32'h8000 + 32'h800 * 3 + 8 * 40), entry[31:0]);
      reg_write(16'h0008, 32'hABAD_BABE);
      reg_write(16'(32'h8000 + 32'h800 * 3 + 8 * 40 + 4), entry[63:32]);
      sched[3][40] = entry;
      reg_read(16'(32'h8000 + 32'h800 * 3 + 8 * 40), low);
      reg_read(16'(32'h8000 + 32'h800 * 3 + 8 * 40 + 4), data);
      if ({data, low} != entry) fail($sformatf("schedule entry 40 of port 3 reads %h after a register write between its halves", {data, low}));
      reg_write(16'h0030, 32'h0);
    end

    // counters count, and a write clears them
    configure_time(40000);
    set_be_mask(0, port_bit(1));
    write_desc(120, port_bit(2), CLASS_RC, 0, 0);
    write_desc(121, port_bit(2), CLASS_RC, 0, 0);
    write_desc(124, port_bit(3), CLASS_RC, 0, 0);
    for (int k = 0; k < 5; k++) f = send_lane(0, 100, 0, 0);
    wait_lanes_idle();
    drain(300, 5000);
    reg_expect(16'h0100, 32'd5);
    reg_expect(16'h0134, 32'd5);
    reg_write(16'h0100, 32'h1234);
    reg_expect(16'h0100, 32'h0);
    reg_expect(16'h0134, 32'd5);
    reg_write(16'h0134, 32'h0);
    reg_expect(16'h0134, 32'h0);
    lane_delivered_base[1] = lane_delivered[1];
    foreach (model.frames[id]) model.frames[id].epoch = -1;

    // table writes while frames flow: VL 121 moves from lane 2 to lane 3
    fork
      begin
        for (int k = 0; k < 40; k++) begin
          f = send_lane(1, rng.range(60, 400), 1, 120);
          f = send_lane(2, rng.range(60, 400), 1, 124);
          wait_core(150);
        end
      end
      begin
        wait_core(1500);
        f = send_lane(0, 100, 1, 121);
        wait_lanes_idle();
        wait_core(300);
        write_desc(121, port_bit(3), CLASS_RC, 0, 0);
        write_sched(1, 3, 100, 50, 7);
        set_sched_len(1, 0);
        f = send_lane(0, 100, 1, 121);
        write_bucket(124, 77);
        write_desc(124, port_bit(3), CLASS_RC, 0, 0);
      end
    join
    wait_lanes_idle();
    drain(500, 10000);
    check_all_delivered();
    tables_during_policing();
  endtask

  // On each engine in turn, four lanes end back-to-back RC frames together, so their
  // policing updates queue at the engine, while AHB reads and writes a descriptor and a
  // bucket of that engine. The waits are checked against AHB_DESCRIPTOR_READ_WAIT and
  // AHB_TABLE_WAIT.
  bit table_race_on;

  task automatic tables_during_policing();
    for (int e = 0; e < 4; e++) begin
      bit [63:0] entry;
      for (int l = 0; l < 4; l++) write_desc(232 + 4 * l + e, port_bit((l + 1) % 4), CLASS_RC, 0, 0);
      write_desc(248 + e, port_bit(2), CLASS_BE, 0, 0);
      entry = model.desc[248 + e];
      wait_lanes_idle();
      table_race_on = 1;
      fork
        begin
          for (int k = 0; k < 20; k++) begin
            for (int l = 0; l < 4; l++) begin
              frame_rec f;
              f = send_tight(l, 1, 232 + 4 * l + e);
            end
            while (lane_backlog(0) > 4) wait_core(10);
          end
          wait_lanes_idle();
          table_race_on = 0;
        end
        begin
          bit [31:0] data;
          int n;
          n = 0;
          while (table_race_on) begin
            case (n % 4)
              0, 2: reg_read(16'(32'h4000 + 8 * (248 + e)), data);
              1: reg_read(16'(32'h6000 + 4 * (252 + e)), data);
              default: begin
                if (n % 8 == 3) begin
                  reg_write(16'(32'h4000 + 8 * (248 + e)), entry[31:0]);
                  reg_write(16'(32'h4000 + 8 * (248 + e) + 4), entry[63:32]);
                end else begin
                  reg_write(16'(32'h6000 + 4 * (252 + e)), {8'd0, 24'(n)});
                end
              end
            endcase
            n++;
          end
        end
      join
    end
    drain(300, 10000);
    check_all_delivered();
  endtask

  // Each engine polices frames whose cost times length spreads over every partial
  // product. The credit is set 200 ticks above or below the cost of one frame, so the
  // verdict turns on the whole product.
  task automatic police_products(int lane);
    int vl;
    int cost[3];
    int length[3];
    frame_rec f;
    vl = 128 + lane;
    cost = '{9973 - 1234 * lane, 4789 + 777 * lane, 1365 + 2048 * lane};
    length = '{1514 - 100 * lane, 1189 + 45 * lane, 730 + 85 * lane};
    for (int k = 0; k < 3; k++) begin
      write_desc(vl, port_bit((lane + 1) % 4), CLASS_RC, cost[k], 4095);
      for (int side = 0; side < 2; side++) begin
        longint need;
        need = longint'(cost[k]) * length[k];
        write_bucket(vl, int'(side == 0 ? need + 200 : need - 200));
        wait_core(100);
        f = send_lane(lane, length[k], 1, vl);
        wait_lanes_idle();
        if (f.fate != (side == 0 ? FATE_FORWARD : FATE_POLICED))
          fail($sformatf("bench: model gives frame %0d of VL %0d fate %s", f.id, vl, f.fate.name()));
      end
    end
  endtask

  // Port 1 walks 32 entries, 31 of them unusable, while AHB reads entry 32 beyond
  // SCHED_LEN1 as fast as it can. Entry 32 opens a window of VL 141, and a frame of that
  // VL always waits in the TT table until it ages out, so a walk that ever loads an AHB
  // read as its own entry sends it.
  bit       sched_reads_on;
  frame_rec held_frames[$];

  task automatic schedule_reads_during_walk();
    bit [31:0] data;
    longint reads;
    reg_write(16'h0034, 32'd900);
    write_desc(140, port_bit(1), CLASS_TT);
    write_desc(141, port_bit(1), CLASS_TT);
    write_sched(1, 0, 100, 150, 140);
    for (int e = 1; e < 32; e++) write_sched(1, e, 200 + 20 * e, e % 2 ? 0 : 40, 140, e % 2);
    write_sched(1, 32, 700, 200, 141);
    set_sched_len(1, 32);
    fork
      while (sched_reads_on) begin
        frame_rec f;
        f = send_lane(2, 100, 1, 141);
        f.lanes = 4'h0;
        held_frames.push_back(f);
        expect_tt_drops[1]++;
        wait_core(600);
      end
    join_none
    reads = 0;
    while (sched_reads_on) begin
      reg_read(16'(32'h8000 + 32'h800 + 8 * 32), data);
      reads++;
    end
    $display("schedule walk: %0d reads of an unused entry while the walk ran", reads);
  endtask

  // Engine products, schedule reads against the walk, a lane counter past 2^10
  task automatic run_tables();
    bit [31:0] count;
    int flood;
    configure_time(1000);
    write_desc(1000, port_bit(2), CLASS_RC, 0, 0, 0);
    fork
      police_products(0);
      police_products(1);
      police_products(2);
      police_products(3);
    join

    // Lane 0 sends 14-byte runts of an invalid VL with one Idle word between them. The
    // header is the first reason found, so each counts as unknown_vl_drops.
    flood = 1030;
    sched_reads_on = 1;
    fork
      schedule_reads_during_walk();
      begin
        wait_core(4000);
        for (int k = 0; k < flood; k++) begin
          frame_rec f;
          lane_item item;
          f = new_lane_frame(0, 14, 1, 1000);
          item = queue_lane(f, 0);
          repeat (2) void'(item.words.pop_back());
        end
        wait_lanes_idle();
        wait_core(200);
        sched_reads_on = 0;
      end
    join
    reg_read(16'h0110, count);
    if (count != 32'(flood)) fail($sformatf("lane 0 unknown_vl_drops %0d after %0d frames", count, flood));
    wait_core(1200);
    drain(300, 5000);
    foreach (held_frames[i]) if (held_frames[i].lane_seen[1])
      fail($sformatf("frame %0d of VL 141 left in a window of an entry beyond SCHED_LEN1", held_frames[i].id));
    check_all_delivered();
    check_counters();
  endtask

  // Page count at the pins

  // A BE page refused at the floor leaves its lane's hand empty until the lane's next frame,
  // so every lane sends a short BE frame for another slice, which leaves its hand full.
  task automatic refill_hands();
    bit [15:0] saved[4];
    bit [15:0] away;
    frame_rec refill[4];
    away = 16'h1 << (4 * ((slice_number + 1) % 4));
    wait_lanes_idle();
    for (int l = 0; l < 4; l++) begin
      saved[l] = model.be_mask[l];
      set_be_mask(l, away);
    end
    for (int l = 0; l < 4; l++) refill[l] = send_lane(l, 60, 0, 0);
    wait_lanes_idle();
    drain(200, 20000);
    for (int l = 0; l < 4; l++) set_be_mask(l, saved[l]);
    foreach (refill[l]) if (!refill[l].ring_seen)
      fail($sformatf("frame %0d, a short BE frame from lane %0d on an idle slice, never reached the ring", refill[l].id, l));
  endtask

  // With the lanes idle and every hand full, exactly 380 pages are shared. Ring frames for
  // another slice wait at the blocked ring egress, because a ring TT or RC frame needs no
  // floor: fifteen of 24 pages, then one of 21 that must be refused and one of 20 that must
  // fit. Frames stored and refused bound the free count from both sides, so one page lost
  // or freed twice changes the outcome. The 21-page frame is TT and the 20-page one RC, so
  // neither queue of the ring egress overflows.
  task automatic check_pages_home(string when);
    frame_rec probes[$];
    int sizes[$];
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    bit [15:0] away;
    int refused;
    int taken;
    int room_below;
    int saved_interval;
    int sent;
    away = 16'h1 << (4 * ((slice_number + 1) % 4));
    refill_hands();
    reg_read(16'h0188, drops_before);
    saved_interval = ring_src_interval;
    ring_src_interval = 1;
    ring_sink_block = 1;
    for (int k = 0; k < 15; k++) sizes.push_back(24);
    sizes.push_back(21);
    sizes.push_back(20);
    sent = 0;
    foreach (sizes[k]) begin
      frame_rec f;
      int length;
      longint start;
      length = sizes[k] == 24 ? 1514 : (sizes[k] == 21 ? 1300 : 1264);
      f = new_ring_frame(length, away, k < 8 || k == 15 ? CLASS_TT : CLASS_RC, 9, 5);
      f.set_may_drop_all();
      queue_ring(f);
      probes.push_back(f);
      start = core_cycle;
      while ((ring_src_q.size() > 0 || ring_src_busy) && core_cycle - start < 2000) @(posedge core_clk);

      // An admitted frame that finds no page stops ring ingress, and the run would only end
      // at the watchdog, so the count is reported here.
      if (ring_src_q.size() > 0 || ring_src_busy) begin
        fail($sformatf("pages %s: ring ingress stopped in the %0d-page frame after %0d pages of ring frames, so it was admitted to pages the buffer does not hold, more than %0d shared with every hand full",
                       when, sizes[k], sent, SHARED_PAGES));
        ring_sink_block = 0;
        ring_src_interval = saved_interval;
        return;
      end
      sent += sizes[k];
      wait_core(20);
    end
    wait_core(100);
    reg_read(16'h0188, drops_after);
    ring_sink_interval = 1;
    ring_sink_block = 0;
    ring_src_interval = saved_interval;
    for (int t = 0; t < 4000; t += 50) begin
      refused = 0;
      foreach (probes[k]) if (!probes[k].ring_seen) refused++;
      if (32'(refused) <= drops_after - drops_before) break;
      wait_core(50);
    end
    wait_core(50);
    refused = 0;
    taken = 0;
    room_below = -1;
    foreach (probes[k]) begin
      if (probes[k].ring_seen) taken += sizes[k];
      else begin
        refused++;
        if (room_below < 0 || taken + sizes[k] - 1 < room_below) room_below = taken + sizes[k] - 1;
      end
    end
    if (drops_after - drops_before != 32'(refused))
      fail($sformatf("pages %s: ring rx_admission_drops rose by %0d for %0d refused frames", when, drops_after - drops_before, refused));
    else foreach (probes[k]) if (!probes[k].ring_seen) probes[k].fate = FATE_REFUSED;
    if (taken != SHARED_PAGES || room_below != SHARED_PAGES) begin
      if (room_below < 0)
        fail($sformatf("pages %s: every ring frame found room, so at least %0d pages were shared against %0d with every hand full",
                       when, taken, SHARED_PAGES));
      else
        fail($sformatf("pages %s: the ring frames took %0d pages and found no room beyond %0d, so %0d to %0d pages were shared against %0d with every hand full",
                       when, taken, room_below, taken, room_below, SHARED_PAGES));
    end else $display("pages %s: %0d pages shared with every hand full, the 21-page frame refused at 20 free", when, taken);
  endtask

  // Worst case of the common resources

  // Ring frames back to back, for the ring egress or for the lanes
  task automatic ring_stream(int frames, int length, bit [15:0] mask, int cls, bit may_drop);
    for (int k = 0; k < frames; k++) begin
      frame_rec f;
      while (ring_src_q.size() > 200) @(posedge core_clk);
      f = send_ring(length, mask, cls, cls == CLASS_BE ? 0 : 9, 13);
      if (may_drop) f.set_may_drop_all();
    end
  endtask

  // Lane frames of 60 bytes with one Idle word between them, the shortest gap allowed
  function automatic frame_rec send_tight(int lane, bit ct, int vl);
    frame_rec f;
    lane_item item;
    f = new_lane_frame(lane, 60, ct, vl);
    item = queue_lane(f, lane);
    repeat (2) void'(item.words.pop_back());
    return f;
  endfunction

  // Right after reset, pages come from a counter that steps through the banks, so the
  // 60-byte ring frames take pages two by two, and every third frame has its first page
  // in bank 0 and its second in bank 1. Freed chains go on top of the free list.
  // Those frames wait at the blocked ring egress while the others leave first from the
  // lanes, held there until a long window ends, so the top of the list ends up holding
  // 26 chains of a bank 0 page and a bank 1 page.
  task automatic steer_to_one_bank();
    bit [15:0] away;
    longint base;
    frame_rec held[$];
    frame_rec first[$];
    away = 16'h1 << (4 * ((slice_number + 1) % 4));
    base = sync_now_abs + 1500;
    for (int p = 0; p < 4; p++) begin
      write_sched(p, 0, wrap(base), 3000, 250);
      set_sched_len(p, 1);
    end
    ring_src_interval = 1;
    ring_sink_block = 1;
    wait_sync(base + 50);

    // The ring egress reads its first frame ahead into its own FIFO and frees its pages
    // at once. That frame's two pages then serve the first held frame.
    held.push_back(send_ring(60, away, CLASS_BE, 9, 13));
    while (ring_src_q.size() > 0 || ring_src_busy) @(posedge core_clk);
    wait_core(60);
    for (int k = 0; k < 78; k++) begin
      frame_rec f;
      if (k % 3 == 0) begin
        f = send_ring(60, away, (k / 3) % 3 == 0 ? CLASS_TT : (k / 3) % 3 == 1 ? CLASS_RC : CLASS_BE, 9, 13);
        held.push_back(f);
      end else begin
        f = send_ring(60, port_bit(k % 4), CLASS_RC, 9, 13);
        first.push_back(f);
      end
      while (ring_src_q.size() > 0 || ring_src_busy) @(posedge core_clk);
      wait_core(4);
    end
    if (sync_now_abs > base + 2900) fail("bench: the steering frames took longer than the window that holds them");
    wait_sync(base + 3000);
    foreach (first[i]) while (!first[i].lane_seen) wait_core(20);
    for (int p = 0; p < 4; p++) set_sched_len(p, 0);
    ring_sink_block = 0;
    foreach (held[i]) while (!held[i].ring_seen) wait_core(20);
    wait_core(50);
  endtask

  // Eight lane streams of 60-byte frames on bank 0 and the ring at full rate both ways
  // on it too. Each frame has four of its five words there. A transmit FIFO that runs
  // empty inside a frame shows as Error or a gap at the lane pins, which the lane sink
  // fails on.
  task automatic one_bank_streams();
    bit [15:0] away;
    away = 16'h1 << (4 * ((slice_number + 1) % 4));
    steer_to_one_bank();
    for (int l = 0; l < 4; l++) set_be_mask(l, port_bit((l + 1) % 4));
    ring_src_interval = 1;
    ring_sink_interval = 1;
    fork
      for (int l = 0; l < 4; l++) begin
        automatic int lane_index = l;
        fork
          repeat (120) begin
            frame_rec f;
            while (lane_backlog(lane_index) > 4) wait_core(20);
            f = send_lane(lane_index, 60, 0, 0);
          end
        join_none
      end
      ring_stream(450, 60, away, CLASS_RC, 0);
    join
    wait_lanes_idle();
    drain(300, 20000);
    check_all_delivered();
    check_counters();
  endtask

  // Every lane starts a 60-byte frame in the same cycle, with one Idle word between
  // frames, and all four VLs are RC VLs of engine 0, so every frame also asks for a
  // bucket update. The ring takes pages and
  // bank slots at the same time and AHB reads engine 0. A receive FIFO that overflows
  // cuts a frame, which then never arrives and counts in rx_errors. Lane 0's frames also go
  // to the ring, whose header shows when each frame's first entry left the receive FIFO.
  // The ring egress already drops frames at a full queue with one frame in sixteen of the
  // other lanes sent there as well, so they stay off the ring.
  bit handshake_reads_on;

  task automatic longest_handshakes();
    frame_rec for_ring[$];
    bit [31:0] queue_before;
    bit [31:0] queue_after;
    int missing;
    bit [15:0] away;
    away = 16'h1 << (4 * ((slice_number + 1) % 4));
    for (int l = 0; l < 4; l++) write_desc(200 + 4 * l, port_bit((l + 1) % 4) | (l == 0 ? away : 16'h0), CLASS_RC, 0, 0);
    ring_src_interval = 3;
    ring_sink_interval = 1;
    handshake_reads_on = 1;
    wait_lanes_idle();
    reg_read(16'h0190, queue_before);
    fork
      begin
        for (int k = 0; k < 80; k++) begin
          for (int l = 0; l < 4; l++) begin
            frame_rec f;
            f = send_tight(l, 1, 200 + 4 * l);
            if (l == 0) begin
              f.ring_may_drop = 1;
              for_ring.push_back(f);
            end
          end
          while (lane_backlog(0) > 4) wait_core(10);
        end
        wait_lanes_idle();
        handshake_reads_on = 0;
      end
      for (int k = 0; k < 18; k++) begin
        frame_rec f;
        while (ring_src_q.size() > 200) @(posedge core_clk);
        f = send_ring(1514, away, CLASS_RC, 9, 13);
        f.ring_may_drop = 1;
        for_ring.push_back(f);
      end
      while (handshake_reads_on) begin
        bit [31:0] data;
        reg_read(16'(32'h4000 + 8 * 208), data);
      end
    join
    drain(300, 20000);
    check_all_delivered();
    check_counters();

    // Lane 0's short RC frames and the long ring RC stream share the ring egress RC queue,
    // which drains slower than both fill it, so some copies are dropped there. Every copy
    // that did not leave must be one of those counted drops.
    reg_read(16'h0190, queue_after);
    missing = 0;
    foreach (for_ring[i]) if (!for_ring[i].ring_seen) missing++;
    if (32'(missing) != queue_after - queue_before)
      fail($sformatf("longest handshakes: %0d RC frames for the ring never left, but ring queue_drops rose by %0d", missing, queue_after - queue_before));
    $display("longest handshakes: %0d of %0d RC frames for the ring dropped at the full ring egress RC queue and counted", missing, for_ring.size());
  endtask

  // Ring frames of 60 bytes for all four lanes and the ring egress, which is blocked, so
  // each one is dropped at up to five full queues at once. Lanes 0, 2 and 3 send frames
  // with a bad FCS meanwhile, which are discarded at their end. Every drop and discard
  // walks the page list, so the release queues of the egresses fill up.
  task automatic release_pileup();
    bit [31:0] count_before[5];
    bit [31:0] count_now;
    bit [15:0] away;
    away = 16'h1 << (4 * ((slice_number + 1) % 4));
    for (int l = 0; l < 4; l++) set_be_mask(l, port_bit((l + 1) % 4));
    for (int l = 0; l < 4; l++) reg_read(16'(32'h11C + 32'h20 * l), count_before[l]);
    reg_read(16'h0190, count_before[4]);
    ring_src_interval = 1;
    ring_sink_block = 1;
    fork
      ring_stream(300, 60, port_bit(0) | port_bit(1) | port_bit(2) | port_bit(3) | away, CLASS_BE, 1);
      for (int l = 0; l < 4; l++) begin
        automatic int lane_index = l;
        if (l != 1) fork
          repeat (4) begin
            frame_rec f;
            while (lane_backlog(lane_index) > 1) wait_core(20);
            f = new_lane_frame(lane_index, 1514, 0, 0);
            void'(queue_lane(f, lane_index, 0, 1));
            // refused at its header when the ring has taken the pages, so either counter
            f.uncertain = 1;
          end
        join_none
      end
    join
    wait_lanes_idle();
    for (int q = 0; q < 5; q++) begin
      reg_read(q < 4 ? 16'(32'h11C + 32'h20 * q) : 16'h0190, count_now);
      if (count_now == count_before[q]) fail($sformatf("release pile-up: %s dropped no frame at a full queue", dest_name(q)));
    end
    ring_sink_block = 0;
    drain(300, 20000);
    check_all_delivered();
    check_counters();
  endtask

  task automatic run_worst_case();
    configure_time(100000);
    wait_core(100);
    one_bank_streams();
    check_pages_home("after the one-bank streams");
    longest_handshakes();
    check_pages_home("after the longest receive handshakes");
    release_pileup();
    check_pages_home("after the release pile-up");
    show_rx_fill();
  endtask

  // Parts at the pins: TT ageing, TT frames in an open window, short bad frames, the
  // window gate and transmit resets in a burst

  // A TT frame starts a fixed time after its window opens. The lane sends words on tx_clk,
  // three core cycles, so that time changes with the opening's phase by up to one word.
  localparam int TT_TAKE_SPREAD = 4;

  // Queues a frame on an idle lane so that its Terminate reaches the pins at about the
  // absolute sync time target
  task automatic send_lane_ending(frame_rec f, int lane, longint target, int error_at = -1);
    longint lead;
    lead = longint'($ceil(real'((12 + f.data.size()) / 4) * lane_period(lane) / core_period));
    if (sync_now_abs > target - lead) fail($sformatf("bench: frame %0d on lane %0d queued %0d cycles too late for its end", f.id, lane, sync_now_abs - target + lead));
    wait_sync(target - lead);
    void'(queue_lane(f, lane, 0, 0, error_at));
  endtask

  function automatic longint start_after(frame_rec f, int port, longint open_abs);
    if (!f.seen(port)) return -1;
    return f.tx_start_sync_abs[port] - open_abs;
  endfunction

  // Reads tt_drops of the port every 200 core cycles from the frame's Terminate on. The
  // frame must be counted once it has waited TT_MAX_AGE in the table, and not before.
  task automatic watch_tt_age(frame_rec f, int port, longint max_age);
    bit [31:0] count_before;
    bit [31:0] count;
    longint read_from;
    longint read_to;
    longint kept;
    longint limit;
    reg_read(16'(32'h118 + 32'h20 * port), count_before);
    while (!f.sent) @(posedge core_clk);
    limit = max_age + TABLE_ENTRY_BOUND + AGE_CHECK_BOUND;
    kept = 0;
    forever begin
      longint next_read;
      next_read = core_cycle + 200;
      read_from = core_cycle;
      reg_read(16'(32'h118 + 32'h20 * port), count);
      read_to = core_cycle;
      if (count != count_before) break;
      kept = read_from - f.end_cycle;
      if (kept > limit) break;
      while (core_cycle < next_read) @(posedge core_clk);
    end
    if (count == count_before) begin
      fail($sformatf("TT ageing: TT frame %0d of VL %0d still held at lane %0d %0d cycles after its Terminate, past TT_MAX_AGE of %0d",
                     f.id, f.vl, port, kept, max_age));
      return;
    end
    if (count - count_before != 1) fail($sformatf("TT ageing: lane %0d tt_drops rose by %0d for one frame", port, count - count_before));
    expect_tt_drops[port] += count - count_before;
    $display("TT ageing: frame %0d of VL %0d counted in tt_drops of lane %0d between %0d and %0d cycles after its Terminate, TT_MAX_AGE %0d",
             f.id, f.vl, port, kept, read_to - f.end_cycle, max_age);
    if (read_to - f.end_cycle < max_age)
      fail($sformatf("TT ageing: TT frame %0d of VL %0d was dropped at lane %0d within %0d cycles of its Terminate, before TT_MAX_AGE of %0d",
                     f.id, f.vl, port, read_to - f.end_cycle, max_age));
  endtask

  // TT_MAX_AGE beyond CYCLE_LEN. With no window at lane 1 a frame is dropped at its age
  // limit, and of two frames of one VL for lane 3 the newer waits a whole cycle and more
  // for the next window and must still be sent. A short limit first, as a control.
  task automatic run_tt_ageing();
    frame_rec control;
    frame_rec lone;
    frame_rec pair[2];
    longint base;
    configure_time(16000);
    write_desc(200, port_bit(0), CLASS_TT);
    write_desc(201, port_bit(1), CLASS_TT);
    write_desc(202, port_bit(3), CLASS_TT);
    reg_write(16'h0034, 32'd3000);
    control = send_lane(3, 100, 1, 200);
    control.lanes = 4'h0;
    watch_tt_age(control, 0, 3000);

    reg_write(16'h0034, 32'd23381);
    write_sched(3, 0, 3000, 400, 202);
    set_sched_len(3, 1);
    base = ((sync_now_abs + 1000) / 16000 + 1) * 16000;
    wait_sync(base + 200);
    fork
      begin
        lone = send_lane(0, 100, 1, 201);
        lone.lanes = 4'h0;
        watch_tt_age(lone, 1, 23381);
      end
      begin
        bit [31:0] drops;
        longint delay;
        pair[0] = send_lane(2, 100, 1, 202);
        pair[1] = send_lane(2, 120, 1, 202);
        tt_windows_behind[pair[1].id] = 1;
        wait_sync(base + 16000 + 3000 + 400 + 200);
        delay = start_after(pair[0], 3, base + 3000);
        if (!pair[0].seen(3))
          fail($sformatf("TT ageing: TT frame %0d, the older of two of VL 202, was never sent", pair[0].id));
        else if (delay < 0 || delay > TT_START_BOUND)
          fail($sformatf("TT ageing: TT frame %0d, the older of two of VL 202, started %0d cycles after the window at sync_time 3000 opened",
                         pair[0].id, delay));
        delay = start_after(pair[1], 3, base + 16000 + 3000);
        if (!pair[1].seen(3)) begin
          reg_read(16'h0178, drops);
          fail($sformatf("TT ageing: TT frame %0d of VL 202, the newer of two, was not sent in the next cycle's window, %0d cycles after its Terminate and below TT_MAX_AGE of 23381; lane 3 tt_drops %0d",
                         pair[1].id, base + 16000 + 3000 - pair[1].end_sync_abs, drops));
          if (drops != 0) begin
            pair[1].lanes = 4'h0;
            expect_tt_drops[3] += drops;
          end
        end else if (delay < 0 || delay > TT_START_BOUND) begin
          fail($sformatf("TT ageing: TT frame %0d of VL 202, the newer of two, started %0d cycles after the next cycle's window opened",
                         pair[1].id, delay));
        end else begin
          $display("TT ageing: the newer frame %0d of VL 202 left %0d cycles after its Terminate, %0d after the next cycle's window opened",
                   pair[1].id, pair[1].tx_start_sync_abs[3] - pair[1].end_sync_abs, delay);
        end
      end
    join
  endtask

  // Windows of VL 210 at 4000 and of VL 211 at 5300, 1300 cycles each, at lane 1. A frame
  // of VL 211 waits from 1000 on, and a 1514-byte frame of VL 210 ends at 4485, after its
  // window opened. It must wait for the next window of VL 210, and the frame of VL 211
  // must start on time. The cycle before gives both times on an idle lane: a frame of
  // VL 212 in a window at 1500, and one of VL 211 after an empty window of VL 210.
  task automatic run_tt_open_window();
    frame_rec idle_probe;
    frame_rec idle_b;
    frame_rec a;
    frame_rec b;
    longint base;
    longint reference_a;
    longint reference_b;
    longint delay;
    configure_time(16000);
    reg_write(16'h0030, 32'd0);
    write_desc(210, port_bit(1), CLASS_TT);
    write_desc(211, port_bit(1), CLASS_TT);
    write_desc(212, port_bit(1), CLASS_TT);
    write_sched(1, 0, 1500, 500, 212);
    write_sched(1, 1, 4000, 1300, 210);
    write_sched(1, 2, 5300, 1300, 211);
    set_sched_len(1, 3);
    base = ((sync_now_abs + 1000) / 16000 + 1) * 16000;
    idle_probe = new_lane_frame(3, 200, 1, 212);
    send_lane_ending(idle_probe, 3, base + 800);
    idle_b = new_lane_frame(0, 200, 1, 211);
    send_lane_ending(idle_b, 0, base + 1000);
    base += 16000;
    b = new_lane_frame(0, 200, 1, 211);
    send_lane_ending(b, 0, base + 1000);
    a = new_lane_frame(2, 1514, 1, 210);
    send_lane_ending(a, 2, base + 4485);
    wait_sync(base + 16000 + 4000 + 1300 + 100);

    reference_a = start_after(idle_probe, 1, base - 16000 + 1500);
    reference_b = start_after(idle_b, 1, base - 16000 + 5300);
    $display("TT open window: on an idle lane frame %0d of VL 212 started %0d cycles after its window opened, and frame %0d of VL 211 %0d cycles after its own",
             idle_probe.id, reference_a, idle_b.id, reference_b);
    if (reference_a < 0 || reference_a > TT_START_BOUND) begin
      fail($sformatf("TT open window: TT frame %0d of VL 212 started %0d cycles after its window at sync_time 1500", idle_probe.id, reference_a));
      reference_a = 25;
    end
    if (reference_b < 0 || reference_b > TT_START_BOUND) begin
      fail($sformatf("TT open window: TT frame %0d of VL 211 started %0d cycles after its window at sync_time 5300", idle_b.id, reference_b));
      reference_b = 25;
    end
    $display("TT open window: frame %0d of VL 210 ended at sync_time %0d, %0d cycles after its window opened", a.id, wrap(a.end_sync_abs), a.end_sync_abs - base - 4000);
    if (a.end_sync_abs < base + 4000 + TABLE_ENTRY_BOUND) fail("bench: the frame of VL 210 ended before its window opened");

    if (!a.seen(1)) begin
      fail($sformatf("TT open window: TT frame %0d of VL 210 was never sent", a.id));
    end else if (a.tx_start_sync_abs[1] < base + 16000) begin
      fail($sformatf("TT open window: TT frame %0d of VL 210 ended at sync_time %0d, %0d cycles after its window opened, and was sent in that window at sync_time %0d; it must wait for the next window of its VL",
                     a.id, wrap(a.end_sync_abs), a.end_sync_abs - base - 4000, wrap(a.tx_start_sync_abs[1])));
    end else begin
      delay = start_after(a, 1, base + 16000 + 4000);
      $display("TT open window: frame %0d of VL 210 started %0d cycles after the next window of its VL opened", a.id, delay);
      if (delay < reference_a - TT_TAKE_SPREAD || delay > reference_a + TT_TAKE_SPREAD)
        fail($sformatf("TT open window: TT frame %0d of VL 210 started %0d cycles after the next window of its VL opened, against %0d on an idle lane (%0d either way allowed)",
                       a.id, delay, reference_a, TT_TAKE_SPREAD));
    end

    delay = start_after(b, 1, base + 5300);
    $display("TT open window: frame %0d of VL 211 started %0d cycles after its window opened at sync_time 5300", b.id, delay);
    if (delay < reference_b - TT_TAKE_SPREAD || delay > reference_b + TT_TAKE_SPREAD)
      fail($sformatf("TT open window: TT frame %0d of VL 211 started %0d cycles after its window opened at sync_time 5300, against %0d in the cycle before on an idle lane (%0d either way allowed)",
                     b.id, delay, reference_b, TT_TAKE_SPREAD));
  endtask

  // Frames that turn bad within their first 8 bytes, each followed by a good frame, on a
  // quiet lane 2. Every bad frame counts once in rx_errors and the good one is stored.
  // Error in byte 8, five bytes and a Start after two data words are the controls.
  task automatic run_short_bad_frames();
    configure_time(20000);
    set_be_mask(2, port_bit(1));
    wait_core(100);
    for (int k = 0; k <= 8; k++) short_bad_pair(0, k);
    for (int n = 1; n <= 5; n++) short_bad_pair(1, n);
    for (int w = 1; w <= 2; w++) short_bad_pair(2, w);
  endtask

  task automatic short_bad_pair(int kind, int size);
    string names[5];
    frame_rec bad;
    frame_rec good;
    bit [31:0] count_before[5];
    bit [31:0] count_after[5];
    int expected[5];
    string what;
    names = '{"rx_frames", "rx_errors", "police_drops", "admission_drops", "unknown_vl_drops"};
    for (int k = 0; k < 5; k++) reg_read(16'(32'h140 + 4 * k), count_before[k]);
    case (kind)
      0: begin
        bad = new_lane_frame(2, 62, 0, 0);
        void'(queue_lane(bad, 2, 0, 0, size));
        what = $sformatf("a 66-byte frame with Error in byte %0d", size);
      end
      1: begin
        byte unsigned d[$];
        for (int i = 0; i < size; i++) d.push_back(8'(rng.next()));
        d[0] = 8'h02;
        bad = model.new_frame(2, d);
        bad.epoch = epoch;
        // The model reads a header of 14 bytes, so a runt this short is classified here
        bad.cls = CLASS_BE;
        bad.fate = FATE_RX_ERROR;
        lane_in[2].items.push_back(build_lane_item(bad, d, -1, 1'b1, 0));
        what = size == 1 ? "1 byte between the SFD and Terminate" : $sformatf("%0d bytes between the SFD and Terminate", size);
      end
      default: begin
        lane_item item;
        bad = new_lane_frame(2, 62, 0, 0);
        model.classify_lane(bad, 2, 1);
        item = build_lane_item(bad, wire_bytes_of(bad, 0), -1, 1'b1, 0);
        item.words[2 + size] = {4'h1, 32'h5555_55FB};
        lane_in[2].items.push_back(item);
        what = size == 1 ? "a 66-byte frame cut by a Start after 1 data word" : $sformatf("a 66-byte frame cut by a Start after %0d data words", size);
      end
    endcase
    if (bad.fate != FATE_RX_ERROR) fail($sformatf("short bad frames: the model does not drop %s", what));
    good = send_lane(2, 100, 0, 0);
    wait_lanes_idle();
    drain(200, 5000);
    for (int k = 0; k < 5; k++) begin
      reg_read(16'(32'h140 + 4 * k), count_after[k]);
      expected[k] = k < 2 ? 1 : 0;
    end
    $display("short bad frames: %s, then a good frame: rx_errors +%0d, rx_frames +%0d", what, count_after[1] - count_before[1], count_after[0] - count_before[0]);
    for (int k = 0; k < 5; k++) if (count_after[k] - count_before[k] != 32'(expected[k]))
      fail($sformatf("short bad frames: %s followed by a good frame moved lane 2 %s by %0d, expected %0d",
                     what, names[k], count_after[k] - count_before[k], expected[k]));
    if (!good.lane_seen[1]) fail($sformatf("short bad frames: good frame %0d behind %s never reached lane 1", good.id, what));
  endtask

  // The gate at lane 1. A frame that starts on an idle lane reaches the pins as long after
  // the gate let it go as a TT frame after its window opened, so each BE frame is placed
  // by its Start less that delay. It must have been let go while no window was open, with
  // its need (0.75 * (L + 24) + GUARD) before the next opening.
  longint gate_open[$];
  longint gate_length[$];
  int     gate_vl[$];

  function automatic void gate_window(longint open, longint length, int vl);
    gate_open.push_back(open);
    gate_length.push_back(length);
    gate_vl.push_back(vl);
  endfunction

  function automatic void check_gate_start(frame_rec f, int port, int guard, longint base, longint tt_delay, string label);
    longint sent;
    longint need;
    int w;
    sent = f.tx_start_sync_abs[port] - tt_delay - base;
    need = (3 * (f.data.size() + 24) + 3) / 4 + guard;
    w = -1;
    foreach (gate_open[i]) if (gate_open[i] <= sent + TT_TAKE_SPREAD) w = i;
    if (w < 0 || w + 1 >= gate_open.size()) begin
      fail($sformatf("window gate: %s: BE frame %0d started at %0d, outside the windows the bench follows", label, f.id, sent));
      return;
    end
    if (sent < gate_open[w] + gate_length[w] - TT_TAKE_SPREAD)
      fail($sformatf("window gate: %s: BE frame %0d went %0d cycles after the window at %0d opened, while it was open",
                     label, f.id, sent - gate_open[w], gate_open[w]));
    if (sent + need > gate_open[w + 1] + TT_TAKE_SPREAD)
      fail($sformatf("window gate: %s: BE frame %0d of %0d bytes went %0d cycles before the window at %0d opened, but needs %0d",
                     label, f.id, f.data.size(), gate_open[w + 1] - sent, gate_open[w + 1], need));
  endfunction

  task automatic gate_schedule(longint length_of_cycle, int guard);
    set_sched_len(1, 0);
    wait_core(40);
    configure_time(length_of_cycle);
    reg_write(16'h0030, 32'(guard));
    foreach (gate_open[e]) write_sched(1, e, gate_open[e], int'(gate_length[e]), gate_vl[e]);
    set_sched_len(1, gate_open.size());
    // the first window of the next cycle, for frames sent in the last gap
    gate_window(length_of_cycle + gate_open[0], gate_length[0], gate_vl[0]);
  endtask

  // Reference: a TT frame at lane 1 on an idle lane
  task automatic gate_reference(output longint tt_delay);
    frame_rec f;
    longint base;
    set_sched_len(1, 0);
    wait_core(40);
    configure_time(4000);
    reg_write(16'h0030, 32'd0);
    write_sched(1, 0, 1000, 200, 232);
    set_sched_len(1, 1);
    base = ((sync_now_abs + 500) / 4000 + 1) * 4000;
    wait_sync(base + 100);
    f = send_lane(3, 60, 1, 232);
    wait_sync(base + 1500);
    tt_delay = start_after(f, 1, base + 1000);
    $display("window gate: TT frame %0d on an idle lane started %0d cycles after its window opened", f.id, tt_delay);
    if (tt_delay < 0 || tt_delay > TT_START_BOUND) begin
      fail($sformatf("window gate: TT frame %0d started %0d cycles after its window opened", f.id, tt_delay));
      tt_delay = 25;
    end
  endtask

  // 24 windows of 100 cycles of an unused VL, gaps of the need plus 24, and one BE frame
  // that reaches the queue while a window is open. It must leave in the gap after it.
  task automatic gate_single(int length, int guard, longint tt_delay);
    frame_rec f;
    longint need;
    longint period;
    longint base;
    int k;
    string label;
    need = (3 * (length + 24) + 3) / 4 + guard;
    period = 100 + need + 24;
    gate_open.delete();
    gate_length.delete();
    gate_vl.delete();
    for (int e = 0; e < 24; e++) gate_window(e * period, 100, 250);
    gate_schedule(24 * period, guard);
    // The walk starts at entry 0, so the first windows open after the next wrap
    base = ((sync_now_abs + 1600 + 2 * length) / cycle_len + 1) * cycle_len;
    k = 1;
    label = $sformatf("%0d bytes, GUARD %0d, gaps of %0d", length, guard, need + 24);
    f = new_lane_frame(0, length, 0, 0);
    send_lane_ending(f, 0, base + k * period + 10);
    wait_sync(base + (k + 1) * period + 300);
    if (!f.seen(1)) begin
      fail($sformatf("window gate: %s: BE frame %0d, queued in the window at %0d, was held through the gap after it, which is %0d cycles for a need of %0d",
                     label, f.id, wrap(base + k * period), need + 24, need));
      set_sched_len(1, 0);
      wait_delivered(f);
      return;
    end
    $display("window gate: %s: BE frame %0d queued in the window at %0d left %0d cycles after the window closed",
             label, f.id, wrap(base + k * period), f.tx_start_sync_abs[1] - tt_delay - base - k * period - 100);
    if (f.tx_start_sync_abs[1] - tt_delay >= base + (k + 1) * period)
      fail($sformatf("window gate: %s: BE frame %0d, queued in the window at %0d, did not leave in the gap after it", label, f.id, wrap(base + k * period)));
    check_gate_start(f, 1, guard, base, tt_delay, label);
  endtask

  // Eight TT windows of 200 cycles, each after a window of 150 cycles of an unused VL. A
  // 427-byte and a 376-byte BE frame reach the queue in the unused window, and the gap
  // after it is their need together (740 with GUARD 101) plus a step from -16 to 40. The
  // first must leave in the gap, the second in it or later, and the TT frame of the next
  // window on time. The first pair is left out, so its TT frame shows the idle delay.
  task automatic gate_pairs(longint tt_delay);
    int steps[7];
    frame_rec tt[8];
    frame_rec first_frames[8];
    frame_rec second_frames[8];
    longint t;
    longint base;
    steps = '{-16, -8, 0, 8, 16, 24, 40};
    gate_open.delete();
    gate_length.delete();
    gate_vl.delete();
    t = 0;
    for (int j = 0; j < 8; j++) begin
      gate_window(t, 150, 250);
      t += 150 + 740 + (j == 0 ? 0 : steps[j - 1]);
      gate_window(t, 200, 232 + j);
      t += 800;
    end
    for (int j = 0; j < 8; j++) write_desc(232 + j, port_bit(1), CLASS_TT);
    gate_schedule(14000, 101);
    base = ((sync_now_abs + 1500) / 14000 + 1) * 14000;
    wait_sync(base - 14000 + gate_open[15] + 220);
    for (int j = 0; j < 8; j++) tt[j] = send_lane(3, 60, 1, 232 + j);
    fork
      for (int j = 1; j < 8; j++) begin
        first_frames[j] = new_lane_frame(0, 427, 0, 0);
        send_lane_ending(first_frames[j], 0, base + gate_open[2 * j] + 20);
      end
      for (int j = 1; j < 8; j++) begin
        second_frames[j] = new_lane_frame(2, 376, 0, 0);
        send_lane_ending(second_frames[j], 2, base + gate_open[2 * j] + 40);
      end
    join
    wait_sync(base + 14000 + 300);
    for (int j = 0; j < 8; j++) begin
      longint delay;
      string label;
      label = j == 0 ? "no BE frames" : $sformatf("gap of the need and %0d", steps[j - 1]);
      delay = start_after(tt[j], 1, base + gate_open[2 * j + 1]);
      if (delay < tt_delay - TT_TAKE_SPREAD || delay > tt_delay + TT_TAKE_SPREAD)
        fail($sformatf("window gate: %s: TT frame %0d of the window at %0d started %0d cycles after it opened, against %0d on an idle lane",
                       label, tt[j].id, gate_open[2 * j + 1], delay, tt_delay));
      if (j == 0) continue;
      if (!first_frames[j].seen(1) || !second_frames[j].seen(1)) begin
        fail($sformatf("window gate: %s: BE frames %0d and %0d were not both sent within a cycle", label, first_frames[j].id, second_frames[j].id));
        continue;
      end
      check_gate_start(first_frames[j], 1, 101, base, tt_delay, label);
      check_gate_start(second_frames[j], 1, 101, base, tt_delay, label);
      if (first_frames[j].tx_start_sync_abs[1] - tt_delay >= base + gate_open[2 * j + 1])
        fail($sformatf("window gate: %s: BE frame %0d of 427 bytes was held through the gap after the window at %0d", label, first_frames[j].id, gate_open[2 * j]));
      if (second_frames[j].tx_start_sync_abs[1] - tt_delay < base + gate_open[2 * j + 1])
        $display("window gate: %s: TT frame %0d started %0d cycles after its window opened, the 376-byte frame went in the same gap", label, tt[j].id, delay);
      else
        $display("window gate: %s: TT frame %0d started %0d cycles after its window opened, the 376-byte frame waited for the next gap", label, tt[j].id, delay);
    end
  endtask

  task automatic run_window_gate();
    longint tt_delay;
    set_be_mask(0, port_bit(1));
    set_be_mask(2, port_bit(1));
    write_desc(232, port_bit(1), CLASS_TT);
    gate_reference(tt_delay);
    gate_single(60, 161, tt_delay);
    gate_single(192, 101, tt_delay);
    gate_single(1514, 101, tt_delay);
    gate_pairs(tt_delay);
    set_sched_len(1, 0);
  endtask

  // Twelve BE frames of 60 to 70 bytes wait for each lane behind its gate (an unused VL's
  // window at 100 for 10 cycles with GUARD 65,535), then leave back to back. tx_rst_n falls
  // 100 to 170 core cycles into lane p's burst for 1 to 8 tx_clk cycles. Each lane may
  // lose the frame it sends and the next one, and must send every other frame.
  task automatic run_tx_reset_burst();
    configure_time(20000);
    for (int l = 0; l < 4; l++) begin
      set_be_mask(l, port_bit((l + 1) % 4));
      write_sched(l, 0, 100, 10, 253);
    end
    for (int round = 0; round < 8; round++) tx_burst_round(round % 4, 100 + 10 * round, 1 + round);
  endtask

  task automatic tx_burst_round(int watched, int offset, int width);
    frame_rec burst[4][$];
    int pending_at_reset[4][$];
    longint started_before;
    longint first_start;
    longint tx_from;
    string line;
    reg_write(16'h0030, 32'd65535);
    for (int p = 0; p < 4; p++) set_sched_len(p, 1);
    for (int l = 0; l < 4; l++) for (int n = 0; n < 12; n++) burst[(l + 1) % 4].push_back(send_lane(l, rng.range(60, 70), 0, 0));
    wait_lanes_idle();
    wait_core(300);
    for (int p = 0; p < 4; p++) foreach (burst[p][i]) if (burst[p][i].seen(p))
      fail($sformatf("tx reset burst: frame %0d left lane %0d while its gate held it", burst[p][i].id, p));
    started_before = lane_out[watched].frames_started;
    fork
      begin
        for (int p = 0; p < 4; p++) set_sched_len(p, 0);
        reg_write(16'h0030, 32'd0);
      end
      begin
        while (lane_out[watched].frames_started == started_before) @(posedge core_clk);
        first_start = core_cycle;
        wait_core(offset);
        for (int l = 0; l < 4; l++) begin
          abort_ok_from[l] = core_cycle;
          abort_ok_until[l] = core_cycle + 3000;
        end
        for (int p = 0; p < 4; p++) foreach (burst[p][i]) if (!burst[p][i].seen(p)) begin
          pending_at_reset[p].push_back(i);
          burst[p][i].set_may_drop_all();
          burst[p][i].uncertain = 1;
          burst[p][i].reset_loss = 1;
        end
        fwd_check_on = 0;
        #0.1;
        tx_from = core_cycle;
        tx_rst_n = 1'b0;
        #(width * 3.2);
        tx_rst_n = 1'b1;
      end
    join
    while (tx_up_edges < 3) @(posedge tx_clk);
    fwd_check_on = 1;
    drain(300, 8000);
    line = "";
    for (int p = 0; p < 4; p++) begin
      int lost;
      lost = 0;
      foreach (pending_at_reset[p][n]) begin
        int i;
        i = pending_at_reset[p][n];
        if (burst[p][i].seen(p)) continue;
        lost++;
        $display("tx reset burst: lane %0d lost frame %0d of %0d bytes, number %0d of its 12 and number %0d of those unsent at the reset",
                 p, burst[p][i].id, burst[p][i].data.size(), i + 1, n + 1);
        if (n >= 2) fail($sformatf("tx reset burst: lane %0d lost frame %0d, %0d frames behind the one it was sending", p, burst[p][i].id, n));
      end
      if (lost > 2) fail($sformatf("tx reset burst: the transmit reset lost %0d frames of lane %0d, more than the two it may be reading", lost, p));
      line = {line, $sformatf(" %0d", lost)};
    end
    $display("tx reset burst: tx_rst_n low %0d core cycles into lane %0d's burst for %0d tx_clk cycles, frames lost on lanes 0 to 3:%s",
             tx_from - first_start, watched, width, line);
  endtask

  // Main

  // Each run has its own process, which keeps the simulator's code for each one small
  bit run_go;
  bit run_done;

  initial begin
    run_go = 0;
    run_done = 0;
  end

  initial forever begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "congestion") begin
      run_congestion();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "schedule") begin
      run_schedule();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "compression") begin
      run_compression();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "ring") begin
      run_ring();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "policing") begin
      run_policing();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "reset_domains") begin
      run_reset_domains();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "frames") begin
      run_frames();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "tables") begin
      run_tables();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "worst_case") begin
      run_worst_case();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "registers") begin
      run_registers();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "tt_ageing") begin
      run_tt_ageing();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "tt_open_window") begin
      run_tt_open_window();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "short_bad_frames") begin
      run_short_bad_frames();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "window_gate") begin
      run_window_gate();
      run_done = 1;
    end
    wait (!run_go);
  end

  initial forever begin
    wait (run_go);
    if (test_name == "tx_reset_burst") begin
      run_tx_reset_burst();
      run_done = 1;
    end
    wait (!run_go);
  end

  // A run may name several parts (+test=schedule,tt_ageing), because sign-off takes at
  // most twelve runs. Each part after the first starts from a core reset and ends with
  // its own page count and account.
  string test_list;
  string parts[$];

  function automatic void split_parts(string text);
    string part;
    part = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        parts.push_back(part);
        part = "";
      end else begin
        part = {part, text.substr(i, i)};
      end
    end
    parts.push_back(part);
  endfunction

  function automatic longint part_limit_ns(string name);
    case (name)
      "policing": return 320000;
      "tt_ageing", "tt_open_window", "short_bad_frames", "tx_reset_burst": return 100000;
      "window_gate": return 200000;
      default: return 200000;
    endcase
  endfunction

  task automatic next_part();
    background_on = 0;
    wait_lanes_idle();
    drain(300, 20000);
    core_reset(300, 0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(40);
    ring_src_interval = 1;
    ring_sink_interval = 1;
    ring_sink_block = 0;
  endtask

  initial begin
    longint limit_ns;
    errors = 0;
    workers = 0;
    table_owned = 0;
    measure_on = 0;
    measure_cycles = 0;
    measure_idle = 0;
    fwd_check_on = 0;
    background_on = 0;
    ring_delivered_base = 0;
    for (int l = 0; l < 4; l++) begin
      lane_in[l] = new();
      lane_out[l] = new();
      ready_q[l] = new();
      lane_delivered[l] = 0;
      lane_delivered_base[l] = 0;
      lane_aborted[l] = 0;
      abort_ok_from[l] = -1;
      abort_ok_until[l] = -1;
      lane_started[l] = 0;
      sched_len[l] = 0;
    end
    for (int p = 0; p < 4; p++) for (int e = 0; e < 256; e++) sched[p][e] = '0;
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    split_parts(test_list);
    test_name = parts[0];
    rng = new(seed);
    // The core reset run sits at position 2 on the ring, the others at 1
    slice_number = test_name == "reset_core" ? 2 : 1;
    slice_id = 2'(slice_number);
    model = new(slice_number);
    cm = new();
    limit_ns = 0;
    foreach (parts[i]) limit_ns += part_limit_ns(parts[i]);
    $display("run %s, seed %0d, core period %f ns", test_list, seed, core_period);
    fork
      begin
        #(limit_ns * 1ns);
        fail($sformatf("watchdog: run %s still going at %0d ns, in %s", test_list, limit_ns, test_name));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    #20;
    release_all_resets();
    foreach (parts[i]) begin
      test_name = parts[i];
      if (i > 0) begin
        $display("part %s", test_name);
        next_part();
      end
      if (!(test_name inside {"workload", "congestion", "schedule", "compression", "ring", "policing",
                              "reset_core", "reset_domains", "frames", "registers", "tables", "worst_case",
                              "tt_ageing", "tt_open_window", "short_bad_frames", "window_gate", "tx_reset_burst"})) begin
        fail($sformatf("unknown run %s", test_name));
      end else begin
        run_done = 0;
        run_go = 1;
        wait (run_done);
        run_go = 0;
      end
      if (test_name != "worst_case") check_pages_home(parts.size() > 1 ? $sformatf("at the end of %s", test_name) : "at the end of the run");
      frame_account(test_name inside {"workload", "worst_case"});
    end
    check_table_wait();
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
