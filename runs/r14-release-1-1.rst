r14: release 1.1
================

This run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
3e18891, which restores the skew table that r13 skipped. make rebuilt release 1.0 in
``build/frozen`` (DEF and netlist MD5 equal to r11's), applied
``eco/release_1_1.patch`` to a copy of the sources and took the ECO from synthesis to
GDS, with the same final DEF and netlist as r12 and r13 (equal MD5). The sign-off command
ran every check under the release bars, and the project's own checks followed. The run
took 107 minutes. Release 1.1 is this commit and this run.

Sign-off
--------

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 550 s
   PASS  electrical   13 of 13 items passed, 1718 s
   PASS  bench        21 of 21 items passed, 1729 s
   PASS  slack        42 of 42 items passed, 1731 s
   PASS  coverage     3 of 3 items passed, 1970 s
   PASS  ir           2 of 2 items passed, 3476 s
   PASS  clocks       46 of 46 items passed, 3952 s
   PASS  routing      6 of 6 items passed, 4034 s
   PASS  gatesim      24 of 24 items passed, 4165 s
   PASS  drc          3 of 3 items passed, 5374 s
   PASS  mutants      2 of 2 items passed, 5460 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ttsw_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under ``--release`` nothing may be open, and the record check compares the run's figures
with ``runs/signoff.csv``. All 22 figures of ``ttsw_slice_eco`` equalled r12's (setup
+103.5 ps, hold +6.8 ps, 155.1 mW, 124,791 synthesized cells, die 66,838 um2, receive
FIFO peak 2 against its bound of 9). The goals check held the outline to at most
67,000 um2, the line rate to 100 and the FIFO peak to its bound. The frozen check held the
pins, their order and the outline to release 1.0's layout.

The own checks ended with ``signoff: 0 failed``. The bump sites matched the
configuration, the floorplan check passed (57.4% starting utilization, 4.3% SLVT,
6,273 of 144,965 cells), the skew table met all 31 items at SS and FF and all 38 at TT,
the scan shift of the final netlist passed all 16 chains (31,885 flops, 14,090 cycles),
and the four-state check found every control output known after each reset.

.. code-block:: text

   Clock trees at slow (6_final.odb)
   core_clk skew (28040 sinks)             39.7        80  met
   core_clk insertion                     288.6       350  met
   lane0 receive spread                    20.5        60  met
   lane2 receive spread                    30.5        60  met
   lane3 transmit spread                   23.9        80  met
   0 of 31 missed

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11, release 1.0
     - r14, release 1.1
   * - Setup slack at SS, func and shift
     - +103.4 ps, +1,789 ps
     - +103.5 ps, +1,790 ps
   * - Hold slack at FF, func and shift
     - +8.3 ps, +8.3 ps
     - +6.8 ps, +6.8 ps
   * - ``core_clk`` skew and insertion at SS
     - 31.5 ps, 287.6 ps
     - 39.7 ps, 288.6 ps
   * - Receive spread, worst lane at SS
     - 30.8 ps (lane 0)
     - 30.5 ps (lane 2)
   * - Transmit spread, worst lane at SS
     - 32.3 ps (lane 2)
     - 23.9 ps (lane 3)
   * - Static drop, VDD and VSS
     - 1.49%, 1.56%
     - 1.48%, 1.55%
   * - Power on the workload at TT
     - 153.9 mW
     - 155.1 mW
   * - Synthesized cells
     - 121,825
     - 124,791
   * - Standard-cell area, starting utilization, SLVT share
     - 22,206 um2, 56.8%, 2.6%
     - 22,677 um2, 57.4%, 4.3%
   * - Die area (goal at most 67,000 um2)
     - 66,838 um2
     - 66,838 um2
   * - Mutants caught, main and control
     - 27 of 30, 18 of 20
     - 27 of 30, 20 of 20
   * - Coverage, lines and branches
     - 96.8%, 95.3%
     - 97.1%, 95.8%
   * - Receive FIFO peak, worst lane
     - not measured
     - 2 entries (bound 9)

Worst paths
-----------

``make worst-paths`` read the final netlist with sign-off's SPEF, one mode and corner a
session, and gave the same paths and slacks as r12. Setup binds in the policer's credit
arithmetic of ``vl_engine``, and hold at the write data of the buffer banks, whose
typical-only views make those figures estimates.

.. list-table:: Worst setup paths into core_clk, func mode at SS
   :header-rows: 1
   :widths: 34 34 16 16

   * - Startpoint
     - Endpoint
     - Launch clock
     - Slack (ps)
   * - ``g_engine[2].u_vl_engine.need[0]$_DFF_P_/QN``
     - ``g_engine[2].u_vl_engine.rmw_result[12]$_DFF_P_/D``
     - core_clk
     - +103.5
   * - ``g_engine[2].u_vl_engine.need[0]$_DFF_P_/QN``
     - ``g_engine[2].u_vl_engine.rmw_result[7]$_DFF_P_/D``
     - core_clk
     - +105.9
   * - ``g_engine[1].u_vl_engine.need_low[4]$_DFF_P_/QN``
     - ``g_engine[1].u_vl_engine.need[23]$_DFF_P_/D``
     - core_clk
     - +107.2
   * - ``g_engine[2].u_vl_engine.need[0]$_DFF_P_/QN``
     - ``g_engine[2].u_vl_engine.rmw_result[5]$_DFF_P_/D``
     - core_clk
     - +108.3
   * - ``g_lane[3].u_egress_port.sync_age[16]$_DFF_P_/QN``
     - ``g_lane[3].u_egress_port.age_diff[32]$_DFF_P_/D``
     - core_clk
     - +108.7

.. list-table:: Worst hold paths into core_clk, func mode at FF
   :header-rows: 1
   :widths: 34 34 16 16

   * - Startpoint
     - Endpoint
     - Launch clock
     - Slack (ps)
   * - ``u_buffer_xbar.g_bank[4].data_q[60]$_DFF_P_/QN``
     - ``u_buffer_xbar.g_bank[4].u_bank.u_macro/wd_in[60]``
     - core_clk
     - +6.8
   * - ``u_buffer_xbar.g_bank[4].data_q[102]$_DFF_P_/QN``
     - ``u_buffer_xbar.g_bank[4].u_bank.u_macro/wd_in[102]``
     - core_clk
     - +8.2
   * - ``u_buffer_xbar.g_bank[4].data_q[11]$_DFF_P_/QN``
     - ``u_buffer_xbar.g_bank[4].u_bank.u_macro/wd_in[11]``
     - core_clk
     - +9.8
   * - ``u_buffer_xbar.g_bank[4].data_q[118]$_DFF_P_/QN``
     - ``u_buffer_xbar.g_bank[4].u_bank.u_macro/wd_in[118]``
     - core_clk
     - +10.0
   * - ``u_buffer_xbar.g_bank[5].data_q[27]$_DFF_P_/QN``
     - ``u_buffer_xbar.g_bank[5].u_bank.u_macro/wd_in[27]``
     - core_clk
     - +10.8

In shift mode the worst setup paths run from ``ring_tx_ready`` and ``sync_time[30]`` at
+6,512 ps and more, and the worst hold paths are the same bank write data as in func mode
(+6.8 ps).

Hand-off
--------

``make handoff RUN_NAME=r14`` wrote the views from this build (manifest at commit 3e18891)
and read them back. The netlist, SPEF and constraints came within 0.1 ps of sign-off's
worst slack in both modes at SS, TT and FF, with 0 faults in all six sessions:

.. code-block:: text

   func   SS  setup     103.5     103.5    -0.0
   func   FF  hold        6.8       6.8    -0.0
   shift  SS  setup    1790.2    1790.1     0.1
   shift  FF  hold        6.8       6.8    -0.0
   model ttsw_slice_slow.lib SS: 0 faults
   model ttsw_slice_typical.lib TT: 0 faults
   model ttsw_slice_fast.lib FF: 0 faults

The block's Liberty, read as a cell at each corner, gave each interface's boundary slack
within 2.1 ps of the flat figure, and ``make handoff-liberty-cases`` saw all eight broken
models fail. ``make integration-tables RUN_NAME=r14`` printed the same tables as r12 but
for the run's name, and they are now in the integration notes.

Proofs
------

``make proofs`` ran on this build's copy of the 1.1 sources. The proof that the frame
reader writes whole frames passed in 1 s, and the proof that the transmit FIFO (four
entries, 1.5 to 4 core clock edges per ``tx_clk`` period) hands them to the lane whole
passed in 83 s. ``make proof-cases`` on the same build saw each proof fail on its broken
inputs (``sof_inside``, ``sof_outside`` and ``whole_frames`` twice). What the proofs cover and leave out is in the verification notes.

DRC
---

Sign-off's own draw passed with no marker beyond the rules that stock blocks break.
``make drc-draws`` then ran seeds 1 to 7 on the final layout, each in a folder of its own
with 2 jobs, and each passed the same way. Together the eight draws checked 470 of the
682 windows (68.9%), the same share as r12's on the same layout, and the tally listed the
212 windows that no draw reached. ``make drc-rest`` had started on those 212 windows when
the machine was lost, and no result of it was kept. The layout was rebuilt from the same
commit and the draws and the stand-in ran again on it as r15, whose record gives the
markers and the windows.

Not checked
-----------

LVS extracted no devices, since ASAP7 has no LVS deck. The SRAMs' paths, power and drop
are estimates from typical-only views and the specification's power per macro. Two
receive paths are reached by no run at the pins (plan and verification notes). The ring
egress's RC queue drops short RC frames from four lanes beside long ring frames, counted.
A TT or RC frame with a ring destination finds room on three lanes at once, not four, on
a buffer filled by BE traffic. Three mutants survive, each listed with its reason. The
proofs hold the transmit FIFO's reset handshake sound only for a ``core_clk`` of 1.5 to 4
times ``tx_clk``. They take the FIFO with four entries in place of 16 and each
synchronizer as two plain flops, so bits that resolve a cycle apart are not covered, and
a proof of the full data order through the FIFO did not finish.
