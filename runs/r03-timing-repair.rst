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
