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
    if (start - best - f.end_sync_abs > cycle_len) fail($sformatf("lane %0d: TT frame %0d waited past a window of its VL", port, f.id));
  endfunction

  // AHB tasks

  task automatic ahb_transfer(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                              input bit [2:0] size, input bit at_negedge,
                              output bit [31:0] rdata, output bit error);
    bit saw_first_error;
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
    ahb_busy = 0;
  endtask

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
      if (f.source != SOURCE_RING) case (f.fate)
        FATE_RX_ERROR: rx_error[f.source]++;
        FATE_UNKNOWN_VL: unknown[f.source]++;
        FATE_POLICED: police[f.source]++;
        FATE_FORWARD: forward[f.source]++;
        // refused at the header, so counted with admission drops
        FATE_NO_DEST: begin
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

  // The drained buffer is filled with 1514-byte lane frames for the blocked ring egress, and
  // every admission floor is tried on the way. Frames are sent one at a time and each
  // delivered one has left before the next, so the free count is known exactly.
  int       probe_free;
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
    bit ok;
    f = new_lane_frame(lane, length, ct, vl);
    void'(queue_lane(f, lane, 20));
    ok = admitted(probe_free, 1'b0, f.cls, f.ring_mask != 0, length);
    $display("probe frame %0d: lane %0d class %0d %s, %0d pages free, %s", f.id, lane, f.cls,
             f.ring_mask != 0 ? "for the ring" : "for a lane", probe_free, ok ? "admitted" : "refused");
    if (ok && held) probe_free -= pages_of(length);
    if (!ok) begin
      f.set_may_drop_all();
      probe_refused.push_back(f);
      probe_refusals[lane]++;
    end
    wait_lanes_idle();
    wait_core(150);
    if (ok && !held) wait_delivered(f);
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
    bit [31:0] before_lane[4];
    bit [31:0] before_ring[5];
    longint words;
    longint start;
    frame_rec f;
    read_counters();
    foreach (before_lane[l]) before_lane[l] = counter_lane[l][3];
    before_ring = counter_ring;
    foreach (probe_refusals[k]) probe_refusals[k] = 0;
    probe_free = PAGES;
    ring_sink_block = 1;

    // one BE frame stalls in ring egress, twelve more wait behind it
    probe_lane(0, 0, 0, 1514, 1);
    repeat (8) probe_lane(0, 1, 21, 1514, 1);
    repeat (4) probe_lane(0, 0, 0, 1514, 1);
    if (probe_free != 72) fail($sformatf("bench: %0d pages free after 13 frames, expected 72", probe_free));

    // a ring BE frame of 24 pages at 72 free keeps the BE floor of 48
    probe_ring(1514, port_bit(1), CLASS_BE, 0);

    // lane frames for the ring against floors of 72 (BE) and 48 (TT)
    probe_lane(0, 0, 0, 1514, 1);
    probe_lane(0, 1, 22, 1514, 1);
    probe_lane(0, 1, 22, 1514, 1);

    // at 48 free only RC frames get in, from a lane or from the ring
    probe_lane(1, 0, 0, 1514, 0);
    probe_lane(1, 1, 23, 1514, 0);
    probe_ring(60, port_bit(1), CLASS_BE, 0);
    probe_ring(60, port_bit(1), CLASS_RC, 0);
    if (probe_free != 48) fail($sformatf("bench: %0d pages free, expected 48", probe_free));

    // two ring TT frames take the last 48 pages
    probe_ring(1514, 16'h2000, CLASS_TT, 1);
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
    for (int l = 0; l < 4; l++) if (counter_lane[l][3] - before_lane[l] != probe_refusals[l])
      fail($sformatf("full buffer: lane %0d admission_drops rose by %0d, expected %0d", l, counter_lane[l][3] - before_lane[l], probe_refusals[l]));
    if (counter_ring[2] - before_ring[2] != probe_refusals[4])
      fail($sformatf("full buffer: ring rx_admission_drops rose by %0d, expected %0d", counter_ring[2] - before_ring[2], probe_refusals[4]));
    if (counter_ring[4] != before_ring[4]) fail($sformatf("full buffer: ring queue_drops rose by %0d", counter_ring[4] - before_ring[4]));
    $display("full buffer: admission drops lane 0 %0d, lane 1 %0d, ring %0d; longest ring_rx_ready stall %0d cycles",
             counter_lane[0][3] - before_lane[0], counter_lane[1][3] - before_lane[1], counter_ring[2] - before_ring[2], ring_stall_max);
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
    for (int i = 0; i < 11; i++) begin
      bit [15:0] bad[11];
      bad = '{16'h0038, 16'h003C, 16'h0060, 16'h00FC, 16'h0194, 16'h01AC, 16'h0200, 16'h2000, 16'h7000, 16'hA000, 16'hFFFC};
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

  // With the lanes idle, every page must be free. Sixteen ring frames of 24 pages for
  // another slice wait at the blocked ring egress and fill the buffer exactly, because a
  // ring TT or RC frame needs no floor. A two-page frame after them must then be refused,
  // so one page lost or one page freed twice shows as one frame too few or too many. The
  // two-page frame is TT, because the RC queue is full by then and would drop it.
  task automatic check_pages_home(string when);
    frame_rec full[$];
    frame_rec probe;
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    bit [15:0] away;
    int missing;
    int saved_interval;
    away = 16'h1 << (4 * ((slice_number + 1) % 4));
    wait_lanes_idle();
    drain(200, 20000);
    reg_read(16'h0188, drops_before);
    saved_interval = ring_src_interval;
    ring_src_interval = 1;
    ring_sink_block = 1;
    for (int k = 0; k < 17; k++) begin
      frame_rec f;
      f = new_ring_frame(k < 16 ? 1514 : 60, away, k < 8 || k == 16 ? CLASS_TT : CLASS_RC, 9, 5);
      f.set_may_drop_all();
      queue_ring(f);
      if (k < 16) full.push_back(f);
      else probe = f;
      while (ring_src_q.size() > 0 || ring_src_busy) @(posedge core_clk);
      wait_core(20);
    end
    wait_core(100);
    reg_read(16'h0188, drops_after);
    ring_sink_interval = 1;
    ring_sink_block = 0;
    ring_src_interval = saved_interval;
    for (int t = 0; t < 4000; t += 50) begin
      missing = probe.ring_seen ? 0 : 1;
      foreach (full[i]) if (!full[i].ring_seen) missing++;
      if (32'(missing) <= drops_after - drops_before) break;
      wait_core(50);
    end
    wait_core(50);
    missing = 0;
    foreach (full[i]) if (!full[i].ring_seen) missing++;
    if (missing > 0)
      fail($sformatf("pages %s: %0d of 16 frames of 24 pages found no room, so %0d to %0d of the 384 pages never came back",
                     when, missing, 361 - 24 * (16 - missing), (probe.ring_seen ? 382 : 384) - 24 * (16 - missing)));
    else if (probe.ring_seen)
      fail($sformatf("pages %s: a frame found room after 384 pages were taken, so a page was freed twice", when));
    if (drops_after - drops_before != 32'(missing + (probe.ring_seen ? 0 : 1)))
      fail($sformatf("pages %s: ring rx_admission_drops rose by %0d for %0d refused frames", when, drops_after - drops_before,
                     missing + (probe.ring_seen ? 0 : 1)));
    if (probe.ring_seen) $display("pages %s: %0d of 16 full frames stored, and the two-page frame after them", when, 16 - missing);
    else $display("pages %s: %0d of 16 full frames stored, the two-page frame after them refused", when, 16 - missing);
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
  // cuts a frame, which then never arrives and counts in rx_errors.
  bit handshake_reads_on;

  task automatic longest_handshakes();
    bit [15:0] away;
    away = 16'h1 << (4 * ((slice_number + 1) % 4));
    for (int l = 0; l < 4; l++) write_desc(200 + 4 * l, port_bit((l + 1) % 4) | (l == 0 ? away : 16'h0), CLASS_RC, 0, 0);
    ring_src_interval = 3;
    ring_sink_interval = 1;
    handshake_reads_on = 1;
    wait_lanes_idle();
    fork
      begin
        for (int k = 0; k < 80; k++) begin
          for (int l = 0; l < 4; l++) begin
            frame_rec f;
            f = send_tight(l, 1, 200 + 4 * l);
          end
          while (lane_backlog(0) > 4) wait_core(10);
        end
        wait_lanes_idle();
        handshake_reads_on = 0;
      end
      ring_stream(18, 1514, away, CLASS_RC, 0);
      while (handshake_reads_on) begin
        bit [31:0] data;
        reg_read(16'(32'h4000 + 8 * 208), data);
      end
    join
    drain(300, 20000);
    check_all_delivered();
    check_counters();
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
  endtask

  // Main

  // Each run has its own process, which keeps the simulator's code for each one small
  bit run_go;
  bit run_done;

  initial begin
    run_go = 0;
    run_done = 0;
  end

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "congestion") begin
      run_congestion();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "schedule") begin
      run_schedule();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "compression") begin
      run_compression();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "ring") begin
      run_ring();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "policing") begin
      run_policing();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_domains") begin
      run_reset_domains();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "frames") begin
      run_frames();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "tables") begin
      run_tables();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "worst_case") begin
      run_worst_case();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "registers") begin
      run_registers();
      run_done = 1;
    end
  end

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
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(seed);
    // The core reset run sits at position 2 on the ring, the others at 1
    slice_number = test_name == "reset_core" ? 2 : 1;
    slice_id = 2'(slice_number);
    model = new(slice_number);
    cm = new();
    limit_ns = test_name == "policing" ? 320000 : 200000;
    $display("run %s, seed %0d, core period %f ns", test_name, seed, core_period);
    fork
      begin
        #(limit_ns * 1ns);
        fail($sformatf("watchdog: run %s still going at %0d ns", test_name, limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    #20;
    release_all_resets();
    if (!(test_name inside {"workload", "congestion", "schedule", "compression", "ring", "policing",
                            "reset_core", "reset_domains", "frames", "registers", "tables", "worst_case"})) begin
      fail($sformatf("unknown run %s", test_name));
      run_done = 1;
    end
    run_go = 1;
    wait (run_done);
    if (test_name != "worst_case") check_pages_home("at the end of the run");
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
