Verification
============

The slice is verified at its pins by one self-checking testbench, ``tb/ttsw_tb.sv``,
written from the interface document, against the transaction-level reference model in
``model/ttsw_model.sv``. The model predicts every frame on every transmit lane and on the
ring (bytes, order and header fields), the counters read over AHB, and each clock
correction. The bench drives the four lanes with correct FCS and the minimum gap, lane
clocks with their own phases and up to 100 ppm off, a ring source and a ring sink that can
stall, an AHB-Lite master and a ``sync_time`` counter that wraps at ``CYCLE_LEN``. Every
run has a watchdog and ends with ``BENCH PASS`` or fails.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``workload``
     - All four lanes at line rate (lane i to lane i+1), the ring at one word per three
       cycles each way, about 172 KB in, which fills the buffer more than three times.
       It prints ``FIGURE line_rate_pct`` and requires 100 with no frame dropped.
   * - ``congestion``
     - R1: two BE ports congested by 1514-byte frames from two lanes each, while TT frames
       in their windows and RC frames continue without loss.
   * - ``schedule``
     - R2: TT frames that arrive out of schedule order leave in schedule order, a frame
       past ``TT_MAX_AGE`` is dropped and counted, a schedule entry rewritten during
       traffic takes effect, windows across the ``sync_time`` wrap, and S5: a core reset
       after the wrap, with the windows at the same ``sync_time`` afterwards.
   * - ``compression``
     - R3, R4, S4: eight masters over four lanes and the ring with one faulty, a frame
       at window close, a frame held for the next window, a late frame, a frame between
       windows, and the 11-cycle bound from close.
   * - ``ring``
     - R5, R6, S2, S3: ring overload with the next slice blocked and the buffer draining
       afterwards, the page floors walked frame by frame, ``ring_rx_ready`` never low for
       64 cycles even with a full buffer or a full egress queue, and cut ring frames from
       both sides including 91 of 96 words followed by a 5-word frame.
   * - ``policing``
     - R7, R8, S1: back-to-back frames of one VL see fresh credit, a VL idle past the
       tick wrap gets exactly its cap, AHB bucket writes at eight phases of an update, and
       a slow VL whose credit grows by less than one byte a refresh pass.
   * - ``reset_core``
     - R9, S6: a core reset in mid-traffic at ``slice_id`` 2, then a lane frame, a ring
       frame and an AHB access in the first cycle after it ends, and frames for the slice's
       own ports delivered, not forwarded.
   * - ``reset_domains``
     - ``hclk_rst_n``, ``tx_rst_n`` and each ``laneI_rx_rst_n`` alone in mid-traffic, each
       followed by an access or a frame in the first cycle after it ends.
   * - ``frames``
     - Multicast over lanes and slices, bad FCS, Error character, runt, oversize, Start
       inside a frame, over ``max_length``, invalid VL, a disabled lane, ring pass-through.
   * - ``registers``
     - Reset values, every read-write register, read-only and unmapped writes, byte and
       halfword accesses, counter clear, table staging and fetch, table writes during
       traffic, and the staged low word kept across other register writes.
   * - ``tables``
     - The policer's cost times length on every engine at both sides of the credit, a
       schedule walk past ``SCHED_LENi`` while AHB reads the table, and a counter past
       1,023 events.

Every check was seen to fail on a bad input in a scratch copy of the bench (a corrupted
expected byte, a wrong floor in the model, a changed ``slice_id``, an AHB access one edge
early, and others). The tolerances that the specification leaves open were set as
follows: a TT frame starts at most 150 core cycles after its window opens, a receive
timestamp lies within 80 cycles of its Start at the pins, and a frame counts as waiting
for the line-rate figure 300 cycles after its end at the receive pins.

Results
-------

All eleven runs pass in Verilator, as the sign-off command runs them, in about 34 s of
Verilator time together, close to the 40 s that the sign-off command allows. The ten
runs before the ``tables`` run also pass in the four-state simulator. The mutants check
catches 26 of 30 mutants of its main draw (bar 26) and 18 of 20 in control logic (bar 14).

The runs together cover 96.6% of the RTL's lines and 94.9% of its branches, against the
90% that the sign-off command asks for.

Six mutants survive, and we found no specified behaviour at the pins that they break:
two change only the round-robin order of VL lookups and page-list users, which the
interface leaves free; one makes AHB descriptor reads wait for a bucket update, whose
latency is not specified; one changes the transmit lane's drain of a frame without an
end entry, which no input was found to produce; one needs a table insert in the cycle the
age check picks that entry; and one needs the next frame's header between a policing
request and its grant. The last two were not proved unreachable.

Two short checks of our own sit beside the bench. ``make xcheck`` runs the RTL in the
four-state simulator with every reset released alone and fails if a control output is
unknown afterwards (``tests/cases/xcheck_tb.sv``). ``make scan-sim`` traces the 16 chains
of the placed netlist and flushes five patterns through them in shift mode
(``tests/cases/scan_shift_tb.sv``), and ``make final-scan-sim`` does the same on the final
netlist. Runs r06 and r08 give their results.

The sign-off run also passes every bench run on the synthesized and on the final netlist,
from three random starts and from all ones (run r08).

Not covered by the bench: ring ingress disabled by ``CTRL[4]``, and the end of an RC or BE
frame against the next window other than through the TT start bound.
