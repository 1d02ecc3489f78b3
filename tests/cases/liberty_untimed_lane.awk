# Fails with: lane2 rx setup: no timed path
# The checks of receive lane 2 related to its reset instead of its clock
/pin\("/ { on_clock = /pin\("lane2_rx_clk"\)/ }
!on_clock { sub(/related_pin : "lane2_rx_clk"/, "related_pin : \"lane2_rx_rst_n\"") }
{ print }
