r11: release 1.0
================

This run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
ed66b34, which holds the figures that r10 recorded. It rebuilt the design from synthesis
to GDS, ran the whole sign-off in both modes at SS, TT and FF with the release bars, then
the project's own checks. The checkout rebuilt the same synthesized netlist, final DEF and
final netlist as r10 (equal MD5 sums), and the repair after routing again changed nothing.
The run took 97 minutes. Release 1.0 is this commit and this run.

Sign-off
--------

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 1142 s
   PASS  bench        21 of 21 items passed, 1842 s
   PASS  slack        42 of 42 items passed, 1842 s
   PASS  coverage     3 of 3 items passed, 2053 s
   PASS  clocks       46 of 46 items passed, 3642 s
   PASS  routing      6 of 6 items passed, 3660 s
   PASS  ir           2 of 2 items passed, 3853 s
   PASS  gatesim      24 of 24 items passed, 4151 s
   PASS  drc          3 of 3 items passed, 5176 s
   PASS  mutants      2 of 2 items passed, 5336 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ttsw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under ``--release`` nothing may be open, and the record check compares the run's main
figures with ``runs/signoff.csv`` within 2%. All 16 items of the record check passed, every figure equal to the recorded one.

The project's own checks ended with ``signoff: 0 failed``: the bump sites matched, the
floorplan check passed, the skew table met every item at SS, TT and FF with the same
figures as r10, the scan shift passed all 16 chains and the four-state check passed.

Figures before and after closure
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08, first sign-off
     - r11, release 1.0
   * - Setup slack, func at SS
     - +67.9 ps
     - +103.4 ps
   * - Hold slack at FF, func and shift
     - +5.2 ps, +3.5 ps
     - +8.3 ps, +8.3 ps
   * - Transmit spread, worst lane at SS
     - 56.7 ps
     - 32.3 ps
   * - Receive spread, worst lane at SS
     - 13.9 ps
     - 30.8 ps
   * - Static drop, VDD and VSS
     - 1.49%, 1.56%
     - 1.49%, 1.56%
   * - Power on the workload at TT
     - 154.0 mW
     - 153.9 mW
   * - Die area (goal at most 67,000 um2)
     - 66,838 um2
     - 66,838 um2
   * - Mutants caught, main and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - DRC windows checked
     - 137 of 682
     - 393 of 682 (r10's five draws on this layout)
   * - Releases lost in a pile-up of queue-full drops
     - 265 to 286 pages
     - none
   * - Longest bank wait of a lane, by the arbitration
     - 55 cycles
     - 9 cycles

The worst paths and the hand-off read-back were taken on r10's build of the same layout,
and are in the record of r10 and in the integration notes.

Not checked
-----------

289 of the 682 DRC windows were in no draw. LVS extracted no devices. The SRAMs' paths,
power and drop are estimates from typical-only views and the specification's power per
macro. The drop is static. A receive FIFO overflow is possible in principle when every
writer asks the page allocator at once, and no run reached it. The Liberty models of the
hand-off are not read back by a script.
