r01: first synthesis and placement of the full RTL
==================================================

The first run took the full RTL at eight banks through synthesis, the floorplan,
placement and global route, with the compression master still a stub (ports only). It
decided the size question and named the RTL paths to fix before timing repair.

Synthesis gave 109,515 cells, 27,620 of them flops, about twice the plan's 57,500:

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells a copy
     - Plan
   * - ``egress_port``
     - 4
     - 8,331
     - 2,500
   * - ``buffer_xbar`` (8 banks)
     - 1
     - 12,381
     - 12,000
   * - ``ring_port``
     - 1
     - 9,433
     - 1,500
   * - ``ahb_regs``
     - 1
     - 8,185
     - 3,000
   * - ``vl_engine``
     - 4
     - 2,164
     - 1,500
   * - ``rx_port``
     - 4
     - 2,016
     - 1,500
   * - receive FIFO
     - 4
     - 1,970
     - (in ``lane_rx``)
   * - transmit FIFO
     - 4
     - 1,469
     - (in ``lane_tx``)
   * - ``lane_tx``
     - 4
     - 1,135
     - 1,500
   * - ``lane_rx``
     - 4
     - 971
     - 1,500
   * - ``page_alloc``
     - 1
     - 2,544
     - 2,000
   * - ``commit_arb`` and glue
     - 1
     - 4,721
     - 200

The storage that the plan asks for is the cause. Four egress ports hold 40 descriptors
each, the ring port 24 and two 128-bit skid and prefetch buffers, the register file 40
counters, and eight crossing FIFOs 16 entries of 37 bits each. ASAP7 has no flop with an
enable, so each stored bit also needs a hold multiplexer (2,403 OAI22 cells in each
egress port alone). ``BANKS`` was then set to 6, the value nearest 50,000 cells.

The core came out at 218.05 x 304.56 um at 56.1% starting utilization (57.7% after
placement). Global route used 25.2% of the resources, with an overflow of 3 horizontal
and 4 vertical tracks (97 in total) around (91, 84) um, at the mouth of a bank channel.

Timing at SS with OCV and uncertainty, ideal clocks and no repair:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - ``core_clk``
     - -404
     - -126.9
     - 1,597
   * - crossings (maximum delay)
     - -209
     - -2.86
     - 146
   * - lane receive clocks
     - +1,124
     - 0
     - 0
   * - forwarded clocks
     - +93
     - 0
     - 0
   * - ``hclk``
     - +1,465
     - 0
     - 0

The worst paths were:

.. code-block:: text

   -404 ps  u_ahb_regs  decoded_unit -> read mux -> rdata_q (arrival 1,401 ps)
   -298 ps  u_buffer_xbar  rx_port write_header -> bank arbitration -> select fan-out -> data_q
   -282 ps  egress_port  slack2
   -273 ps  cdc_fifo  peer reset -> w_hold -> egress wr_en -> Gray compare -> w_full_q
   -191 ps  ring_port  egress counters
   -189 ps  vl_engine  need_low / need_high
   -165 ps  rx_port  assembly / is_ct

Each of these became an RTL change: a pipeline stage in the register read path, early
arbitration with registered grants in the crossbar, full and empty compared from
registered pointers in the crossing FIFO, and retiming in the egress, ring, VL engine and
receive port. Timing repair in the flow follows in the next run.

Not checked in this run: the compression master (stubbed), hold after a clock tree,
IR drop, and the congestion map as a picture (the congestion report lists the overfull
cells).
