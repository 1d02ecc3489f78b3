r03: placement with timing repair and the six-bank wall
========================================================

This run took the RTL as in commit 7bc9cea at six banks through synthesis, the floorplan with
the six-bank macro wall, placement with setup repair in two rounds (LVT and sizing first,
SLVT only where paths still failed) and global route. Placement aimed at a density of 0.62.

The core came out at 214.97 x 300.24 um with a starting utilization of 56.1%, and 58.0%
after placement (``Design area 37298 um^2 58% utilization``). Repair started from the
first round's worst path and closed every clock:

.. code-block:: text

   0 |  ... |  -42.733 |  -63.0 |  3 | g_lane\[1\].u_rx_port.frame_error$_DFFE_PP_/D
   final | ... | 31.974 |    0.0 |  0 | g_engine\[0\].u_vl_engine.rmw_result\[5\]$_DFF_P_/D
   Threshold voltages: 782 of 127327 cells SLVT (0.6%)

.. list-table::
   :header-rows: 1

   * - Clock
     - After repair (ps)
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - ``core_clk``
     - +32.0
     - +39.3
     - 0
   * - lane receive clocks
     - +1,134
     - +1,160
     - 0
   * - forwarded clocks
     - +191
     - +193
     - 0
   * - ``tx_clk``
     - +677
     - +676
     - 0
   * - ``hclk``
     - +1,584
     - +1,583
     - 0

Global route ended with 67 tracks of overflow on 66 gcell edges (3 horizontal and 4
vertical at most), against the 25% reserve on every layer:

.. code-block:: text

   Total          8176572       2016604           24.66%             3 /  4 / 67
   [INFO GRT-9011] Tightest area (111.7, 175.6) (114.0, 177.8) um: 109% of what detailed routing can fill

The worst places were the mouth of the channel between banks 3 and 4, the gcells over
bank 4 just inside its pin edge, and a spot in the street south of bank 5. Run r04 takes
them up.

All CI steps passed (lock, bench, place, equivalence, early sign-off, floorplan check).
Hold was -10 ps before any clock tree, and no detailed route or DRC was run.

Cells per unit
--------------

Synthesis of the same RTL with all units real, at eight banks (the first full synthesis)
and at six banks, from the synthesis reports of this run's snapshot:

.. list-table::
   :header-rows: 1

   * - Unit
     - 8 banks
     - 6 banks
   * - ``egress_port`` x4
     - 33,118
     - 34,735
   * - ``vl_engine`` x4
     - 8,759
     - 9,483
   * - ``rx_port`` x4
     - 8,186
     - 8,511
   * - receive FIFOs x4
     - 7,855
     - 7,817
   * - transmit FIFOs x4
     - 5,824
     - 5,807
   * - ``lane_tx`` x4
     - 4,557
     - 4,567
   * - ``lane_rx`` x4
     - 3,878
     - 3,895
   * - ``buffer_xbar``
     - 12,214
     - 9,177
   * - ``ring_port``
     - 9,170
     - 9,298
   * - ``compression_master``
     - 7,712
     - 8,560
   * - ``ahb_regs``
     - 8,401
     - 8,158
   * - ``page_alloc``
     - 2,561
     - 2,582
   * - ``commit_arb``
     - 197
     - 198
   * - top level and reset synchronizers
     - 4,433
     - 6,442
   * - total
     - 116,865
     - 119,230

Going from eight to six banks saves the crossbar's 3,000 cells, but the retimed units grew
by more between the two snapshots, so neither count comes near 50,000. The synthesis of
this run itself gave 118,737 cells.
