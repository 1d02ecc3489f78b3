r05: clock trees
================

This run adds the clock tree step to the placement of r04. The placement was rebuilt from
the same RTL and settings (six banks) and came out as in r04, with ``core_clk`` at +34.9 ps,
37,332 um2 and no overflow at global route. Every step ran on 6 threads.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Time
   * - ``make cts``
     - Trees, SRAM clocks, lane drivers, setup and hold repair at SS and FF
     - 1 min 24 s (tree 25 s, setup repair 32 s)
   * - ``make clock-report``
     - Skew, insertion, skew groups and lane spreads at SS, TT and FF
     - 37 s
   * - ``make cts-groute``
     - Global route of the trees, timing at both corners
     - 15 s

Four trees were built. Each fix below went into the next one.

Cause and fix
-------------

The first tree used the buffers that the tree builder picks by itself, which were RVT.
``core_clk`` then reached 479 ps of insertion and 99.5 ps of skew at SS. The tree is now
built from SLVT buffers (BUFx4f to BUFx16f), which took 130 ps off the insertion delay.

The forwarded clocks missed the transmit budget by far (169 ps at SS). Placement repair had
put a buffer between ``fwd_fall`` and the XOR gate, because that flop also drives a scan
input 170 um away, and the buffer alone cost 65 ps. The XOR inputs are now moved back onto
the flop outputs, and those nets are kept from later repairs. The second tree still had
95 to 101 ps. The forwarding flops were RVT while repair had made the launch flops LVT
(27 ps of clock-to-output at SS), and the XOR gate took 38 to 64 ps where the data's
inverter takes 14 to 18. The forwarding flops now take the launch flops' threshold, the
XOR gate is SLVT, and repair leaves them alone.

In the first two trees each SRAM clock pin was joined to the nearest leaf net. An SRAM
clock pin loads 25 fF, and two of them on one leaf gave 184 ps of slew at SS (130 ps at TT,
against sign-off's 60) and arrivals up to 342 ps, which made the 82 ps of skew of the second
tree. Each SRAM now has a buffer of its own beside the pin, of the leaf driver's cell and
fed from the leaf driver's input.

The first three trees were built with a skew limit of 40 ps given to the tree builder, to
hold the ring and sync registers near the mean. The builder took the limit as room for
skew and balanced ``core_clk`` to 38 ps. Without the limit the fourth tree came out at
22 ps, with 13 ps less insertion, better clock slew and a fifth fewer hold buffers, so the
limit was dropped.

The first version of the clock report counted only the port registers on the input side,
because it took the output paths' start points (``QN``) for clock pins. Its figures for
the ring and sync registers in the first two trees are therefore too low. The report now
takes the clock pin of each start point's register.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree 1
     - Tree 2
     - Tree 3
     - Final
   * - ``core_clk`` insertion at SS (ps)
     - 479.0
     - 342.3
     - 298.6
     - 286.4
   * - ``core_clk`` skew at SS (ps)
     - 99.5
     - 82.2
     - 38.4
     - 22.5
   * - ``core_clk`` clock slew at TT (ps)
     - not measured
     - 129.6
     - 44.0
     - 28.5
   * - Worst transmit spread at SS (ps)
     - 169.7
     - 100.8
     - 53.5
     - 55.4
   * - Worst receive spread at SS (ps)
     - 2.5
     - 2.5
     - 2.5
     - 2.5
   * - Ring and sync registers from the mean at SS (ps)
     - 38.2 (inputs only)
     - 30.2 (inputs only)
     - 15.5
     - 10.6
   * - ``core_clk`` setup WNS at SS after repair (ps)
     - +20.7
     - +20.5
     - +27.7
     - +23.0
   * - Hold WNS at FF after repair (ps)
     - +15.0
     - +14.9
     - +15.0
     - +13.1
   * - Hold buffers
     - 6,615
     - 4,976
     - 3,794
     - 3,012

The final tree meets every target at every corner. The clock report's table for SS, with
the lines of the other lanes left out:

.. code-block:: text

   Clock trees at slow (4_cts.odb)
   item                                      ps     limit  verdict
   core_clk skew (26647 sinks)             22.5        80  met
   core_clk insertion                     286.4       350  met
   lane3_rx_clk skew (807 sinks)            2.5        80  met
   lane3_rx_clk insertion                 168.1       350  met
   tx_clk skew (558 sinks)                  9.8        80  met
   tx_clk insertion                       145.5       350  met
   hclk skew (93 sinks)                     1.8        80  met
   hclk insertion                         144.0       350  met
   lane1 capture flops skew                 2.4        30  met
   lane1 launch and fwd flops skew          4.0        15  met
   ring and sync registers from mean       10.6        25  met
   lane2 receive spread                     2.5        60  met
   lane2 transmit spread                   55.4        80  met
   0 of 31 missed

.. list-table:: Trees and lanes of the final tree at each corner (worst over the domains or lanes)
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - TT
     - FF
   * - ``core_clk`` skew, insertion (ps)
     - 80, 350
     - 22.5, 286.4
     - 21.0, 220.8
     - 24.1, 186.3
   * - Lane receive trees, skew, insertion (ps)
     - 80, 350
     - 3.8, 168.1
     - 6.1, 127.7
     - 8.7, 106.5
   * - ``tx_clk`` skew, insertion (ps)
     - 80, 350
     - 9.8, 145.5
     - 8.6, 110.4
     - 8.1, 91.7
   * - ``hclk`` skew, insertion (ps)
     - 80, 350
     - 1.8, 144.0
     - 2.5, 110.6
     - 2.9, 93.3
   * - Capture flops of a lane (ps)
     - 30
     - 2.5
     - 2.5
     - 2.6
   * - Launch and forwarding flops of a lane (ps)
     - 15
     - 4.0
     - 3.9
     - 4.1
   * - Ring and sync registers from the mean (ps)
     - 25
     - 10.6
     - 9.0
     - 8.1
   * - Receive spread, lanes 0 to 3 (ps)
     - 60
     - 2.4, 2.4, 2.5, 2.5
     - 2.5, 2.5, 2.5, 2.5
     - 2.5, 2.5, 2.6, 2.6
   * - Transmit spread, lanes 0 to 3 (ps)
     - 80
     - 49.6, 49.2, 55.4, 49.7
     - 36.4, 35.5, 40.2, 37.0
     - 30.1, 29.1, 33.1, 30.7
   * - Clock slew at TT, worst domain (ps)
     - 60
     -
     - 39.6 (``tx_clk``)
     -

Slack after repair, from ``4_cts_clock_slack.txt`` (placement parasitics, 5% OCV and the
specified uncertainty). TNS is 0 for setup and hold on every clock at both corners:

.. code-block:: text

   clock          corner  WNS setup    TNS setup   WNS hold     TNS hold
   core_clk       slow         23.0          0.0       36.6          0.0
   hclk           slow       1576.5          0.0       45.3          0.0
   lane0_rx_clk   slow       1081.6          0.0       52.7          0.0
   lane3_tx_fwd   slow        291.4          0.0      303.7          0.0
   tx_clk         slow        801.4          0.0       43.7          0.0
   core_clk       fast        254.1          0.0       15.0          0.0
   hclk           fast       1824.4          0.0       16.9          0.0
   lane3_rx_clk   fast       1463.3          0.0       15.5          0.0
   lane2_tx_fwd   fast        300.1          0.0      336.9          0.0
   tx_clk         fast       1165.8          0.0       13.1          0.0

The worst lane receive clock has +1,081.6 ps of setup at SS and the worst forwarded clock
+291.4 ps. Hold repair stopped at +13.1 ps on ``tx_clk``, short of its 15 ps margin but
met. It added 3,012 hold buffers (2.3% of the cells), and the tree 1,490 clock buffers.
The design has 132,547 cells, 37,815 um2 with macros (58.6% of the core) and 2.5% SLVT.

A hold margin of 10 ps in place of 15 was tried on the third tree. It took 2,472 hold
buffers against 3,794 and left +10.0 ps at FF.

Global route after the tree
---------------------------

Global route of the final tree ended without overflow, with 1,535,666 um of wire against
1,510,040 before the tree. Setup at SS is +22.5 ps (``core_clk``). Hold at FF is met
everywhere, but global route took most of the margin on some paths:

.. list-table::
   :header-rows: 1

   * - Clock
     - Hold at FF after the tree (ps)
     - Hold at FF at global route (ps)
   * - ``core_clk``
     - +15.0
     - +0.2 (``u_ring_port.u_ingress.pin_data[16]``)
   * - ``hclk``
     - +16.9
     - +10.3
   * - Lane receive clocks, worst
     - +15.5
     - +14.3
   * - ``tx_clk``
     - +13.1
     - +13.5

On the third tree two SRAM inputs failed hold at global route (-3.4 ps on
``g_bank[3]`` ``addr_in[4]``), because the placement estimate had put 54.5 ps of wire on
that address net where global route found 23.0. The final tree has no such miss. The
global route script does not repair timing.

The check fails on a bad input
------------------------------

In a scratch copy of the final database, the clock pin of one capture flop of lane 1
(``capture_data[7]``) was moved from the lane's driver to the net of the clock pin. The
report then failed at every corner, and ``make clock-report
CLOCK_REPORT_DB=bad_capture_clock.odb`` stopped with an error:

.. code-block:: text

   Clock trees at slow (bad_capture_clock.odb)
   lane1_rx_clk skew (807 sinks)          107.3        80  MISSED
   lane1 capture flops skew               107.3        30  MISSED
   lane1 receive spread                   107.3        60  MISSED
   3 of 31 missed

Not checked
-----------

There is no detailed route, extraction or DRC, so every figure except the global route
ones rests on placement estimates with the clock wires taken as M5. The SRAMs have a
typical view only, so their figures are estimates. Sign-off's clock check and timing,
the early sign-off, the bench and equivalence were not run on the tree. The flow's
configuration now reads the clock tree settings from their own file, so the first build
after this change reruns the floorplan and placement once, with the same result.

The shift mode was timed once on the final tree, with its own constraints and no repair.
Setup passes (+1,717 ps at SS), but hold fails at 145 endpoints at SS (worst -45.0 ps) and
153 at FF (worst -33.5 ps), all on paths from input ports, such as ``scan_in[15]`` into
the first flop of its chain, whose clock arrives 40 ps after the mean. The repair after
the tree sees only the functional constraints, where ``scan_en`` is held at 0 and the
scan inputs have no hold check, so these paths are never repaired. They are open.
