r10: closure at the limits, signed off again
============================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit c613d83,
built there from synthesis to GDS with the repair after routing, then the whole sign-off
in both modes at SS, TT and FF with 4 jobs, then the project's own checks. It took 99
minutes, most of it beside four more DRC draws and a CI run. It is the first whole sign-off
after the closure work, which changed the RTL in three places and the layout in two.

.. list-table::
   :header-rows: 1

   * - Change since r08
     - Why
   * - Release queues of 16 entries, no admission while one backs up (3e6e004)
     - ``worst_case`` lost 265 to 286 of the 384 pages in a pile-up of queue-full drops
   * - Crossbar serves the lane served longest ago first (394bfec)
     - transmit lane 3 could wait 55 cycles for a bank against the 48 its FIFO covers
   * - A frame with no destination counts in ``admission_drops`` (ba9f7c8)
     - such a frame, bad or not, was counted nowhere
   * - Transmit pins held to the lane budget in the layout constraints (r09)
     - hold repair had padded the transmit pins as far as their setup allowed
   * - Repair after routing, ``make eco`` (r09)
     - the last slack and slew misses were to be fixed on the routed database

A fourth RTL change, a write register between the receive assembly and the crossbar, lost
RC frames without a count in ``worst_case`` and was taken out before this run. The
floorplan keeps the outline of the RTL freeze, so the starting utilization rose from
56.0% to 56.8%.

Sign-off
--------

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 486 s
   PASS  bench        21 of 21 items passed, 1898 s
   PASS  slack        42 of 42 items passed, 2190 s
   PASS  ir           2 of 2 items passed, 2418 s
   PASS  coverage     3 of 3 items passed, 2568 s
   PASS  routing      6 of 6 items passed, 3818 s
   PASS  clocks       46 of 46 items passed, 4082 s
   PASS  gatesim      24 of 24 items passed, 4262 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ttsw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check holds the outline to its goal (``die_area_um2`` 66,838 against at most
67,000) and the line rate to 100. The repair after routing found nothing to do on this
layout: setup +11.3 ps at SS and hold +13.7 ps at FF on the flow's own extraction, no cell
added or resized and no net routed again, in 88 s.

The project's own checks ended with ``signoff: 0 failed``. The bump sites matched the
configuration, the floorplan check passed (56.8% starting utilization, 2.6% SLVT), the
skew table met all 31 items at each of SS, TT and FF, the scan shift of the final netlist
passed all 16 chains (31,181 flops, 13,740 cycles),
and the four-state check found every control output known after each reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r10
   * - Setup slack, func at SS
     - +67.9 ps
     - +103.4 ps
   * - Hold slack at FF, func and shift
     - +5.2 ps, +3.5 ps
     - +8.3 ps, +8.3 ps
   * - ``core_clk`` skew and insertion at SS
     - 34.9 ps, 286.3 ps
     - 31.5 ps, 287.6 ps
   * - Receive spread, worst lane at SS
     - 13.9 ps
     - 30.8 ps (lane 0)
   * - Transmit spread, worst lane at SS
     - 56.7 ps
     - 32.3 ps (lane 2)
   * - Static drop, VDD and VSS
     - 1.49%, 1.56%
     - 1.49%, 1.56%
   * - Power on the workload at TT
     - 154.0 mW
     - 153.9 mW
   * - Synthesized cells
     - 119,821
     - 121,825
   * - Standard-cell area
     - 21,783 um2
     - 22,206 um2
   * - Mutants caught, main and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Coverage, lines and branches
     - 96.6%, 95.0%
     - 96.8%, 95.3%
   * - Bench runs, simulator time together
     - 11 runs, about 34 s
     - 12 runs, 11.3 s

The receive spread of lane 0 grew, for a cause we did not trace, and stays at half its
budget. Five mutants survive: the transmit drain without an end entry, the
order of the two round-robin arbiters (whose bound on waiting holds with them), the wait
of an AHB descriptor read for a bucket update, and a mutant of ``fin_open`` in
``rx_port``, which a bench on the earlier write path had proved to change no output and
which no run reaches now.

Worst paths
-----------

``make worst-paths`` read the final netlist with sign-off's SPEF, one mode and corner a
session. Setup binds in the policer's credit arithmetic of ``vl_engine`` and in the
compression master's window compare, hold at the write data of the buffer banks, whose
typical-only views make those figures estimates.

.. list-table:: Worst setup paths into core_clk, func mode at SS
   :header-rows: 1
   :widths: 34 34 16 16

   * - Startpoint
     - Endpoint
     - Launch clock
     - Slack (ps)
   * - ``g_engine[1].u_vl_engine.need_mid[0]$_DFF_P_/QN``
     - ``g_engine[1].u_vl_engine.need_huge$_DFF_P_/D``
     - core_clk
     - +103.4
   * - ``u_compression_master.window_q[16]$_DFF_P_/QN``
     - ``u_compression_master.past_end_high[15]$_DFF_P_/D``
     - core_clk
     - +107.7
   * - ``g_engine[1].u_vl_engine.cap[0]$_DFF_P_/QN``
     - ``g_engine[1].u_vl_engine.rmw_result[21]$_DFF_P_/D``
     - core_clk
     - +107.7
   * - ``g_engine[1].u_vl_engine.cap[0]$_DFF_P_/QN``
     - ``g_engine[1].u_vl_engine.rmw_result[17]$_DFF_P_/D``
     - core_clk
     - +108.1
   * - ``g_engine[0].u_vl_engine.cap[0]$_DFF_P_/QN``
     - ``g_engine[0].u_vl_engine.rmw_result[0]$_DFF_P_/D``
     - core_clk
     - +108.5

.. list-table:: Worst hold paths into core_clk, func mode at FF
   :header-rows: 1
   :widths: 34 34 16 16

   * - Startpoint
     - Endpoint
     - Launch clock
     - Slack (ps)
   * - ``u_buffer_xbar.g_bank[4].data_q[59]$_DFF_P_/QN``
     - ``u_buffer_xbar.g_bank[4].u_bank.u_macro/wd_in[59]``
     - core_clk
     - +8.3
   * - ``u_buffer_xbar.g_bank[1].data_q[10]$_DFF_P_/QN``
     - ``u_buffer_xbar.g_bank[1].u_bank.u_macro/wd_in[10]``
     - core_clk
     - +9.8
   * - ``u_buffer_xbar.g_bank[1].data_q[2]$_DFF_P_/QN``
     - ``u_buffer_xbar.g_bank[1].u_bank.u_macro/wd_in[2]``
     - core_clk
     - +10.2
   * - ``u_buffer_xbar.g_bank[5].data_q[22]$_DFF_P_/QN``
     - ``u_buffer_xbar.g_bank[5].u_bank.u_macro/wd_in[22]``
     - core_clk
     - +10.7
   * - ``u_buffer_xbar.g_bank[4].data_q[36]$_DFF_P_/QN``
     - ``u_buffer_xbar.g_bank[4].u_bank.u_macro/wd_in[36]``
     - core_clk
     - +10.8

.. list-table:: Worst setup paths into core_clk, shift mode at SS
   :header-rows: 1
   :widths: 34 34 16 16

   * - Startpoint
     - Endpoint
     - Launch clock
     - Slack (ps)
   * - ``sync_time[1]``
     - ``g_lane[2].u_rx_port.rx_time[1]$_DFFE_PP_/D``
     - core_clk
     - +6519.5
   * - ``sync_time[1]``
     - ``g_lane[1].u_rx_port.rx_time[1]$_DFFE_PP_/D``
     - core_clk
     - +6519.6
   * - ``sync_time[1]``
     - ``g_lane[0].u_rx_port.rx_time[1]$_DFFE_PP_/D``
     - core_clk
     - +6523.1
   * - ``sync_time[17]``
     - ``g_lane[0].u_rx_port.rx_time[17]$_DFFE_PP_/D``
     - core_clk
     - +6528.7
   * - ``sync_time[1]``
     - ``g_lane[3].u_rx_port.rx_time[1]$_DFFE_PP_/D``
     - core_clk
     - +6532.9

.. list-table:: Worst hold paths into core_clk, shift mode at FF
   :header-rows: 1
   :widths: 34 34 16 16

   * - Startpoint
     - Endpoint
     - Launch clock
     - Slack (ps)
   * - ``u_buffer_xbar.g_bank[4].data_q[59]$_DFF_P_/QN``
     - ``u_buffer_xbar.g_bank[4].u_bank.u_macro/wd_in[59]``
     - core_clk
     - +8.3
   * - ``u_buffer_xbar.g_bank[1].data_q[10]$_DFF_P_/QN``
     - ``u_buffer_xbar.g_bank[1].u_bank.u_macro/wd_in[10]``
     - core_clk
     - +9.8
   * - ``u_buffer_xbar.g_bank[1].data_q[2]$_DFF_P_/QN``
     - ``u_buffer_xbar.g_bank[1].u_bank.u_macro/wd_in[2]``
     - core_clk
     - +10.2
   * - ``u_buffer_xbar.g_bank[5].data_q[22]$_DFF_P_/QN``
     - ``u_buffer_xbar.g_bank[5].u_bank.u_macro/wd_in[22]``
     - core_clk
     - +10.7
   * - ``u_buffer_xbar.g_bank[4].data_q[36]$_DFF_P_/QN``
     - ``u_buffer_xbar.g_bank[4].u_bank.u_macro/wd_in[36]``
     - core_clk
     - +10.8

DRC beyond the drawn windows
----------------------------

``make drc-draws`` ran sign-off's drc check with seeds 1 to 4 on the same final layout,
each in a folder of its own with 2 jobs, beside the sign-off run. ``scripts/drc_windows.py``
places each checked window on the die's grid of 22 by 31.

.. code-block:: text

   build/signoff: 137 clips on 137 grid cells, drc pass, 0 markers judged, 106536 in all
   build/drc-seed-1: 137 clips on 137 grid cells, drc pass, 0 markers judged, 105173 in all
   build/drc-seed-2: 137 clips on 135 grid cells, drc pass, 0 markers judged, 104552 in all
   build/drc-seed-3: 137 clips on 137 grid cells, drc pass, 0 markers judged, 103573 in all
   build/drc-seed-4: 137 clips on 137 grid cells, drc pass, 0 markers judged, 103451 in all
   distinct grid cells over 5 draws: 393 of 682

No draw found a marker beyond the rules that stock blocks break. Together the five draws
checked 393 of the 682 windows. Two clips of seed 2 fell on the same grid cell as another
of that draw, so the count may be two low.

Not checked
-----------

289 windows were in no draw. LVS extracted no devices. The SRAMs' paths, power and drop
are estimates from typical-only views and the specification's power per macro. The drop
is static, on the workload's average power. A receive FIFO overflow is possible in
principle when every writer asks the page allocator at once, and no run reached it.
