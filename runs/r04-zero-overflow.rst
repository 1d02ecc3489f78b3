r04: global route without overflow
==================================

This run starts from the netlist of r03 (RTL of commit 7bc9cea, six banks) and changes
only the floorplan, placement and global-route settings, so that global route ends
without overflow.

Cause
-----

The congestion report of r03 put the overflow in and around the channel between banks 3
and 4. Each bank brings 267 signal pins to its pin edge on M4, so a channel between a pair
holds 534 pin wires. They can leave only through the 14 um mouth or over the banks, where
M6 is the only horizontal layer (6 tracks a gcell after the reserve). The placer had also
filled that channel to 41% with logic of other units, about 1,000 ``rx_port`` cells of
lanes 0 to 2, 319 of the compression master and 353 repair buffers, and their wires went
back through the same mouth. Unlike the bottom channels, the top channel also carries
traffic between the north strip and the street. The rest of the overflow lay in the street
next to the banks, which was packed to 0.51 to 0.54, near the placement density of 0.62.

Each idea was judged at global route, with the tightest-area figure of the router beside the
overflow because that figure does not change with the reserve:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow
     - Tightest area
   * - r03 (density 0.62)
     - 67
     - 109%
   * - Mouth blockages only
     - 143 (street)
     - 105%
   * - Soft blockage 4 um in front of the pins only
     - 218 (street)
     - 106%
   * - Density 0.55
     - 50
     - 105%
   * - Density 0.50
     - 18
     - 106%
   * - Density 0.50, mouth blockages
     - 7
     - 104%
   * - Density 0.50, mouth blockages, pin sides blocked 7 um
     - 5
     - 94%

Blockages alone pushed the cells into the street and made it worse, and a lower density
alone left the channel mouth full. Together they freed both. A partial blockage with a
maximum density of 30% over the channels was also tried, but detailed placement rejects the
fixed taps under it (DPL-0033), so only soft blockages are used. Lowering the reserve of M6
and M7 to 15% on the r03 placement hid the overflow (4 left) while the tightest area
stayed at 110%, so that alone is no fix.

Fix
---

The floorplan puts soft blockages on the pin side of every bank channel, 7 um wide with
the halo, and over each mouth, 12 um into the channel and 3 um into the street. Placement
aims at a density of 0.50. The last 5 tracks over were on M6 over the pin edges of banks 0
and 3, where M6 is the only horizontal layer and has no cell pins to reach, so global route
keeps a reserve of 20% on M6 and 25% on the other layers.

.. code-block:: text

   [INFO LPN-0155] Adjustments of layers: M2 25%, M3 25%, M4 25%, M5 25%, M6 20%, M7 25%.
   Total          8342692       2141566           25.67%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (91.2, 8.0) (93.5, 10.3) um: 104% of what detailed routing can fill
   [INFO GRT-9041] The design will route. The tightest area, (96.9, 180.1) (99.2, 182.4) um,
   asks for 102% of what detailed routing fills with ease

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Overflow (tracks)
     - 67
     - 0
   * - Tightest area at global route
     - 109%
     - 104%
   * - ``check_routability``, tightest area
     - 114%
     - 102%
   * - Wire length (um)
     - 1,437,594
     - 1,510,040
   * - ``core_clk`` WNS placed (ps)
     - +39.3
     - +34.9
   * - Lane receive clocks, worst (ps)
     - +1,160
     - +1,124
   * - Forwarded clocks, worst (ps)
     - +193
     - +195
   * - ``tx_clk`` (ps)
     - +676
     - +813
   * - ``hclk`` (ps)
     - +1,583
     - +1,592
   * - Hold before the clock tree (ps)
     - -10
     - -10
   * - Cells, SLVT share
     - 127,327, 0.6%
     - 127,920, 0.7%
   * - Area with macros (um2), utilization
     - 37,298, 58.0%
     - 37,332, 58.0%

TNS is 0 on every clock. The starting utilization stays at 56.1% and the floorplan check
passes. Floorplan, placement, global route and the floorplan check took 2 min 26 s on 8
threads, global route alone 6 s, and the pictures 24 s.

Not checked in this run: the bench, equivalence and the early sign-off were not rerun
(the netlist changes only by placement and repair), and there is no detailed route, so
no DRC count. The tightest area over bank 0 is still above 100% at global route.
