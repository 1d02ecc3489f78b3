# Fails with: liberty_truncated.lib stops
# A model whose writing stopped inside the cell
/bus\("lane0_rx_data"\)/ { exit }
{ print }
