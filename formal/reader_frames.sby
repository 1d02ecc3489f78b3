[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 40

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read -formal egress_port_reader.v
read -formal reader_frames.sv
prep -top reader_frames

[files]
$FORMAL_RTL/egress_port_reader.v
formal/reader_frames.sv
