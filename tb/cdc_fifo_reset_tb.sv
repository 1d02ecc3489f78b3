// Crossing FIFO against resets of either side, with synchronized bits that resolve late
`timescale 1ns/1fs

package cdc_fifo_random;
  localparam int SPREAD_PS = 1066;

  int unsigned state = 32'h1234_5678;
  longint      changes = 0;

  function automatic void seed(int unsigned value);
    state = value ^ 32'h9E37_79B9;
    if (state == 0) state = 32'h1234_5678;
  endfunction

  function automatic int unsigned next();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int range(int lo, int hi);
    return lo + int'(next() % (hi - lo + 1));
  endfunction
endpackage

// Compiled in place of the RTL's synchronizer. Every change of every input bit reaches the
// first stage after a random delay of its own, below one core clock period, which is the
// faster clock of every crossing. So a bit that changes close to an edge is taken at that
// edge or one edge later, and bits that change together can arrive a cycle apart, while
// the one-bit steps of a Gray pointer keep their order.
module sync_2ff #(
  parameter WIDTH = 1
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] arrived;
  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    initial arrived[b] = d[b];

    always @(d[b]) begin
      int delay_ps;
      delay_ps = cdc_fifo_random::range(0, cdc_fifo_random::SPREAD_PS - 1);
      cdc_fifo_random::changes++;
      arrived[b] <= #(delay_ps * 1ps) d[b];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= {WIDTH{1'b0}};
      stage2 <= {WIDTH{1'b0}};
    end else begin
      stage1 <= arrived;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule

// One use of the FIFO with its two clocks. Each trial sends tagged words, then leaves
// the FIFO idle, with words unread or with the writer running, and resets the write side,
// the read side or both at random phases and lengths. Every word the reader takes must be
// the next one written since the last reset, and the read side's level must never exceed
// the words written and not yet read.
module cdc_fifo_crossing #(
  parameter string NAME            = "receive",
  parameter        WRITE_WAITS_ACK = 0,
  parameter        READ_WAITS_ACK  = 1,
  parameter real   WRITE_PERIOD    = 3.2,
  parameter real   READ_PERIOD     = 1.066667,
  parameter real   WRITE_PHASE     = 0.3,
  parameter real   READ_PHASE      = 0.1,
  parameter bit    LEVEL_LAG_CHECK = 1
) (
  input  int trials,
  output bit done,
  output int faults
);

  // clocks
  logic wclk;
  logic rclk;

  initial begin
    wclk = 1'b0;
    #(WRITE_PHASE);
    forever #(WRITE_PERIOD / 2.0) wclk = ~wclk;
  end

  initial begin
    rclk = 1'b0;
    #(READ_PHASE);
    forever #(READ_PERIOD / 2.0) rclk = ~rclk;
  end

  // FIFO as the slice configures it
  logic        wrst_n;
  logic        rrst_n;
  logic        wr_en;
  logic [36:0] wr_data;
  wire         wr_full;
  wire         wr_peer_reset;
  logic        rd_en;
  wire  [36:0] rd_data;
  wire         rd_empty;
  wire  [4:0]  rd_level;
  wire         rd_peer_reset;

  cdc_fifo #(.WIDTH(37), .ADDR_BITS(4), .WRITE_WAITS_ACK(WRITE_WAITS_ACK), .READ_WAITS_ACK(READ_WAITS_ACK)) u_fifo (
    .wclk          (wclk),
    .wrst_n        (wrst_n),
    .wr_en         (wr_en),
    .wr_data       (wr_data),
    .wr_full       (wr_full),
    .wr_peer_reset (wr_peer_reset),
    .rclk          (rclk),
    .rrst_n        (rrst_n),
    .rd_en         (rd_en),
    .rd_data       (rd_data),
    .rd_empty      (rd_empty),
    .rd_level      (rd_level),
    .rd_peer_reset (rd_peer_reset)
  );

  // Scoreboard
  int     next_tag;
  int     expected_tag;
  int     unread;
  int     unread_at_reset;
  bit     reset_grace;
  bit     writing;
  int     to_write;
  int     write_chance;
  bit     reading;
  int     read_chance;
  bit     in_traffic;
  longint words_read;
  int     resets;
  int     deepest;
  bit     loss_possible;
  bit     peer_seen;
  bit     write_started;
  bit     read_raise_due;
  int     at_risk[$];
  bit     may_lose[int];
  int     dropped;
  string  reset_sides;
  realtime reset_time;

  function automatic void fault(string text);
    faults++;
    if (faults <= 20) $display("FAULT %s FIFO at %0.3f ns, %0.3f ns into a reset of %s: %s", NAME, $realtime, $realtime - reset_time, reset_sides, text);
  endfunction

  initial begin
    faults = 0;
    done = 0;
    next_tag = 1;
    expected_tag = 1;
    unread = 0;
    unread_at_reset = 0;
    reset_grace = 0;
    writing = 0;
    to_write = 0;
    write_chance = 100;
    reading = 0;
    read_chance = 100;
    in_traffic = 0;
    words_read = 0;
    resets = 0;
    deepest = 0;
    loss_possible = 0;
    peer_seen = 0;
    write_started = 0;
    read_raise_due = 0;
    dropped = 0;
    reset_sides = "neither side";
    reset_time = 0;
    wr_en = 1'b0;
    wr_data = '0;
    rd_en = 1'b0;
    wrst_n = 1'b0;
    rrst_n = 1'b0;
  end

  // Writer: a word counts as written at the edge that takes it
  always @(posedge wclk) begin
    if (!wrst_n) begin
      peer_seen = 0;
    end else begin
      write_started = 1;
      if (wr_peer_reset === 1'b1) begin
        foreach (at_risk[i]) may_lose[at_risk[i]] = 1;
        at_risk.delete();
        peer_seen = 1;
      end else if (peer_seen) begin
        loss_possible = 1;
        peer_seen = 0;
      end
    end
    if (wr_en && !wr_full) begin
      if (loss_possible) at_risk.push_back(next_tag);
      next_tag++;
      unread++;
      to_write--;
    end
    wr_en <= writing && to_write > 0 && cdc_fifo_random::range(1, 100) <= write_chance;
    wr_data <= {5'b0, 32'(next_tag)};
  end

  // Reader, with the level read before this edge's pop
  always @(posedge rclk) begin
    int bound;
    if (read_raise_due && !rrst_n) begin
      loss_possible = loss_possible | write_started;
      read_raise_due = 0;
    end
    bound = unread + (reset_grace ? unread_at_reset : 0);
    if ($isunknown(rd_level)) begin
      if (rrst_n) fault($sformatf("rd_level is %b", rd_level));
    end else begin
      if (int'(rd_level) > deepest) deepest = int'(rd_level);
      if (int'(rd_level) > bound)
        fault($sformatf("rd_level %0d with %0d words written and not read since the reset", rd_level, bound));
      if (LEVEL_LAG_CHECK && in_traffic && int'(rd_level) + 2 < unread)
        fault($sformatf("rd_level %0d is more than two below the %0d words written and not read", rd_level, unread));
    end
    if (rd_peer_reset === 1'b1 || !rrst_n) reset_grace = 0;

    if (rd_en && !rd_empty) begin
      int tag;
      tag = int'(rd_data[31:0]);
      if ($isunknown(rd_data)) begin
        fault($sformatf("took an entry that was never written (%h), next expected word %0d", rd_data, expected_tag));
      end else if (tag > expected_tag && tag < next_tag && all_may_lose(expected_tag, tag)) begin
        dropped += tag - expected_tag;
        unread -= tag + 1 - expected_tag;
        expected_tag = tag + 1;
      end else if (tag != expected_tag) begin
        if (expected_tag == next_tag)
          fault($sformatf("took word %0d while no word was written since the reset (next would be %0d)", tag, next_tag));
        else if (tag < expected_tag)
          fault($sformatf("took word %0d again or from before the reset, expected %0d", tag, expected_tag));
        else
          fault($sformatf("took word %0d, so words %0d to %0d were lost", tag, expected_tag, tag - 1));
        if (tag > expected_tag && tag < next_tag) begin
          unread -= tag + 1 - expected_tag;
          expected_tag = tag + 1;
        end
      end else begin
        expected_tag++;
        unread--;
      end
      words_read++;
    end
    rd_en <= reading && cdc_fifo_random::range(1, 100) <= read_chance;
  end

  // Words that may be lost
  // The write side cannot know of a read side reset before wr_peer_reset shows it, so a
  // word taken after that reset has begun is lost if wr_peer_reset follows it. So is a
  // word taken between the two requests that the read side raises when its reset outlasts
  // the first acknowledge. A read side request raised before the write side's first edge
  // out of its own reset is the exception, because the write side must see it before it
  // takes any word. The read side raises its request at its first edge in reset.
  function automatic bit all_may_lose(int first, int last);
    for (int tag = first; tag < last; tag++)
      if (!may_lose.exists(tag)) return 0;
    return 1;
  endfunction

  // Resets
  // A reset of the slice reaches the FIFO through its domain's synchronizer, so it lasts
  // at least two edges of that side's clock. Both edges of each pulse fall at random.
  function automatic void reset_seen(bit write_side);
    resets++;
    unread_at_reset = unread;
    reset_grace = 1;
    unread = 0;
    expected_tag = next_tag;
    at_risk.delete();
    may_lose.delete();
    if (write_side) begin
      loss_possible = 0;
      write_started = 0;
    end else if (write_started) begin
      loss_possible = 1;
    end else begin
      read_raise_due = 1;
    end
  endfunction

  task automatic pulse(bit write_side);
    real period;
    period = write_side ? WRITE_PERIOD : READ_PERIOD;
    #((WRITE_PERIOD + READ_PERIOD) * cdc_fifo_random::range(0, 1999) / 1000.0);
    reset_seen(write_side);
    if (write_side) wrst_n = 1'b0;
    else rrst_n = 1'b0;
    #(period * cdc_fifo_random::range(2000, 12000) / 1000.0);
    if (write_side) wrst_n = 1'b1;
    else rrst_n = 1'b1;
  endtask

  // Read side reset that begins up to three read periods before the write side's ends, so
  // that its request can reach the write side on either side of that side's first edge
  task automatic pulse_at_write_end();
    real write_length;
    real lead;
    #((WRITE_PERIOD + READ_PERIOD) * cdc_fifo_random::range(0, 1999) / 1000.0);
    write_length = WRITE_PERIOD * cdc_fifo_random::range(2000, 12000) / 1000.0;
    lead = READ_PERIOD * cdc_fifo_random::range(0, 2999) / 1000.0;
    if (lead > write_length) lead = write_length;
    reset_seen(1'b1);
    wrst_n = 1'b0;
    fork
      begin
        #(write_length);
        wrst_n = 1'b1;
      end
      begin
        #(write_length - lead);
        reset_seen(1'b0);
        rrst_n = 1'b0;
        #(READ_PERIOD * cdc_fifo_random::range(2000, 12000) / 1000.0);
        rrst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_read_edges(int n);
    repeat (n) @(posedge rclk);
  endtask

  task automatic wait_both(int n);
    fork
      repeat (n) @(posedge rclk);
      repeat (n) @(posedge wclk);
    join
  endtask

  // Trials
  initial begin
    int mode;
    int side;
    int waited;
    wait (trials > 0);
    #(WRITE_PERIOD * 3);
    wrst_n = 1'b1;
    #(READ_PERIOD * 2.5);
    rrst_n = 1'b1;
    wait_both(40);
    for (int trial = 0; trial < trials; trial++) begin
      // traffic until every word is read
      to_write = cdc_fifo_random::range(1, 40);
      write_chance = cdc_fifo_random::range(20, 100);
      read_chance = cdc_fifo_random::range(10, 100);
      in_traffic = 1;
      writing = 1;
      reading = 1;
      waited = 0;
      while ((to_write > 0 || unread > 0) && waited < 4000) begin
        @(posedge rclk);
        waited++;
      end
      if (to_write > 0) fault($sformatf("trial %0d: the write side took no word for 4000 read cycles, with %0d to write", trial, to_write));
      else if (unread > 0) fault($sformatf("trial %0d: %0d written words never reached the read side", trial, unread));
      in_traffic = 0;
      writing = 0;
      to_write = 0;
      wait_both(6);

      // idle with the reader on, idle with it off, words left unread, or the writer
      // running through the resets with the reader off
      mode = cdc_fifo_random::range(0, 3);
      if (mode != 0) reading = 0;
      if (mode == 2) begin
        to_write = cdc_fifo_random::range(1, 14);
        write_chance = 100;
        writing = 1;
        waited = 0;
        while (to_write > 0 && waited < 400) begin
          @(posedge wclk);
          waited++;
        end
        writing = 0;
        to_write = 0;
        wait_both(6);
      end
      if (mode == 3) begin
        to_write = 1000;
        write_chance = cdc_fifo_random::range(50, 100);
        writing = 1;
      end
      wait_read_edges(cdc_fifo_random::range(0, 20));

      // write side, read side or both, in either order, or the read side as the write
      // side leaves its reset
      side = cdc_fifo_random::range(0, 3);
      reset_sides = side == 0 ? "the write side" : (side == 1 ? "the read side" :
                    (side == 2 ? "both sides" : "the read side at the end of the write side's"));
      reset_time = $realtime;
      if (side == 0) pulse(1'b1);
      else if (side == 1) pulse(1'b0);
      else if (side == 2) fork
        pulse(1'b1);
        begin
          #(READ_PERIOD * cdc_fifo_random::range(0, 8000) / 1000.0);
          pulse(1'b0);
        end
      join
      else pulse_at_write_end();

      // The FIFO must stay empty once both sides are back, with the reader on. A running
      // writer stops first, and the reader then takes its words.
      wait_both(40);
      writing = 0;
      to_write = 0;
      loss_possible = 0;
      at_risk.delete();
      wait_both(2);
      read_chance = 100;
      reading = 1;
      wait_read_edges(20);

      // lost words that no later word showed
      while (unread > 0 && may_lose.exists(expected_tag)) begin
        dropped++;
        unread--;
        expected_tag++;
      end
    end
    reading = 0;
    wait_both(10);
    $display("%s FIFO: %0d trials, %0d words read, %0d lost to resets, %0d resets, deepest level read %0d, %0d faults",
             NAME, trials, words_read, dropped, resets, deepest, faults);
    done = 1;
  end

endmodule

module cdc_fifo_reset_tb;

  int trials;
  int seed;
  bit receive_done;
  bit transmit_done;
  int receive_faults;
  int transmit_faults;

  // Receive FIFO: lane clock 60 ppm slow into the core. Transmit FIFO: core into tx_clk,
  // which runs 20 ppm fast so that the phases of the two clocks drift through each other.
  cdc_fifo_crossing #(
    .NAME("receive"), .WRITE_WAITS_ACK(0), .READ_WAITS_ACK(1),
    .WRITE_PERIOD(3.2 * (1.0 + 60e-6)), .READ_PERIOD(1.066667), .WRITE_PHASE(0.35), .READ_PHASE(0.0),
    .LEVEL_LAG_CHECK(1)
  ) u_receive (
    .trials (trials),
    .done   (receive_done),
    .faults (receive_faults)
  );

  // The lane reads at a third of the core's rate, so its level lags further than two
  cdc_fifo_crossing #(
    .NAME("transmit"), .WRITE_WAITS_ACK(1), .READ_WAITS_ACK(0),
    .WRITE_PERIOD(1.066667), .READ_PERIOD(3.2 * (1.0 - 20e-6)), .WRITE_PHASE(0.0), .READ_PHASE(0.7),
    .LEVEL_LAG_CHECK(0)
  ) u_transmit (
    .trials (trials),
    .done   (transmit_done),
    .faults (transmit_faults)
  );

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trials=%d", trials)) trials = 400;
    cdc_fifo_random::seed(seed);
    $display("crossing FIFO resets, seed %0d, %0d trials a FIFO", seed, trials);
    fork
      begin
        #(trials * 2000ns + 10us);
        $display("CDC FIFO FAIL");
        $error("crossing FIFO bench: still running at the watchdog");
        $finish;
      end
    join_none
    wait (receive_done && transmit_done);
    $display("%0d changes of synchronized bits, each delayed at random", cdc_fifo_random::changes);
    if (receive_faults + transmit_faults == 0 && cdc_fifo_random::changes > 0) begin
      $display("CDC FIFO PASS");
    end else begin
      $display("CDC FIFO FAIL");
      $error("crossing FIFO bench: %0d faults", receive_faults + transmit_faults);
    end
    $finish;
  end

endmodule
