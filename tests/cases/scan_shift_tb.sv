// Scan shift of the placed netlist through all sixteen chains
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // Shift clock
  // Every domain shifts from one 100 MHz clock. scan_in changes just after the falling
  // edge, so the falling-edge forwarding flops at the head of the tx_clk chain take each
  // bit one cycle after it is driven, as the rising-edge flops do.
  logic clock = 1'b0;
  always #5 clock = ~clock;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  ttsw_slice dut (
    .core_clk       (clock),
    .hclk           (clock),
    .tx_clk         (clock),
    .lane0_rx_clk   (clock),
    .lane1_rx_clk   (clock),
    .lane2_rx_clk   (clock),
    .lane3_rx_clk   (clock),
    .core_rst_n     (1'b1),
    .hclk_rst_n     (1'b1),
    .tx_rst_n       (1'b1),
    .lane0_rx_rst_n (1'b1),
    .lane1_rx_rst_n (1'b1),
    .lane2_rx_rst_n (1'b1),
    .lane3_rx_rst_n (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ahb_hsel       (1'b0),
    .ahb_hready     (1'b1),
    .ahb_hwrite     (1'b0),
    .ahb_haddr      (16'h0000),
    .ahb_hsize      (3'b010),
    .ahb_htrans     (2'b00),
    .ahb_hwdata     (32'h0),
    .lane0_rx_ctrl  (4'h0),
    .lane0_rx_data  (32'h0),
    .lane1_rx_ctrl  (4'h0),
    .lane1_rx_data  (32'h0),
    .lane2_rx_ctrl  (4'h0),
    .lane2_rx_data  (32'h0),
    .lane3_rx_ctrl  (4'h0),
    .lane3_rx_data  (32'h0),
    .ring_rx_valid  (1'b0),
    .ring_rx_first  (1'b0),
    .ring_rx_last   (1'b0),
    .ring_rx_data   (128'h0),
    .ring_tx_ready  (1'b0),
    .slice_id       (2'b00),
    .sync_time      (32'h0)
  );

  // Lengths and polarity from the stitching
  // Each word holds the length in bits 15:0 and a 1 in bit 16 where scan_out is inverted.
  logic [31:0] stitched [CHAINS];
  int window;

  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE with the stitched chain lengths");
    end
    $readmemh(path, stitched);
    window = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (stitched[c][15:0] > window) window = stitched[c][15:0];
    end
    window = window + 16;
  end

  // Patterns
  // A flush of zeros, a walking one, all ones, alternating bits and a last flush of
  // zeros, each one window long, driven on every chain at once.
  logic stimulus [$];
  logic [CHAINS-1:0] response [$];
  int walk_start;

  function automatic logic pattern_bit(int phase, int offset);
    case (phase)
      0: return 1'b0;
      1: return offset == 0;
      2: return 1'b1;
      3: return offset[0];
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    #1;
    walk_start = window;
    for (int phase = 0; phase < 5; phase++) begin
      for (int offset = 0; offset < window; offset++) begin
        @(negedge clock);
        #1;
        stimulus.push_back(pattern_bit(phase, offset));
        scan_in = {CHAINS{stimulus[$]}};
        #3;
        response.push_back(scan_out);
      end
    end
    check();
  end

  // Response
  // The length is the number of cycles that the walking one takes to reach scan_out. Every
  // bit from the walking one on must then equal the bit driven that many cycles earlier.
  task automatic check();
    int failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int expected_length = stitched[c][15:0];
      logic expected_inverted = stitched[c][16];
      logic resting = response[walk_start][c];
      int length = 0;
      int mismatches = 0;

      if ($isunknown(resting)) begin
        $display("Chain %2d: scan_out is unknown after a flush of %0d zeros", c, window);
        failures++;
        continue;
      end
      for (int k = 1; k < window; k++) begin
        if (response[walk_start + k][c] !== resting) begin
          length = k;
          break;
        end
      end
      if (length == 0) begin
        $display("Chain %2d: the walking one never reached scan_out", c);
        failures++;
        continue;
      end

      for (int t = walk_start; t < response.size(); t++) begin
        logic expected_bit = stimulus[t - length] ^ resting;
        if (response[t][c] !== expected_bit) begin
          if (mismatches < 3) begin
            $display("Chain %2d: cycle %0d gave %b, expected %b", c, t, response[t][c], expected_bit);
          end
          mismatches++;
        end
      end

      $display("Chain %2d: %5d flops (%5d stitched), %s, %0d wrong bits", c, length, expected_length,
               resting ? "inverted" : "true", mismatches);
      if (length != expected_length || resting != expected_inverted || mismatches != 0) begin
        failures++;
      end
    end

    if (failures) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("scan shift: all %0d chains passed, %0d cycles", CHAINS, response.size());
    $finish;
  endtask

endmodule
