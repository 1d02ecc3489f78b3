r07: first routed layout and first whole sign-off run
=====================================================

The flow was taken past the clock trees for the first time: global route with repair at
SS and FF, detailed route, fillers, the final report and the GDS (``make final``), on the
RTL of commit 5f19fd9 with six banks. Every step ran on 8 threads and the whole flow took
about 6 minutes. The first detailed route left five M4 spacing faults, each where
``rd_out[0]`` of a descriptor, bucket or page-list macro (48 nm above its bottom edge) met
the macro stacked below it. Stacked macros now stand 0.48 um apart, and the route of this
run ends with no violation. ``signoff run`` then ran whole on the final DEF and GDS, in
both modes at SS, TT and FF, with 4 jobs. It took 100 minutes and up to 17 GB, the last 40 beside the run of r08.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - structure
     - fail
     - ``ahb_htrans[0]`` is never read (IDLE and BUSY need only ``htrans[1]``)
   * - crossings
     - fail
     - no scheme listed yet; ``core_rst_n`` reached 7,378 core registers
   * - electrical
     - fail
     - 183 ports meet logic with no buffer
   * - slack
     - fail in shift only
     - hold at 144 lane inputs, -5.4 ps (SS) to -12.0 ps (FF)
   * - ir
     - fail
     - 3.74% on VDD, 4.90% on VSS, against 2%
   * - record
     - error
     - ``runs/signoff.csv`` had no row yet
   * - size, design, bench, coverage, mutants, gatesim, rtl, equiv, lvs, drc, placement,
       grid, macros, routing, parasitics, corners, power, clocks, sdc, constrained,
       exceptions, goals
     - pass
     -

Functional timing passed at every corner with extracted parasitics: setup +26.6 ps at SS,
+126 ps at TT and +180 ps at FF, and hold +4.2 ps (SS), +2.8 ps (TT) and +0.0 ps (FF).
The FF hold path runs from ``sync_time[22]`` to a register of an egress port, from the
mean clock arrival, and met with nothing to spare. Power on the workload was 153 mW at TT.

Cause and fix
-------------

*Reset bypass.* Synthesis had merged each reset synchronizer's test-mode mux into one
OA222 gate. ``test_mode`` held at 0 selects the synchronized reset, but the raw reset still
entered the gate, so the crossing search saw ``core_rst_n`` reach every core register and
``hclk_rst_n`` eleven bus registers. The bypass is now an AND of ``test_mode`` and the raw
reset, ORed with the second stage, from kit cells that synthesis keeps. While the raw
reset is low both stages are clear, so the output equals the mux's. The crossing schemes
were listed from the drafts that the run wrote.

*Port buffers.* The flow's ``remove_buffers`` runs right after our hook that makes the
port buffers, and took out those of the AHB inputs, ``ring_tx_data``, ``ring_rx_valid``
and one scan input. Every port buffer is now kept.

*Shift hold.* In shift mode the tester's inputs are held from the lane clock's mean
arrival with no delay, while the layout had seen only the PHY's 1.2 ns. The capture flops
stand at their pins, so the data came in up to 12 ps early at FF. The layout constraints
now hold the lane inputs to the tester's figure as well.

*Static drop.* The drop was worst at the east corners (26 mV on VDD at 206, 300 and
34 mV on VSS at 216, 12), where the descriptor column and the ring port meet the bump
pattern's edge. M8 and M9 are 0.4 ohm a square, and with 1.6 um straps every 20 um each
bump's current ran tens of micrometres along a thin strap. The mesh now has 2 um M8
straps every 5 um, 7 um M9 straps every 10 um and M7 straps at twice the density, and each
bump feeds its strap at fifteen points under its pad, not five along the strap.

Results
-------

The same drop solver, run by hand on the rebuilt layout (r08) with this run's power per
instance, read 1.55% on VDD and 1.61% on VSS. The other fixes are judged in r08.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2358 s
           fail drop/VDD: 3.736 % (at most 2), 26.2 mV at clkbuf_leaf_722_core_clk (206.064, 299.97)
           fail drop/VSS: 4.9016 % (at most 2), 34.3 mV at u_ring_port.u_egress.u_prefetch._2909_ (216.054, 12.42)
   FAIL  slack        39 of 42 items passed, 1793 s
           fail hold/shift/FF: -0.011961 ns (at least 0), lane3_rx_ctrl[2] to
                g_lane[3].u_lane_rx.capture_ctrl[2]$_DFF_P_/D; 144 of 62663 endpoints miss

Not checked in this run
-----------------------

The DRC deck ran on 137 of the die's 682 windows of 10 um, which sign-off draws, and
found nothing beyond the 16 rules that stock blocks break too (66,079 markers there).
ASAP7 has no LVS deck, so the lvs check traced metal and vias to the pins and extracted no
device. The SRAMs have typical views only and their power is the specification's figure,
so paths through them, the power and the drop are estimates. The bench passed on the
final netlist from three random starts and from all ones (gatesim, 22 items).
