r12: release 1.1, the functional ECO, signed off on a clean checkout
====================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 6d800f1.
make built release 1.0 unpatched in ``build/frozen`` (its DEF and netlist have the same MD5
as run r11's), applied ``eco/release_1_1.patch`` to a copy of the sources, and took the
ECO from synthesis to GDS inside 1.0's outline. The sign-off command was then killed by
the kernel for want of memory, 36 minutes in, while seven DRC draws and a trial of our own
DRC stand-in ran beside it with over 40 GB between them. The project's own checks of the
same make run went on and passed. The command was then run again alone on the same build,
``signoff run signoff/ttsw_slice_eco.toml --out build/signoff -j 4 --record``, and the
skew table again on its parasitics. Its lines are below.

.. list-table::
   :header-rows: 1

   * - Change since r10
     - Why
   * - Receive write register, one page in hand per lane, admission without waiting for
       the previous close, lanes ahead of the ring at the allocator
     - a word took 14 cycles against the lane's 12, and the header path up to 29 cycles
       at the allocator (review rows C3 and D1)
   * - BE pages one at a time against a floor of 124
     - four TT frames on a BE-filled buffer found room for two (``congestion``)
   * - Assertions on a full receive FIFO, the bank wait and the table waits, and
       ``RX_FIFO_PEAK``
     - bounds stated and not measured
   * - Setup repair after placement keeps every buffer
     - a trial layout lost ``scan_in[4]``'s port buffer, and sign-off's electrical check
       failed on it (``1 ports meet logic with no buffer or pad between: scan_in[4]``)

Placement and global route
--------------------------

The new netlist was judged at placement and global route before this run, on a trial
layout of the same RTL, and the run repeated it exactly. Synthesis gave 124,791 cells,
2,966 more than r10, of which 1,948 are in the four receive ports, 239 in the registers
and 468 at the top. Setup slack of ``core_clk`` was +67.8 ps after placement and +51.0 ps
at SS after the clock trees (flow's estimates). Global route ended with 15 tracks of
overflow on 15 gcell edges (r10: 2), none short of tracks, and the detailed router left no
violation. The congestion picture (``doc/congestion_placed.png``) shows the street and the
bank channels as before. The repair after routing found nothing to do: setup +9.2 ps at
SS and hold +11.7 ps at FF on the flow's extraction, no cell added or resized and no net
routed again, in 111 s.

A first trial of the ECO kept the flow's setup repair as it was. It took 2,531 buffers
out, among them the port buffer of ``scan_in[4]``, whose chain's first flop then met the
port directly. Setup repair after placement now keeps every buffer in the ECO, which
also gave +67.8 ps at placement where the trial had +19.9 ps. The frozen build keeps the
repair it was built with, and still rebuilds 1.0 bit for bit.

Sign-off
--------

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 724 s
   PASS  crossings    10 of 10 items passed, 934 s
   PASS  coverage     3 of 3 items passed, 1804 s
   PASS  electrical   13 of 13 items passed, 2618 s
   PASS  slack        42 of 42 items passed, 2633 s
   PASS  ir           2 of 2 items passed, 3507 s
   PASS  bench        21 of 21 items passed, 3827 s
   PASS  routing      6 of 6 items passed, 5017 s
   PASS  gatesim      24 of 24 items passed, 5126 s
   PASS  drc          3 of 3 items passed, 5940 s
   PASS  mutants      2 of 2 items passed, 6110 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ttsw_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check holds the pins, their order and the outline to release 1.0's layout. The
goals check holds the outline to its goal (``die_area_um2`` 66,838 against at most
67,000), the line rate to 100 and the receive FIFO peak to its bound (2 against 9). The
mutants check caught 27 of 30 in its main draw and 20 of 20 in control logic. The record
check wrote 20 figures of ``ttsw_slice_eco`` to ``runs/signoff.csv``.

The project's own checks ended with ``signoff: 1 failed``, the failure being the killed
command. The bump sites matched the configuration, the floorplan check passed (57.4%
starting utilization, 4.3% SLVT), the skew table met all 31 items at SS and FF and all 38
at TT, the scan shift of the final netlist passed all 16 chains (31,884 flops, 14,090
cycles), and the four-state check found every control output known after each reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r12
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
   * - Standard-cell area
     - 22,206 um2
     - 22,677 um2
   * - Starting utilization, SLVT share
     - 56.8%, 2.6%
     - 57.4%, 4.3%
   * - Mutants caught, main and control
     - 27 of 30, 18 of 20
     - 27 of 30, 20 of 20
   * - Coverage, lines and branches
     - 96.8%, 95.3%
     - 97.1%, 95.8%
   * - Bench runs, simulator time together
     - 12 runs, 11.3 s
     - 12 runs, 13.7 s
   * - Receive FIFO peak, worst lane
     - not measured
     - 2 entries (bound 9)

Worst paths
-----------

``make worst-paths`` read the final netlist with sign-off's SPEF, one mode and corner a
session. Setup still binds in the policer's credit arithmetic of ``vl_engine``, and hold at
the write data of the buffer banks, whose typical-only views make those figures
estimates. The new receive write path is not among the worst.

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

Hand-off
--------

``make handoff RUN_NAME=r12`` wrote the views and read them back. The netlist, SPEF and
constraints came within 0.1 ps of sign-off's worst slack in both modes at SS, TT and FF,
with every endpoint timed in one mode or both. The block's Liberty, read as a cell at each
corner, gave each interface's boundary slack within 2.1 ps of the flat figure, with 0
faults at SS, TT and FF, and ``make handoff-liberty-cases`` saw all eight broken models
fail.

Receive spread
--------------

``make lane-spread`` takes a lane's bits apart, data and clock path, with sign-off's
parasitics. On r10's layout lane 0's 30.8 ps came from one BUFx2 hold buffer (30.2 ps at
SS) that the hold repair after global route added to 12 of its 36 bits, those at the two
ends of the flop column, whose clock came about 1.5 ps later and which were first to fall
under the repair's 15 ps margin at FF. Their setup slack of about 1.35 ns let it add a
whole buffer.

On r12's layout the same thing sets every lane's spread. Lane 0 is at 20.5 ps at SS: its
latest bit (``lane0_rx_data[11]``) has four BUFx2 hold buffers and its earliest
(``lane0_rx_data[15]``) three, the last a BUFx4, and the clock paths of the two differ by
0.5 ps. Lane 2, the worst at 30.5 ps, has eight bits with a fourth hold buffer. At FF the
two lanes are at 9.2 and 13.5 ps. The budget is 60 ps, and every bit keeps over 60 ps of
hold slack at SS, so no fix was made. Holding the receive nets out of hold repair after the
clock trees would bring the spread to a few picoseconds, and would leave a late hold miss
on them to the repair after routing alone.

DRC
---

``make drc-draws`` ran seven more draws of sign-off's drc check on the final layout, seeds
1 to 7, each in a folder of its own with 2 jobs, beside the sign-off run. Each passed, with
no marker beyond the rules that stock blocks break. Together with sign-off's own draw they
checked 470 of the 682 windows (68.9%). The draw favours windows that hold many
signal wires, so the windows over the SRAMs come about a hundred times less often. A count
of the wires per window of r10's layout put the share near 80% after 15 draws and 87% after
30, so the 95% that was asked for is out of reach of further draws, and the item stands in
``signoff/pending`` as a limit of the command.

``make drc-rest`` ran the flow's own ASAP7 deck on each of the 229 windows that the seven
seeds missed, on a clip of the window with a 2 um margin and the tap cells within the
latch-up rule's reach, 8 at a time, in 21 minutes:

.. code-block:: text

   229 windows run, 934 markers in them, 158 s longest and 43 s mean per window
     GATE.S.1 64
     M4.S.3 16
     M4.S.4 2
     M4.S.5 561
     M5.S.5 245
     V4.M5.AUX.2 46
   drc-rest PASS

Every rule it found is one that the draws on the same layout also showed and sign-off
judged as one that stock blocks break. With it, every window of the die was checked by a
draw or by the stand-in. The stand-in is weaker than sign-off's check: its deck is the
flow's, which raises none of the LIG, M1.S.2 and via AUX.2 markers that sign-off's deck
shows on the same windows, it draws no SRAM pins from their LEF, and it does not judge
stock rules itself. It was seen to fail on two M2 bars 5 nm apart planted in a window
(``FAIL: rule M2.S.1``), on a missing deck, on a deck that stops and on a time-out.


Not checked
-----------

The release run of 1.1 (``--release`` on a clean checkout of the release commit) was not
made in this run. LVS extracted no devices. The SRAMs' paths, power and drop are estimates
from typical-only views and the specification's power per macro. Two receive paths are
reached by no run at the pins (plan and verification notes). The ring egress's RC queue
drops short RC frames from four lanes beside long ring frames, counted; the interface
allows it and no throughput is specified for it. A TT or RC frame with a ring destination
finds room on three lanes at once, not four, on a buffer filled by BE traffic. Three
mutants survive, each listed with its reason.
