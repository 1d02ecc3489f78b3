# Fails with: unconstrained endpoint ring_tx_valid
set_false_path -to [get_ports ring_tx_valid]
