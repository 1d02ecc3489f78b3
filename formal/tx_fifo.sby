[tasks]
frames default
frames_cover default
order
short_reset

[options]
multiclock on
order: mode prove
frames: mode prove
frames_cover: mode cover
frames_cover: depth 60
short_reset: mode prove

[engines]
order: abc pdr
frames: abc pdr
frames_cover: smtbmc yices
short_reset: abc pdr

[script]
read -formal sync_2ff.v cdc_fifo.v
read -formal tx_fifo.sv
# Four entries instead of the lane's 16, because the proof at 16 did not converge in
# half an hour. Eight entries take about 17 minutes.
chparam -set ADDR_BITS 2 tx_fifo
order: chparam -set ORDER 1 tx_fifo
short_reset: chparam -set RESET_EDGES 2 tx_fifo
prep -top tx_fifo

[files]
$FORMAL_RTL/sync_2ff.v
$FORMAL_RTL/cdc_fifo.v
formal/tx_fifo.sv
