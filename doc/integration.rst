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
The drop inside the slice is held within 2% of the supply, counted from those bumps, so
the chip's own share of the drop must be budgeted on top of it. In scan shift, drive
``scan_en`` and ``test_mode`` high and clock every domain at 100 MHz. The 16 chains are
listed in the implementation notes with their domains and lengths.
