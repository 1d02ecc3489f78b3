r09: transmit budget in the layout, repair after routing
=========================================================

This run starts from the layout of r08, rebuilt from the same RTL (commit 4fd7318, six
banks), and changes two things in layout commit b66ff17: the layout constraints hold each transmit pin to the
lane budget, so that the launch nets need no protection from repair, and a repair stage
runs between detailed routing and the final views. The floorplan, pins, supply mesh,
placement (the same DEF) and clock trees come out as in r08. The layout steps ran on 6
threads.

Cause
-----

Hold repair at global route had put about 240 ps of buffers at SS between each launch
flop and its pin in the first layout of r08, although the pins have far more hold than
the margin. Since then the nets were kept from repair. We suspected the corners, since
with several corners in one session a generated clock's latency can take another
corner's. The timer does not do that here. On the global-routed database of r08 the
forwarded clock has the same latency at FF whether SS is loaded too or not, and
``lane0_tx_data[0]`` reads the same hold:

.. code-block:: text

   SS and FF loaded, corner fast:  202.4 1802.4   clock network delay (propagated)
                                   340.2   slack (MET)
   FF alone:                       202.4 1802.4   clock network delay (propagated)
                                   340.2   slack (MET)
   SS and FF loaded, corner slow:  360.8 1960.8   clock network delay (propagated)
                                   296.4   slack (MET)

We then ran the route stage's repair by hand on the tree's database of r08, with the
launch nets freed. It found 516 ends under the hold margin of 15 ps, none of them a
transmit pin, and still put two hold buffers in front of 90 pins and three in front of
54. On ``lane0_tx_data[0]`` they added 149 ps at SS, and setup against the
PHY's window fell from 281.5 to 56.3 ps. The same repair with FF alone put nothing
there, and nor did it with SS and FF when told to keep no slack in hand at ends that
meet the margin. So the repair pads ends that already meet hold, as far as their setup
slack allows, and with SS loaded it pads far more. The PHY's window of 1.2 ns either side
leaves a transmit pin about 300 ps of setup for that, which says nothing of the 80 ps
budget between the pins of a lane.

Fix
---

Once the tree is built, the layout constraints also hold every data and control pin
within 80 ps of its forwarded clock's falling edge, which the same ``tx_clk`` edge
launches, with no uncertainty. Sign-off's modes are unchanged. The launch nets are no
longer dont_touch. The buffers that take the scan loads off the launch flops stay.

The check compares early data with the late clock and the other way round, so it is
stricter than the spread. On the global routes of r08 the data came up to 8 ps too early
for it at SS, and repair now puts one or two buffers in front of each pin (3,883 hold
buffers at the tree against 3,714 in r08). On the final layout the budget
keeps 8.0 ps of setup and 25.7 ps of hold at SS on the worst pin.

The repair after routing (``make eco``) extracts the routed layout, repairs slew, load and
setup in a session that loads SS alone, hold in one that loads FF alone, and reads SS
again at the end. Its hold margin is -0.1 ps. At 0 it padded ends that met hold too (102
buffers and 201 resized cells for six misses on this layout), and at -1 ps one end was
left at -1.1 ps after routing.

.. code-block:: text

   step     corner WNS setup  TNS setup missed  WNS hold   TNS hold missed   slew    cap
   before   slow        8.0        0.0      0      20.8        0.0      0      1      0
   setup    slow        8.0        0.0      0      20.8        0.0      0      0      0
     cells added          0, cells resized 1, nets rerouted 2
   before   fast       48.8        0.0      0      -5.0      -12.6      6      0      0
   hold     fast       48.8        0.0      0       0.0        0.0      0      0      0
     cells added          0, cells resized 8, nets rerouted 16
   check    slow        8.0        0.0      0      25.7        0.0      0      0      0
   ECO stage: 163 s

On the r08 layout itself the stage took 160 s and changed nothing at SS. At FF it added
one HB1xp67 and resized four cells for two misses (-3.2 ps, TNS -5.0 ps), which left
+2.2 ps, and routed 10 nets again without a router violation. Both misses are under the
layout constraints, which time the shift paths with the functional clocks.

Results
-------

The spreads are from ``scripts/clock_report.tcl`` on the final database with sign-off's
extraction of each layout. Every other item of that report was met too (core skew 33.0 ps
and insertion 286.2 ps at SS, receive spread at most 12.7 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Transmit spread at SS
     - 47.4 to 56.7 ps
     - 19.0 to 22.1 ps
   * - Transmit spread at TT
     - 34.6 to 38.2 ps
     - 13.6 to 16.5 ps
   * - Transmit spread at FF
     - 28.9 to 30.1 ps
     - 11.8 to 15.1 ps
   * - Cells from launch flop to pin
     - inverter and port buffer
     - inverter, one or two buffers, port buffer
   * - Standard-cell area
     - 21,783 um2
     - 21,793 um2
   * - Rebuild from synthesis to GDS
     - 5 to 6 min on 8 threads
     - 8 min on 6 threads, the repair stage included

Sign-off's slack, electrical and clocks checks were started on the final layout in both
modes at SS, TT and FF (``signoff run --only slack,electrical,clocks``, 2 jobs). Slack and
electrical passed after about 30 minutes. The clocks check had not ended when this record
was written.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1718 s
   PASS  slack        42 of 42 items passed, 1722 s

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r08
     - r09
   * - Setup slack, func at SS
     - +67.9 ps
     - +115.5 ps
   * - Hold slack, func at FF
     - +5.2 ps
     - +4.0 ps
   * - Hold slack, shift at FF
     - +3.5 ps
     - +4.0 ps

The worst setup path of r08 (``rmw_len`` to ``need_high`` in vl_engine 0) came out
better in this build, and the worst is now a path of vl_engine 1. We did not trace why.

Not checked
-----------

The rest of sign-off (clocks, DRC, LVS, drop, routing trace, gate-level simulation and
the record) has not judged this layout, and ``runs/signoff.csv`` still holds the figures of
r08. The router reported no violation after the repair's route.
