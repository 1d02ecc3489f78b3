Integration notes
=================

Four slices make the sixteen-port switch. They sit side by side on the ring, each with
its own quad PHY to the west, and share the core clock, the AHB fabric and the chip time
base. This page lists what the chip around a slice must provide.

Ring
----

Connect ``ring_tx_*`` of slice s to ``ring_rx_*`` of slice s+1 (mod 4), including
``first`` and ``last``, and ``ring_rx_ready`` back to ``ring_tx_ready``. The ports are timed
to ``core_clk`` with 430 ps of input and 480 ps of output delay from the mean clock
arrival, so the wires between two slices, with their flops at the pins, must fit
in what remains of the 1.0667 ns cycle. The core clock tree of the chip must give the
slices the same mean arrival within the uncertainty of 30 ps.

Tie ``slice_id[1:0]`` of slice s to s. It decides which four bits of a destination mask
the slice owns, and it must never change while the slice runs.

Time base
---------

``sync_time`` must be the same in every slice, count core cycles and wrap at the schedule
cycle, the value written to ``CYCLE_LEN`` in every slice. A slice takes the schedule phase
from ``sync_time`` alone, so a slice that was reset finds its windows again without
software. ``sync_corr`` is the compression master's correction in signed core cycles; the
chip's clock synchronization applies it to ``sync_time``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Input
     - Requirement
   * - ``core_clk``
     - 937.5 MHz from the chip PLL, six times the 156.25 MHz line reference
   * - ``laneI_rx_clk``
     - The PHY's recovered clock of lane I, 312.5 MHz within 100 ppm
   * - ``tx_clk``
     - The PHY's transmit PLL, 312.5 MHz
   * - ``hclk``
     - The AHB fabric clock, 250 MHz
   * - Resets
     - One per domain, active low, any length; each may be asserted alone at any time

All clocks are asynchronous to each other. Every reset is synchronized inside the slice,
and ``test_mode`` bypasses those synchronizers.

PHY
---

The lane pins are on the west edge in the PHY's order, lane 0 at the north. For each lane
from north to south: ``rx_ctrl[3:0]``, ``rx_data[31:16]``, ``rx_clk``, ``rx_data[15:0]``,
``tx_data[31:16]``, ``tx_fwd``, ``tx_data[15:0]``, ``tx_ctrl[3:0]``. ``tx_clk`` sits between
lanes 1 and 2. The PHY must capture transmit data on the rising edge of ``laneI_tx_fwd``,
which lies in the middle of the data eye.

Power and test
--------------

The slice has one supply pair, VDD and VSS, fed from the chip's M9 bumps on a 40 um pitch.
The slice's M9 straps are 2 um wide and stand every 3 um, VDD and VSS in turn, so a bump
pad of 16 um lands on two or three straps of its rail wherever the chip's bump grid falls.
The drop inside the slice is held within 2% of the supply, counted from bumps at VDD
x 12.3 + 40k, y 12.3 + 40j and VSS 20 um further in both directions, so the chip's own
share of the drop must be budgeted on top of it. In scan shift, drive
``scan_en`` and ``test_mode`` high and clock every domain at 100 MHz. The 16 chains are
listed in the implementation notes with their domains and lengths.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` after a sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``ttsw_slice.gds``, ``ttsw_slice.def``
     - The routed layout, with the SRAMs as the kit's abstract cells
   * - ``ttsw_slice.v``
     - The final netlist, without filler and tap cells
   * - ``ttsw_slice.lef``
     - The abstract, pins on M4 and M5 at the edges and the supply on M9
   * - ``ttsw_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models at SS, TT and FF, written one corner a session from the extracted
       parasitics and the functional constraints, without input drivers
   * - ``ttsw_slice.spef``
     - The extracted parasitics (the kit's extraction rules have one corner)
   * - ``ttsw_slice_*.sdc``
     - The constraints of both modes and of the layout

The SRAMs have typical views only, so paths through them in the models are estimates.

Lane skew
---------

Measured by ``make skew-table`` on the routed database of run r08, with sign-off's
extracted parasitics. Receive is the spread of data-minus-clock delay from pin to capture
flop across a lane's 36 bits (budget 60 ps). Transmit is the spread among a lane's 36 bits
and its forwarded clock at the pins (budget 80 ps).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Lane
     - Receive SS (ps)
     - Receive TT (ps)
     - Receive FF (ps)
     - Transmit SS (ps)
     - Transmit TT (ps)
     - Transmit FF (ps)
   * - 0
     - 3.8
     - 2.9
     - 2.5
     - 55.3
     - 38.2
     - 30.1
   * - 1
     - 13.9
     - 8.3
     - 5.5
     - 56.7
     - 38.1
     - 29.6
   * - 2
     - 4.2
     - 3.1
     - 2.6
     - 47.4
     - 34.6
     - 28.9
   * - 3
     - 2.4
     - 1.6
     - 1.5
     - 54.4
     - 37.8
     - 30.1
