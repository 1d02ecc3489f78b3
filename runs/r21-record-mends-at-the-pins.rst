r21: record run of release 1.2 with the mends at the pins
=========================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
6d3602e. It lays out release 1.2 again after six mends at the pins: TT ageing from a
free-running count, the TT choice in a window's first cycle, short bad frames counted in
``rx_errors``, the window gate on the lane's true time, at most two frames of a lane past
its queues, and a crossing FIFO reset step that keeps each pointer until the other side
holds. make built release 1.1 from commit 3e18891 as the frozen reference (final DEF MD5
3f476d02, as in r14, r15, r19 and r20), took the tree from synthesis to GDS, ran the
sign-off command with every check, and ran the project's own checks. The whole run took
88 minutes. It wrote its 21 figures into ``runs/signoff.csv`` under ``ttsw_slice``.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 239 s
   PASS  crossings    10 of 10 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 646 s
   PASS  lvs          7 of 7 items passed, 956 s
   PASS  coverage     3 of 3 items passed, 1077 s
   PASS  slack        42 of 42 items passed, 1339 s
   PASS  power        9 of 9 items passed, 1506 s
   PASS  bench        21 of 21 items passed, 1948 s
   PASS  ir           2 of 2 items passed, 2580 s
   PASS  clocks       46 of 46 items passed, 2834 s
   PASS  gatesim      24 of 24 items passed, 3296 s
   PASS  drc          3 of 3 items passed, 4173 s
   PASS  mutants      2 of 2 items passed, 4294 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ttsw_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The checkout lay beside the specification's lock, so the lock check ran this time (r20
had nothing to compare). The bench and gatesim checks ran the five new parts at the pins
(``tt_ageing``, ``tt_open_window``, ``short_bad_frames``, ``window_gate``,
``tx_reset_burst``) on the RTL and on the netlists, with no pending row left. Their
failures on the RTL before the mends are in the verification notes, Results.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before the mends (r20)
     - After (r21)
   * - Setup at SS, func and shift
     - +54.2 ps, +1,792 ps
     - +48.9 ps, +1,795.5 ps
   * - Hold at FF, func and shift
     - +10.5 ps, +10.5 ps
     - +11.7 ps, +7.2 ps
   * - Logic power on the workload at TT
     - 31.44 mW
     - 31.12 mW
   * - Power on the workload at TT
     - 137.63 mW
     - 137.32 mW
   * - Static IR drop, worst rail
     - 1.54%
     - 1.53%
   * - Synthesized cells, placed cells
     - 101,120, 130,590
     - 100,917, 130,592
   * - Registers, clock gates
     - 31,899, 654
     - 31,863, 654
   * - Wire length
     - 1.238 m
     - 1.228 m
   * - Global route overflow, routing violations
     - not read, 0
     - 63 tracks, 0
   * - ``core_clk`` skew and insertion at SS
     - 40.7 ps, 319.6 ps
     - 53.3 ps, 336.9 ps
   * - Worst receive and transmit spread
     - 30.2 ps, 24.2 ps
     - 30.3 ps (lane 0, SS), 22.1 ps (lane 3, SS)
   * - Receive FIFO peak on ``worst_case``
     - 2 entries
     - 1 entry
   * - Mutants, coverage
     - 27 of 30, 20 of 20; 97.1%, 95.8%
     - 27 of 30, 19 of 20; 97.1%, 95.9%

Setup margin fell by 5 ps and ``core_clk`` insertion rose by 17 ps to 336.9 ps, 13 ps
inside the 350 ps limit. The mends leave the netlist about the same size (203 fewer
cells, 36 fewer registers), but the placement and the trees are new. We did not trace the
change to single paths. The insertion is the figure to watch in the next layout. The
hold figure of the shift mode at FF, 7.2 ps, is counted after the 10 ps hold uncertainty,
on a scan input (see below).

The mutant draw has one new control survivor, in the crossing FIFO's new handshake:

.. code-block:: text

   survivor 92 (control): rtl/cdc_fifo.v:50: g_lane[3].u_rx_fifo.w_settle[0] stuck at 1

The slice's bench runs its synchronizers without delay, so a request that stays up one
lane cycle less after the reset cannot be seen there. The verification notes say what
tests it. The three survivors of the main draw are those of r12 and r20.

Own checks
----------

The own checks ended with ``signoff: 0 failed``:

.. code-block:: text

   Bump sources: VDD, 48 bumps on 36 M9 straps
   Threshold voltages: 6507 of 130592 cells SLVT (5.0%)
   Floorplan: core 215.14 x 300.24 um, filled 54.1% by the synthesized netlist and macros
   Floorplan check: settings, macros, keep-outs, pins and chains meet the plan
   Clock trees at slow (6_final.odb)
   core_clk skew (27972 sinks)             53.3        80  met
   core_clk insertion                     336.9       350  met
   lane0 receive spread                    30.3        60  met
   lane3 transmit spread                   22.1        80  met
   0 of 31 missed
   scan shift: all 16 chains passed, 14055 cycles
   xcheck: every control output known from 102.0 ns to 4553.4 ns

The skew table met every item at SS, TT and FF. The scan shift of the final netlist took
all 31,849 scan flops through the 16 chains. The scan stitching of commit f65c666 ends
no chain on a synchronizer's first stage, and the crossings check passed on it.

After the run
-------------

On the same build:

- ``make power-breakdown``: flops 17.30 mW, clock gates 0.32, clock tree 10.24, gates and
  multiplexers 3.26, 31.12 mW without the SRAMs.
- ``make idle-window`` found the same stretch without frames as before (last frame at
  38,757.1 ns, end at 40,298.2 ns), so the idle configuration stands.
- ``make idle-power``: 133.99 mW, and 27.91 mW without the SRAMs (r20: 28.11).
- ``make handoff``: every view written, and the read-back found no fault in either mode at
  SS, TT or FF. It matched sign-off in the functional mode and came within 1.4 ps of it in
  shift mode. The block's Liberty lay within 2.2 ps of the flat netlist at every
  interface and corner.
- ``make sram-hold``: +16.0 ps against the 14.4 ps rise of hold from TT to FF, at
  ``g_engine[3].u_vl_engine.u_desc.u_macro/addr_in[4]``, 1,672 inputs in each mode (r20:
  +23.4 ps in sign-off's timing table).
- ``make gate-enables``: all 654 enables timed in both modes at every corner, worst setup
  +212.5 ps at SS and worst hold +54.0 ps at FF.
- ``make drc-draws`` and ``make drc-rest``:

.. code-block:: text

   build/signoff: 137 clips on 137 grid cells, drc pass, 0 markers judged, 107262 in all
   distinct grid cells over 8 draws: 465 of 682 (68.2%)
   windows in no draw: 217
   217 windows run, 650 markers in them, 108 s longest and 30 s mean per window
   drc-rest PASS

Every rule that the stand-in found (GATE.S.1, M4.S.3, M4.S.4, M4.S.5, M5.S.5 and
V4.M5.AUX.2) is one that the draws on the same layout also showed.

``make handoff-cases`` and ``make handoff-liberty-cases`` failed on each of their broken
inputs, as they must. ``make worst-paths`` gave the worst setup path of the functional
mode at SS and the worst hold path of the shift mode at FF:

.. code-block:: text

   g_engine[2].u_vl_engine.cap[0]  ->  g_engine[2].u_vl_engine.rmw_result[3]      +48.9 ps
   scan_in[9]  ->  g_lane[3].u_tx_fifo.storage[0][36] (SI)                        +7.1 ps

The setup path is the policer's bucket update. The shift-mode hold figure is the scan
input into the first flop of its chain.
