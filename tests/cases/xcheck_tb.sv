// Known control outputs after reset, in four-state simulation of the RTL
`timescale 1ns/1ps

module xcheck_tb;

  // Clocks
  // The receive clocks start at different phases, since every domain is asynchronous
  // to the others.
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic tx_clk = 1'b0;
  logic [3:0] rx_clk = '0;

  always #0.533333 core_clk = ~core_clk;
  always #2.0 hclk = ~hclk;
  always #1.6 tx_clk = ~tx_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(0.37 * (lane + 1));
      forever #1.6 rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // Resets
  logic core_rst_n = 1'b0;
  logic hclk_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic [3:0] rx_rst_n = '0;

  // Idle inputs
  // The lanes receive XGMII idle (0x07 with every control bit set).
  logic [31:0] sync_time = '0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;

  always @(posedge core_clk) sync_time <= sync_time + 1;

  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        ring_rx_ready;
  wire        ring_tx_valid;
  wire        ring_tx_first;
  wire        ring_tx_last;
  wire        sync_corr_valid;
  wire [3:0]  lane_tx_ctrl [4];
  wire [3:0]  lane_tx_fwd;
  wire [15:0] scan_out;

  ttsw_slice dut (
    .core_clk        (core_clk),
    .hclk            (hclk),
    .tx_clk          (tx_clk),
    .lane0_rx_clk    (rx_clk[0]),
    .lane1_rx_clk    (rx_clk[1]),
    .lane2_rx_clk    (rx_clk[2]),
    .lane3_rx_clk    (rx_clk[3]),
    .core_rst_n      (core_rst_n),
    .hclk_rst_n      (hclk_rst_n),
    .tx_rst_n        (tx_rst_n),
    .lane0_rx_rst_n  (rx_rst_n[0]),
    .lane1_rx_rst_n  (rx_rst_n[1]),
    .lane2_rx_rst_n  (rx_rst_n[2]),
    .lane3_rx_rst_n  (rx_rst_n[3]),
    .lane0_rx_data   (32'h07070707),
    .lane0_rx_ctrl   (4'hF),
    .lane1_rx_data   (32'h07070707),
    .lane1_rx_ctrl   (4'hF),
    .lane2_rx_data   (32'h07070707),
    .lane2_rx_ctrl   (4'hF),
    .lane3_rx_data   (32'h07070707),
    .lane3_rx_ctrl   (4'hF),
    .lane0_tx_data   (),
    .lane0_tx_ctrl   (lane_tx_ctrl[0]),
    .lane0_tx_fwd    (lane_tx_fwd[0]),
    .lane1_tx_data   (),
    .lane1_tx_ctrl   (lane_tx_ctrl[1]),
    .lane1_tx_fwd    (lane_tx_fwd[1]),
    .lane2_tx_data   (),
    .lane2_tx_ctrl   (lane_tx_ctrl[2]),
    .lane2_tx_fwd    (lane_tx_fwd[2]),
    .lane3_tx_data   (),
    .lane3_tx_ctrl   (lane_tx_ctrl[3]),
    .lane3_tx_fwd    (lane_tx_fwd[3]),
    .ring_rx_data    (128'h0),
    .ring_rx_valid   (1'b0),
    .ring_rx_first   (1'b0),
    .ring_rx_last    (1'b0),
    .ring_rx_ready   (ring_rx_ready),
    .ring_tx_data    (),
    .ring_tx_valid   (ring_tx_valid),
    .ring_tx_first   (ring_tx_first),
    .ring_tx_last    (ring_tx_last),
    .ring_tx_ready   (1'b1),
    .slice_id        (2'b00),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b010),
    .ahb_hwdata      (32'h0),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .sync_time       (sync_time),
    .sync_corr       (),
    .sync_corr_valid (sync_corr_valid),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // Control outputs
  // They are sampled every 100 ps, which catches an unknown value on every edge of the
  // forwarded clocks as well.
  localparam int CONTROLS = 13;
  localparam string NAMES [CONTROLS] = '{
    "ring_rx_ready", "ring_tx_valid", "ring_tx_first", "ring_tx_last",
    "ahb_hreadyout", "ahb_hresp", "sync_corr_valid",
    "lane0_tx_ctrl", "lane1_tx_ctrl", "lane2_tx_ctrl", "lane3_tx_ctrl",
    "lane_tx_fwd", "scan_out"
  };

  logic checking = 1'b0;
  int unknown_samples [CONTROLS];
  realtime first_unknown [CONTROLS];

  function automatic logic [CONTROLS-1:0] unknown_controls();
    return {
      $isunknown(scan_out),
      $isunknown(lane_tx_fwd),
      $isunknown(lane_tx_ctrl[3]),
      $isunknown(lane_tx_ctrl[2]),
      $isunknown(lane_tx_ctrl[1]),
      $isunknown(lane_tx_ctrl[0]),
      $isunknown(sync_corr_valid),
      $isunknown(ahb_hresp),
      $isunknown(ahb_hreadyout),
      $isunknown(ring_tx_last),
      $isunknown(ring_tx_first),
      $isunknown(ring_tx_valid),
      $isunknown(ring_rx_ready)
    };
  endfunction

  initial begin
    foreach (unknown_samples[i]) unknown_samples[i] = 0;
    wait (checking);
    while (checking) begin
      logic [CONTROLS-1:0] unknown;
      unknown = unknown_controls();
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown[i]) begin
          if (unknown_samples[i] == 0) first_unknown[i] = $realtime;
          unknown_samples[i]++;
        end
      end
      #0.1;
    end
  end

  // AHB reads
  // ahb_hrdata is compared only where a read completes, as the bus leaves it free otherwise.
  int failed_reads = 0;

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    int waits = 0;
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < 1000) begin
      @(posedge hclk);
      waits++;
    end
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1 && waits < 1000) begin
      @(posedge hclk);
      waits++;
      #0.2;
    end
    data = ahb_hrdata;
    if (waits >= 1000) begin
      $display("AHB read of 0x%04h never completed", address);
      failed_reads++;
    end
  endtask

  task automatic ahb_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    $display("AHB read 0x%04h: 0x%08h", address, data);
    if (data !== expected) begin
      $display("AHB read 0x%04h gave 0x%08h, expected 0x%08h", address, data, expected);
      failed_reads++;
    end
  endtask

  // Sequence
  // Every reset is released on its own, some cycles apart, and the check starts when
  // the last one is released.
  realtime start;

  initial begin
    int failures;

    failures = 0;
    #40;
    rx_rst_n[2] = 1'b1;
    #13;
    hclk_rst_n = 1'b1;
    #7;
    rx_rst_n[0] = 1'b1;
    #11;
    tx_rst_n = 1'b1;
    #5;
    rx_rst_n[3] = 1'b1;
    #9;
    rx_rst_n[1] = 1'b1;
    #17;
    core_rst_n = 1'b1;
    checking = 1'b1;
    start = $realtime;

    repeat (1000) @(posedge core_clk);
    ahb_expect(16'h0000, 32'h54540001);
    ahb_expect(16'h0004, 32'h0000001F);
    ahb_expect(16'h000C, 32'd937500);
    repeat (1000) @(posedge core_clk);
    ahb_expect(16'h0100, 32'h0);
    ahb_expect(16'h0180, 32'h0);
    ahb_expect(16'h005C, 32'h0);
    repeat (2000) @(posedge core_clk);
    checking = 1'b0;

    // Results
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_samples[i] != 0) begin
        $display("%s unknown in %0d samples, first at %0.3f ns", NAMES[i], unknown_samples[i], first_unknown[i]);
        failures++;
      end
    end
    if (failures || failed_reads) begin
      $fatal(1, "xcheck: %0d control outputs were unknown after reset, %0d reads failed", failures, failed_reads);
    end
    $display("xcheck: every control output known from %0.1f ns to %0.1f ns", start, $realtime);
    $finish;
  end

endmodule
