# Fails with: invalid command name "set_input_dealy"
set_input_dealy -clock core_clk -max 430 [get_ports ring_rx_valid]
