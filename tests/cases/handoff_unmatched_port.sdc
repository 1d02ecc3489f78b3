# Fails with: ring_rx_vaild' not found
set_load 5 [get_ports ring_rx_vaild]
