// Frame traffic at the slice's pins during one bench run, to choose the idle window of
// the power check. A second top beside the bench: it reads the pins of ttsw_tb.dut and
// prints, at the end of the run, the time of the first and last cycle in which a lane
// carried a non-idle word in either direction or the ring moved a beat.
// Usage (make idle-window): simulated with the bench, both as tops.
module idle_probe;
  realtime first_ns = -1.0;
  realtime last_ns = -1.0;
  longint busy_cycles = 0;

  function automatic bit lane_busy(input [3:0] ctrl, input [31:0] data);
    // Idle is four control characters 07h
    return !(ctrl == 4'hF && data == 32'h0707_0707);
  endfunction

  always @(posedge ttsw_tb.dut.core_clk) begin
    if (lane_busy(ttsw_tb.dut.lane0_rx_ctrl, ttsw_tb.dut.lane0_rx_data) ||
        lane_busy(ttsw_tb.dut.lane1_rx_ctrl, ttsw_tb.dut.lane1_rx_data) ||
        lane_busy(ttsw_tb.dut.lane2_rx_ctrl, ttsw_tb.dut.lane2_rx_data) ||
        lane_busy(ttsw_tb.dut.lane3_rx_ctrl, ttsw_tb.dut.lane3_rx_data) ||
        lane_busy(ttsw_tb.dut.lane0_tx_ctrl, ttsw_tb.dut.lane0_tx_data) ||
        lane_busy(ttsw_tb.dut.lane1_tx_ctrl, ttsw_tb.dut.lane1_tx_data) ||
        lane_busy(ttsw_tb.dut.lane2_tx_ctrl, ttsw_tb.dut.lane2_tx_data) ||
        lane_busy(ttsw_tb.dut.lane3_tx_ctrl, ttsw_tb.dut.lane3_tx_data) ||
        ttsw_tb.dut.ring_rx_valid === 1'b1 || ttsw_tb.dut.ring_tx_valid === 1'b1) begin
      if (first_ns < 0) first_ns = $realtime;
      last_ns = $realtime;
      busy_cycles++;
    end
  end

  final begin
    $display("IDLE_PROBE first_frame_ns %0.1f last_frame_ns %0.1f end_ns %0.1f busy_core_cycles %0d",
             first_ns, last_ns, $realtime, busy_cycles);
  end
endmodule
