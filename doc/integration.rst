Integration notes
=================

Four slices make the sixteen-port switch. They sit side by side on the ring, each with
its own quad PHY to the west, and share the core clock, the AHB fabric and the chip time
base. This page lists what the chip around a slice must provide, and what it gets from
the hand-off.

The figures come from run r21, the record run of release 1.2, with
sign-off's extracted parasitics. Every table names its run. ``make integration-tables
RUN_NAME=r21`` prints the clock, lane, scan, power, drop and read-back tables from the
sign-off output, ``make skew-table`` and ``make handoff-check`` on the same layout, so they
can be pasted again when the run changes. Where the sign-off output holds a timing-only
run, ``POWER_REPORT`` names the ``report.json`` of a whole run for power and drop.

Ring
----

Connect ``ring_tx_*`` of slice s to ``ring_rx_*`` of slice s+1 (mod 4), including
``first`` and ``last``, and ``ring_rx_ready`` back to ``ring_tx_ready``. The port timing
below leaves the wires between two slices, with their flops at the pins, what remains of
the 1.0667 ns cycle after 430 ps of input and 480 ps of output delay. The chip's core
clock tree must give the slices the same mean arrival within the uncertainty of 30 ps.

Tie ``slice_id[1:0]`` of slice s to s. It decides which four bits of a destination mask
the slice owns, and it must never change while the slice runs.

Time base
---------

``sync_time`` must be the same in every slice, count core cycles and wrap at the schedule
cycle, the value written to ``CYCLE_LEN`` in every slice. A slice takes the schedule phase
from ``sync_time`` alone, so a slice that was reset finds its windows again without
software. ``sync_corr`` is the compression master's correction in signed core cycles. The
chip's clock synchronization applies it to ``sync_time``. While a schedule runs, each step must
stay within the limits that the interface document gives under Egress and schedule.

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
     - One per domain, active low, any length. Each may be asserted alone at any time.

All clocks are asynchronous to each other. Every reset is synchronized inside the slice,
and ``test_mode`` bypasses those synchronizers.

The slice's own trees are built and routed. The table gives the insertion delay from each
clock pin to the clock pins of its registers and SRAMs, with the 5% derates of the
constraints. Latest is the last late arrival, and skew is the spread of the late
arrivals. The mean is sign-off's, midway between early and late arrival at the registers
without the SRAMs, and it is the point that the ring, time base and AHB budgets count
from. The chip's tree must allow for this insertion when it balances the slices against
each other and against its own flops.

.. list-table:: Clock insertion delay from the clock pin, run r21
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Clock
     - Corner
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 282.3
     - 336.9
     - 53.3
   * - ``core_clk``
     - TT
     - 214.0
     - 251.5
     - 35.2
   * - ``core_clk``
     - FF
     - 177.9
     - 205.2
     - 26.4
   * - ``lane0_rx_clk``
     - SS
     - 134.5
     - 149.5
     - 6.5
   * - ``lane0_rx_clk``
     - TT
     - 102.4
     - 111.9
     - 5.0
   * - ``lane0_rx_clk``
     - FF
     - 85.4
     - 93.5
     - 7.5
   * - ``lane1_rx_clk``
     - SS
     - 105.0
     - 116.5
     - 4.8
   * - ``lane1_rx_clk``
     - TT
     - 77.2
     - 84.6
     - 2.9
   * - ``lane1_rx_clk``
     - FF
     - 61.8
     - 67.9
     - 3.6
   * - ``lane2_rx_clk``
     - SS
     - 112.0
     - 125.5
     - 5.7
   * - ``lane2_rx_clk``
     - TT
     - 83.9
     - 92.3
     - 4.8
   * - ``lane2_rx_clk``
     - FF
     - 68.7
     - 75.6
     - 6.8
   * - ``lane3_rx_clk``
     - SS
     - 118.5
     - 130.8
     - 4.4
   * - ``lane3_rx_clk``
     - TT
     - 88.7
     - 97.7
     - 5.4
   * - ``lane3_rx_clk``
     - FF
     - 72.9
     - 80.8
     - 8.1
   * - ``tx_clk``
     - SS
     - 126.5
     - 139.9
     - 9.8
   * - ``tx_clk``
     - TT
     - 94.8
     - 106.5
     - 11.1
   * - ``tx_clk``
     - FF
     - 77.6
     - 88.4
     - 12.0
   * - ``hclk``
     - SS
     - 98.2
     - 111.2
     - 10.6
   * - ``hclk``
     - TT
     - 71.0
     - 80.8
     - 9.7
   * - ``hclk``
     - FF
     - 56.2
     - 64.3
     - 9.1

Port timing
-----------

The hand-off constraints state the port budgets below in both modes. Input delays are the
time after the clock edge at which the chip's data arrives at the pin, and output delays
are the time before the next edge that the chip needs the data. Where a budget counts from
the mean arrival, the hand-off SDC names the register nearest that mean at all three
corners as ``-reference_pin``, so the timer adds the slice's own insertion delay. For
example, the mean arrival of ``core_clk`` at SS is 282.3 ps in run r21, so a ring input
must reach its pin within about 712.3 ps of the clock edge at the ``core_clk`` pin.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 22 26 14 13 13 12

   * - Interface
     - Ports
     - Clock
     - Input min, max (ps)
     - Output min, max (ps)
     - Counted from
   * - Receive lanes
     - ``laneI_rx_data``, ``laneI_rx_ctrl``
     - ``laneI_rx_clk``
     - 1,200, 1,700
     -
     - clock pin
   * - Transmit lanes
     - ``laneI_tx_data``, ``laneI_tx_ctrl``
     - ``laneI_tx_fwd``
     -
     - -1,200, 1,200
     - clock pin
   * - Forwarded clocks
     - ``laneI_tx_fwd``
     - ``tx_clk``
     -
     - 0, 0
     - clock pin
   * - Ring
     - ``ring_rx_*``, ``ring_tx_ready``, ``ring_tx_*``, ``ring_rx_ready``
     - ``core_clk``
     - 0, 430
     - 0, 480
     - mean arrival
   * - Time base
     - ``sync_time``, ``sync_corr``
     - ``core_clk``
     - 0, 430
     - 0, 480
     - mean arrival
   * - AHB-Lite
     - ``ahb_*``
     - ``hclk``
     - 0, 1,800
     - 0, 1,600
     - mean arrival

The resets, ``slice_id`` and the scan ports have no clock in this mode. Each is bounded
by a maximum delay of its domain's period (``core_clk`` for ``slice_id`` and scan) with
the hold check removed, and ``scan_en`` and ``test_mode`` are held at 0. In shift mode
every clock runs at 10 ns, and every port, scan ports included, has 0 to 3,000 ps of input
and output delay against the mean arrival of its domain's clock. That is the tester's
budget.

Each input is driven as by a ``BUFx4_ASAP7_75t_L``, and every port is loaded with 10 fF,
the lane pins with 5 fF. The uncertainty is 30 ps for setup and 10 ps for hold on
``core_clk``, 90 and 10 ps on the lane clocks and ``tx_clk``, and 120 and 10 ps on
``hclk``.

PHY
---

The lane pins are on the west edge in the PHY's order, lane 0 at the north. For each lane
from north to south: ``rx_ctrl[3:0]``, ``rx_data[31:16]``, ``rx_clk``, ``rx_data[15:0]``,
``tx_data[31:16]``, ``tx_fwd``, ``tx_data[15:0]``, ``tx_ctrl[3:0]``. ``tx_clk`` sits between
lanes 1 and 2.

On receive, the PHY may change data and control only between 1.2 ns and 1.7 ns after the
rising edge of ``laneI_rx_clk`` at the pin, so they are valid for the other 2.7 ns of the
3.2 ns period. On transmit, ``laneI_tx_fwd`` is ``tx_clk`` inverted and rises 1.6 ns after
the launch edge, in the middle of the data eye. The PHY must capture on that rising edge,
and the data is valid from 1.2 ns before it to 1.2 ns after it.

Inside the slice each lane's bits are held together so that the windows above reach the
PHY. The table gives the spread of each lane against its budget. Receive is the spread of
data-minus-clock delay from the pins to the capture flops across a lane's 36 bits, and
transmit is the spread among a lane's 36 bits and its forwarded clock at the pins.

.. list-table:: Lane skew, run r21
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Lane
     - Direction
     - Budget (ps)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - 0
     - Receive
     - 60
     - 30.3
     - 19.4
     - 13.6
   * - 0
     - Transmit
     - 80
     - 21.9
     - 19.0
     - 18.0
   * - 1
     - Receive
     - 60
     - 14.4
     - 8.8
     - 5.9
   * - 1
     - Transmit
     - 80
     - 21.2
     - 18.3
     - 17.1
   * - 2
     - Receive
     - 60
     - 13.0
     - 8.0
     - 5.4
   * - 2
     - Transmit
     - 80
     - 20.1
     - 17.5
     - 16.5
   * - 3
     - Receive
     - 60
     - 12.8
     - 8.1
     - 5.6
   * - 3
     - Transmit
     - 80
     - 22.1
     - 19.0
     - 17.8

Scan
----

In shift mode, drive ``scan_en`` and ``test_mode`` high before the clocks start, and clock
every domain at 100 MHz, with the tester's port budgets given under port timing. Each
chain stays in one clock domain and runs from ``scan_in[N]`` to ``scan_out[N]``. The scan
flops have only an inverted output, so the data of a chain comes out true or inverted as
the table says. The reset synchronizer flops are not on chains.

.. list-table:: Scan chains, run r21
   :header-rows: 1
   :widths: 10 22 34 14 20

   * - Chain
     - Domain
     - Ports
     - Flops
     - At scan_out
   * - 0
     - ``lane0_rx_clk``
     - ``scan_in[0]``, ``scan_out[0]``
     - 809
     - Inverted
   * - 1
     - ``lane1_rx_clk``
     - ``scan_in[1]``, ``scan_out[1]``
     - 809
     - Inverted
   * - 2
     - ``lane2_rx_clk``
     - ``scan_in[2]``, ``scan_out[2]``
     - 809
     - Inverted
   * - 3
     - ``lane3_rx_clk``
     - ``scan_in[3]``, ``scan_out[3]``
     - 809
     - Inverted
   * - 4
     - ``tx_clk``
     - ``scan_in[4]``, ``scan_out[4]``
     - 572
     - True
   * - 5
     - ``hclk``
     - ``scan_in[5]``, ``scan_out[5]``
     - 91
     - Inverted
   * - 6
     - ``core_clk``
     - ``scan_in[6]``, ``scan_out[6]``
     - 2795
     - Inverted
   * - 7
     - ``core_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 2795
     - Inverted
   * - 8
     - ``core_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 2795
     - Inverted
   * - 9
     - ``core_clk``
     - ``scan_in[9]``, ``scan_out[9]``
     - 2795
     - Inverted
   * - 10
     - ``core_clk``
     - ``scan_in[10]``, ``scan_out[10]``
     - 2795
     - Inverted
   * - 11
     - ``core_clk``
     - ``scan_in[11]``, ``scan_out[11]``
     - 2795
     - Inverted
   * - 12
     - ``core_clk``
     - ``scan_in[12]``, ``scan_out[12]``
     - 2795
     - Inverted
   * - 13
     - ``core_clk``
     - ``scan_in[13]``, ``scan_out[13]``
     - 2795
     - Inverted
   * - 14
     - ``core_clk``
     - ``scan_in[14]``, ``scan_out[14]``
     - 2795
     - Inverted
   * - 15
     - ``core_clk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 2795
     - Inverted

Power and supply
----------------

The slice has one supply pair, VDD and VSS, fed from the chip's M9 bumps on a 40 um
pitch. Its M9 straps are 2 um wide and stand every 3 um, VDD and VSS in turn, so a bump
pad of 16 um lands on two or three straps of its rail wherever the chip's bump grid falls.
Sign-off counts the drop from bumps of VDD at x 12.3 + 40k and y 12.3 + 40j in the die,
and of VSS 20 um further in both directions. The drop inside the slice is held within 2%
of the supply, and the chip must budget its own share on top of it.

.. list-table:: Power on the workload at TT, run r21
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Power (mW)
   * - SRAMs, from their Liberty and the specified power
     - 106.2
   * - Registers
     - 17.3
   * - Clock network
     - 10.6
   * - Combinational logic
     - 3.3
   * - Total
     - 137.3
   * - Leakage, within the parts above
     - 2.7

.. list-table:: Static drop inside the slice, run r21
   :header-rows: 1
   :widths: 34 33 33

   * - Rail
     - Drop (%)
     - Drop (mV)
   * - VDD
     - 1.46
     - 10.2
   * - VSS
     - 1.53
     - 10.7

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` after a sign-off run, and then
reads them back. ``MANIFEST.rst`` there lists every file with the command that made it,
the run and commit it came from, and its MD5 sum.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``ttsw_slice.odb``
     - The routed database, in the router's own format
   * - ``ttsw_slice.def``, ``ttsw_slice.gds``
     - The routed layout, with the SRAMs as the kit's abstract cells
   * - ``ttsw_slice.v``
     - The final netlist, without filler and tap cells
   * - ``ttsw_slice.lef``
     - The abstract, pins on M4 and M5 at the edges and the supply on M9
   * - ``ttsw_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models of the functional mode at SS, TT and FF, written one corner a
       session from the extracted parasitics, without input drivers
   * - ``ttsw_slice.spef``
     - The extracted parasitics (the kit's extraction rules have one corner)
   * - ``ttsw_slice_func.sdc``, ``ttsw_slice_shift.sdc``
     - The constraints of both modes, resolved on the routed trees
   * - ``MANIFEST.rst``
     - The list above with commands, run, commit and MD5 sums

The project's constraints take their reference registers from ``at_mean_arrival``, a
procedure of the sign-off command (``/opt/signoff/sdc.tcl``), which chip integration does
not have. The hand-off SDC is therefore written by the timer after it has read the
project's constraints with that procedure at SS, TT and FF together.
It holds plain SDC commands and names the registers by their netlist names, so it reads
with the netlist's libraries alone.

The kit's SEQ views put a condition on the clock arc of the ICG cells, and with it OpenSTA
passes no clock edge through a gate whose enable or test enable is held at 1. In shift
mode, where ``test_mode`` opens every gate, the registers behind the gates are then
untimed. Read the SEQ views with that condition removed from the ICG cells' clock arc, as
sign-off and our read-back do. ``make handoff`` writes such copies into ``build/liberty/``.

``make handoff-check`` reads the hand-off netlist, SPEF and SDC with the kit's Liberty of
one corner and the SRAMs' views, in a fresh OpenSTA session for each mode and corner. It
fails on a command that does not read, an object that matches nothing, an untimed port, an
endpoint that neither mode times, a negative slack, or a worst slack more than 2 ps from
sign-off's. In run r21 the read-back matched sign-off in the functional mode and came
within 0.1 ps of it in shift mode at TT and FF. In shift mode at SS it was more
pessimistic than sign-off by 1.1 ps on setup and 1.4 ps on hold, inside the 2 ps that the
check allows.
``make handoff-cases`` reads the broken constraints in ``tests/cases/`` and must fail on
each.

.. list-table:: Worst slack of the hand-off read back and of sign-off, run r21
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - Mode
     - Corner
     - Setup, read (ps)
     - Setup, sign-off (ps)
     - Hold, read (ps)
     - Hold, sign-off (ps)
   * - func
     - SS
     - 48.9
     - 48.9
     - 34.6
     - 34.6
   * - func
     - TT
     - 224.9
     - 224.9
     - 21.8
     - 21.8
   * - func
     - FF
     - 290.7
     - 290.7
     - 11.7
     - 11.7
   * - shift
     - SS
     - 1794.4
     - 1795.5
     - 24.9
     - 26.3
   * - shift
     - TT
     - 1831.0
     - 1831.0
     - 14.9
     - 15.0
   * - shift
     - FF
     - 1851.5
     - 1851.6
     - 7.1
     - 7.2



``make handoff-liberty`` reads the block's own Liberty at SS, TT and FF as the one cell of
a small wrapper, in a fresh OpenSTA session for each corner, with the chip's clocks and the
port budgets of the functional hand-off SDC. For each interface (each receive lane against
its own clock, each transmit lane against its forwarded clock, the ring and the time base
on ``core_clk``, AHB on ``hclk``) it sets the worst setup and hold slack of the model
beside that of a flat session of the final netlist with sign-off's SPEF of the same
corner. Both are taken without clock reconvergence pessimism removal, because a Liberty
model cannot carry the credit that the flat session takes where a lane's launch and
forwarded-clock flops share the ``tx_clk`` tree, about 18 ps at SS in run r21. The table
prints it too. The check fails when the model is optimistic by more than 5 ps, or pessimistic by more
than 5 ps plus the gap at its clock input's driver, which drives a lumped pin in the model
and the routed net in the flat session. ``make handoff-liberty-cases`` damages copies of
the model in eight ways (``tests/cases/liberty_*.awk``) and each must fail.

On run r21 the three corners passed with no fault. Model and flat slack lay within 2.2 ps
of each other at every interface and corner. The model was optimistic by at most 0.6 ps,
on the AHB inputs' setup at FF, and was the more pessimistic wherever else they differed
by more than 0.5 ps. The largest gaps were on the time base inputs' setup (2.2 ps at SS,
1.6 ps at TT) and on the transmit lanes' hold (0.7 to 1.0 ps at every corner). The credit
that the model cannot carry was 17.7 to 18.4 ps on the transmit lanes at SS.

.. list-table:: Boundary slack of the hand-off Liberty and of the flat netlist at SS, run r21
   :header-rows: 1
   :widths: 20 12 17 17 17 17

   * - Interface
     - Check
     - Model (ps)
     - Flat (ps)
     - Flat with credit (ps)
     - Verdict
   * - lane 0 receive
     - setup
     - 1373.8
     - 1374.1
     - 1374.1
     - pass
   * - lane 0 receive
     - hold
     - 1135.9
     - 1135.7
     - 1135.7
     - pass
   * - lane 0 transmit
     - setup
     - 271.5
     - 271.9
     - 290.0
     - pass
   * - lane 0 transmit
     - hold
     - 328.1
     - 329.0
     - 347.0
     - pass
   * - ring in
     - setup
     - 189.3
     - 189.5
     - 189.5
     - pass
   * - ring in
     - hold
     - 55.7
     - 55.5
     - 55.5
     - pass
   * - ring out
     - setup
     - 93.4
     - 93.9
     - 93.9
     - pass
   * - ring out
     - hold
     - 158.2
     - 158.5
     - 158.5
     - pass
   * - sync in
     - setup
     - 171.5
     - 173.7
     - 173.7
     - pass
   * - sync out
     - setup
     - 289.6
     - 289.7
     - 289.7
     - pass
   * - AHB in
     - setup
     - 1717.0
     - 1716.9
     - 1716.9
     - pass
   * - AHB out
     - setup
     - 2070.6
     - 2071.0
     - 2071.0
     - pass

Lanes 1 to 3 and the remaining rows, and TT and FF, are in the run's log
(``build/handoff_logs``); they lie within the same 2.2 ps.

Estimates and unchecked items
-----------------------------

The SRAMs have typical views only. They are timed at every corner with twice the derate
of the cells, so paths through them, in the constraints and in the timing models, are
estimates. Their power is what their Liberty states together with the specification's
power per macro (4.0 mW for a 256x128, 2.5 mW for a 256x64 and 1.5 mW for a 256x32), and
they take more than two thirds of the total, so the power and the drop above rest on it.
The drop is static, on the workload's average power, and the activity comes from a
simulation without cell delays, so glitch power is left out.

The timing models hold the functional mode only. Shift mode is given by its SDC, for
timing with the netlist.

The clock gates take ``test_mode`` as their test enable, so every gate is open in a scan
capture and a fault in the logic of a gate's enable cannot be seen by scan. A test program
must cover those enables in functional mode.

ASAP7 has no LVS deck, so sign-off's lvs check traced metal and vias to the pins without
extracting devices, and the SRAMs were taken as their LEF pins. The DRC deck ran on the
windows of 10 um that sign-off draws, 137 of 682 a draw, chosen mostly among windows with
many signal wires. Eight draws on the layout of run r21 (sign-off's own and seeds 1 to 7,
``make drc-draws``) checked 465 of the 682 windows (68.2%) and found no marker beyond the
rules that stock blocks break. The flow's own deck (``make drc-rest``, run r21) ran on the
217 windows that the eight draws missed, and it passed. Its 650 markers lie in six rules,
all of which the draws also showed. It is a weaker check than sign-off's, as the record
of run r12 says.
