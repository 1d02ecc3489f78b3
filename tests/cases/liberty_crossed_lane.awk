# Fails with: lane1 rx setup: paths in group lane0_rx_clk, not lane1_rx_clk
# The checks of receive lane 1 related to the clock of lane 0
/pin\("/ { on_clock = /pin\("lane1_rx_clk"\)/ }
!on_clock { sub(/related_pin : "lane1_rx_clk"/, "related_pin : \"lane0_rx_clk\"") }
{ print }
