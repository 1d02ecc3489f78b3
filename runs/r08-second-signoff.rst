r08: reset bypass, port buffers, supply mesh and transmit skew
==============================================================

This run takes the fixes of r07 and three more found on the way, on the RTL of commit
4fd7318 (the reset bypass from kit cells, six banks). It was made in three layouts. Each
rebuild from synthesis to GDS took 5 to 6 minutes on 8 threads.

The first layout (layout commit da82c1c) had the reset bypass, a buffer at every port,
the lane inputs held to the tester's hold in the layout, and a mesh of 7 um M9 and 2 um
M8 straps. Its sign-off run was stopped after 54 minutes, once the checks below had
answered. Slack passed in both modes at every corner (42 of 42 items), with setup
+45.1 ps at SS and hold +8.6 ps (func) and +4.7 ps (shift) at FF.

.. list-table::
   :header-rows: 1

   * - Finding on the first layout
     - Seen by
     - Fix
   * - ``scan_in[4]`` meets a flop with no buffer
     - sign-off, electrical
     - the RTL leaves the scan inputs unread, so port buffering gave them none; the
       stitch now adds a buffer beside each chain's first flop
   * - The Gray pointer synchronizers take a clear from the other side's reset request
     - sign-off, crossings
     - the request flops and their synchronizers are named under ``gated_by``
   * - 42 markers of M9.W.5, the deck's 2 um maximum width
     - the DRC windows of the stopped run
     - M9 straps of 2 um every 3 um, VDD and VSS in turn
   * - Transmit spread 188 to 198 ps at SS, 120 to 126 at TT, 84 to 87 at FF
     - our clock report, with the run's extraction
     - see below

*Transmit spread.* Hold repair at global route put eight buffers (about 240 ps at SS)
between each launch flop and its pin. Sign-off reads more than 200 ps of hold at those
pins at every corner, and the same repair run by hand on the tree's database left them
alone, so the cause inside the flow's step was not found. The nets from each launch flop
to its pin are now kept from repair, as the forwarded clock's were. That left 122 to
149 ps at SS. The forwarding flop on the falling edge drove the next lane's forwarding
flop as its scan input, 75 um away, and with that wire its clock-to-output was 160 to
183 ps against 93 to 108 for the flop on the rising edge. The last launch flop of each
lane had the same fault and came out 70 ps late. A buffer beside each of these flops now
takes its scan loads.

.. list-table::
   :header-rows: 1

   * - Transmit spread (ps)
     - SS
     - TT
     - FF
   * - First layout
     - 188 to 198
     - 120 to 126
     - 84 to 87
   * - Launch nets kept from repair
     - 122 to 149
     - 82 to 98
     - 61 to 72
   * - Scan loads behind a buffer
     - 47.4 to 56.7
     - 34.6 to 38.2
     - 28.9 to 30.1

The spreads come from ``scripts/clock_report.tcl`` on the final database, the first and
last rows with sign-off's extraction and the middle row with the flow's own, which uses
the same rules.

*Static drop.* The drop solver that sign-off uses, run by hand with the power per
instance of r07, read 1.55% (VDD) and 1.61% (VSS) on the first layout and 1.49% and 1.55%
on the last one.

Sign-off of the last layout
---------------------------

The last layout (layout commit 5fe8a23, the same RTL) was signed off whole, in both modes
at SS, TT and FF, with 4 jobs and ``--record``. It took 86 minutes, some of them beside
the CI run and a clean rebuild of the same commit. A clean checkout of that commit
rebuilt the same DEF and synthesized netlist.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 365 s
   PASS  bench        20 of 20 items passed, 401 s
   PASS  coverage     3 of 3 items passed, 1082 s
   PASS  ir           2 of 2 items passed, 2522 s
   PASS  electrical   13 of 13 items passed, 2552 s
   PASS  slack        42 of 42 items passed, 2562 s
   PASS  gatesim      22 of 22 items passed, 4037 s
   PASS  clocks       46 of 46 items passed, 4203 s
   PASS  drc          3 of 3 items passed, 4939 s
           note: the deck ran on 137 of the die's 682 windows; --seed draws others
           note: 106818 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5176 s
   SIGNOFF PASS ttsw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Setup slack, func at SS
     - +26.6 ps
     - +67.9 ps
   * - Hold slack, func at FF
     - +0.0 ps
     - +5.2 ps
   * - Hold slack, shift at FF
     - -12.0 ps (144 endpoints)
     - +3.5 ps
   * - Static drop, VDD and VSS
     - 3.74%, 4.90%
     - 1.49%, 1.56%
   * - Ports without a buffer
     - 183
     - 0
   * - Transmit spread, worst lane at SS
     - not measured
     - 56.7 ps
   * - Standard-cell area
     - 21,578 um2
     - 21,783 um2
   * - Power on the workload at TT
     - 153.4 mW
     - 154.0 mW

Six mutants survive, the same as before: the round-robin order of two arbiters, an
age-check case, a transmit drain without an end entry, a police request and the gating of
an AHB table access. The project's own checks on this layout: ``make skew-table`` met every item at SS,
TT and FF (core skew 34.9 ps and insertion 286.3 ps at SS, receive spread at most 13.9 ps,
transmit spread at most 56.7 ps), the scan shift of the final netlist passed all 16
chains (30,492 flops), the floorplan check passed with 2.2% SLVT and a starting
utilization of 56.0%, and the bump sites matched the configuration. The bump-site check
had been seen to fail once, while the configuration still held the lists of the
previous grid.

``make signoff`` on a clean checkout of commit c1dfb98 (the same layout and RTL, built
there from synthesis) gave SIGNOFF PASS again, 29 checks with the record now compared
with ``runs/signoff.csv``, and its own checks reported ``signoff: 0 failed``.

Not checked
-----------

The DRC deck ran on 137 of 682 windows. LVS extracted no devices. The SRAMs' paths, power
and drop are estimates from typical-only views and the specification's power per macro.
The drop is static, on the workload's average power.
