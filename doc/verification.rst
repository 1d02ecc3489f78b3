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

Every run ends with a count of the buffer's pages. The sign-off command does not let the
bench read inside the design, so the count is taken at the pins. Once the traffic has
drained, every lane sends one short BE frame for another slice, which fills a receive
port's page in hand if a refused page left it empty. The bench then blocks the ring sink
and sends ring frames for another slice: fifteen of 24 pages, one of 21 that must be
refused and counted in ``ring rx_admission_drops``, and one of 20 that must be stored. A
ring TT or RC frame needs no floor, so this passes only when exactly 380 pages are shared.
A lost page leaves a frame without room, and a page freed twice lets the refused one in.
The check also shows any page whose reference count never reached zero, because such a
page never returns to the free list.

Every run also ends with an account per source (lanes 0 to 3 and the ring) and class
(TT, RC, BE, sync and unknown VL). Each frame offered at the pins must be delivered to
every destination that the model gives it, or be counted exactly once: at the ingress in
``rx_errors``, ``police_drops``, ``admission_drops`` or ``unknown_vl_drops`` (ring:
``rx_drops`` or ``rx_admission_drops``), and at each destination that it missed in
``tt_drops`` or ``queue_drops``. A frame that leaves no count fails the run with its
source, class and frame number, and ``workload`` and ``worst_case`` print the table.

Three checks sit in the RTL, because the bench may not look inside it. Each is an
assertion that the simulator evaluates in every run and that synthesis ignores. In
``lane_rx`` an entry that the lane delivers while the receive FIFO and its output register
are full fails the run. In ``buffer_xbar`` a lane requester that waits a tenth cycle
without its ready fails it (plan, Crossbar waits). In ``vl_engine`` an AHB table access
that waits longer than 11 cycles for a descriptor read, 32 for a bucket or 36 for a
descriptor write fails it (interface, VL engines). Each was seen to fail in a scratch copy
of the project: the receive FIFO cut to 4 entries (``lane_rx: receive FIFO full while the
lane delivers an entry`` in ``ring``), a ring turn that never gives way to the lanes it
pushed aside (``buffer_xbar: lane requester 6 waited more than 9 cycles`` in
``worst_case``), and the descriptor read made to wait for bucket updates
(``vl_engine: table access waited 15 cycles`` in ``registers``). A fixed lane order alone
did not trip the crossbar check, because a lane asks at most once in 10 cycles.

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
       in their windows and RC frames continue without loss. Then D3: the buffer is filled
       with BE frames from every lane and the ring until admission refuses them, and a
       1514-byte TT frame starts on all four lanes at once. All four must be stored and
       sent in their windows.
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
       both sides including 91 of 96 words followed by a 5-word frame. The floor walk
       includes a BE frame refused its 22nd page, dropped and counted in
       ``admission_drops`` alone, and the next frame taking its first page through the
       emptied hand.
   * - ``policing``
     - R7, R8, S1: back-to-back frames of one VL see fresh credit, a VL idle past the
       tick wrap gets exactly its cap, AHB bucket writes at eight phases of an update, and
       a slow VL whose credit grows by less than one byte a refresh pass. While that
       credit builds up, two races run. In the first, a frame that can never pass waits
       behind three bucket updates of its engine while a one-byte runt ends behind it,
       and must still be dropped. In the second, TT frames reach their table about
       ``TT_MAX_AGE`` before their window opens, spread over 150 cycles, and each must
       either leave or be counted in ``tt_drops``, according to its age.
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
       Then every drop counter of every lane, exactly, for bad frames that also have an
       invalid VL (``unknown_vl_drops``), have nowhere to go (``admission_drops``), or belong to an
       RC VL without credit (``rx_errors``, not ``police_drops``).
   * - ``registers``
     - Reset values, every read-write register, read-only and unmapped writes, byte and
       halfword accesses, counter clear, table staging and fetch, table writes during
       traffic, and the staged low word kept across other register writes. On each VL
       engine in turn, AHB reads and writes descriptors and buckets while all four lanes
       send back-to-back policed RC frames to it, and each access is timed at the pins
       against the interface's bounds. ``RX_FIFO_PEAK`` reads 0 after reset and refuses
       a write.
   * - ``tables``
     - The policer's cost times length on every engine at both sides of the credit, a
       schedule walk past ``SCHED_LENi`` while AHB reads the table, and a counter past
       1,023 events (14-byte runts of an invalid VL, one Idle word apart).
   * - ``worst_case``
     - Three loads at the limits of the common resources, each followed by the page count.
       First, the free list is steered after reset so that eight lane streams of 60-byte
       frames and ring traffic offered at one word a cycle in both directions start out
       with four of every five words on bank 0. A transmit FIFO that runs empty shows as
       Error or a gap inside a frame. Second, every
       lane starts a 60-byte frame in the same cycle, one Idle word apart, with all VLs on
       one engine and policed, while the ring takes pages and AHB reads that engine. A
       receive FIFO that overflows loses a frame. Lane 0's copies for the ring and the long
       ring frames may be dropped at the ring egress's full RC queue, and exactly as many
       as ``queue_drops`` counts. Third, 60-byte ring frames for all four lanes and the
       blocked ring egress are dropped at five full queues at once, while lanes 0, 2 and 3
       send frames with a bad FCS. At the end the run reads ``RX_FIFO_PEAK`` and prints
       each lane's deepest fill beside the plan's bound (5 entries, or 9 on a lane with an
       admission drop) as ``FIGURE rx_fifo_peak``, and fails above the bound.

Sign-off takes at most twelve runs, so a run can name several parts, such as
``+test=schedule,tt_ageing,tt_open_window``. Each part after the first starts from a core
reset with the configuration at its reset values, and each part ends with its own page
count and account. A part also runs alone under its own name (``+test=tt_ageing``).

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Part
     - In run
     - What it checks
   * - ``tt_ageing``
     - ``schedule``
     - ``TT_MAX_AGE`` above ``CYCLE_LEN`` (23,381 against 16,000). A TT frame for a port
       without windows must be counted in ``tt_drops``, read every 200 core cycles, no
       earlier than ``TT_MAX_AGE`` after its Terminate and no later than the table entry
       and age check bounds allow. Of two frames of one VL waiting for the same window,
       the newer must be sent in the next cycle's window, about 18,600 cycles after its
       Terminate. A limit of 3,000 runs first as a control.
   * - ``tt_open_window``
     - ``schedule``
     - Windows of VL a at 4,000 and VL b at 5,300, each 1,300 cycles, with ``GUARD`` 0. A
       frame of VL b waits from 1,000 on and a 1,514-byte frame of VL a ends at 4,485,
       after its window opened. The frame of VL a must wait for the next window of its
       VL. Each frame must start within the TT start spread of the delay seen on an idle
       lane in the cycle before: a frame of a third VL in a window at 1,500 for VL a, and
       a frame of VL b after an empty window of VL a for VL b.
   * - ``short_bad_frames``
     - ``frames``
     - On a quiet lane, a 66-byte frame with Error in byte k (k = 0 to 8), 1 to 5 bytes
       between the SFD and Terminate, and a Start after one or two data words, each
       followed by a good frame. After each pair ``rx_errors`` and ``rx_frames`` have risen
       by exactly one, the other ingress counters have not moved, and the good frame has
       arrived. Error in byte 8, five bytes and two data words are the controls.
   * - ``window_gate``
     - ``congestion``
     - 24 windows of 100 cycles of an unused VL with gaps of the need plus 24, and one BE
       frame queued while a window is open: 60 bytes with ``GUARD`` 161, 192 and 1,514
       bytes with ``GUARD`` 101. The frame must leave in the gap after that window. Then a
       427-byte and a 376-byte BE frame are queued in a window before each of seven TT
       windows, with the gap between their needs together less 16 and plus 40. The
       427-byte frame must leave in that gap, the TT frame of each window must start within
       the TT start spread of its idle-lane delay, and every BE frame, taken back by that
       delay, must have started with no window open and its need before the next opening.
   * - ``tx_reset_burst``
     - ``reset_domains``
     - Twelve BE frames of 60 to 70 bytes per lane, held by the gate (a window of an
       unused VL and ``GUARD`` 65,535) and then let go back to back. ``tx_rst_n`` falls 100
       to 170 core cycles into one lane's burst for 1 to 8 ``tx_clk`` cycles, eight times.
       No lane may lose more than two frames, only the two oldest that had not ended at
       the pins, and every other frame must arrive.

Every check was seen to fail on a bad input in a scratch copy of the bench (a corrupted
expected byte, a wrong floor in the model, a changed ``slice_id``, an AHB access one edge
early, and others). The tolerances that the specification leaves open were set as
follows: a TT frame starts at most 150 core cycles after its window opens, a receive
timestamp lies within 80 cycles of its Start at the pins, a frame counts as waiting for
the line-rate figure 300 cycles after its end at the receive pins, and a TT frame
reaches its table within 60 cycles of its end at the pins and is dropped within 20
cycles of passing ``TT_MAX_AGE``. The interface has a port send the TT frame of a window
when the window opens, and frames of the other classes must be off the lane by then, so
the delay from an opening to the Start at the pins is fixed but for the phase of
``tx_clk``. The new parts measure that delay on an idle lane and allow 4 core cycles
either way, which is one ``tx_clk`` period of three core cycles and one for the bench's
sampling. A window that opens as the one before it closes shows a longer delay (35
cycles against 26 after a gap), so such a window is compared with itself in an earlier
cycle. The page count, the drop counts and the two races were
also seen to fail, on a page count one frame short of a full buffer, a wrong expected
drop count, and the RTL with the age check's cancel or the police length mutated.

Crossing FIFO
-------------

The testbench has no delays, so it cannot show a Gray pointer that reaches the other side
of ``cdc_fifo`` ahead of the reset request raised with it. ``tb/cdc_fifo_reset_tb.sv``
runs the FIFO alone in both of its uses: the receive FIFO from a lane clock 60 ppm slow
into the core clock, and the transmit FIFO from the core clock into a ``tx_clk`` 20 ppm
fast, with the parameters of the top. It compiles its own ``sync_2ff`` in place of the
RTL's. There every change of every input bit reaches the first stage after a random delay
of up to one core period, so bits that change together, such as a request and a cleared
pointer, can be taken a cycle apart, while the one-bit steps of a pointer keep their
order.

Each trial sends 1 to 40 tagged words at random rates on both sides, then leaves the FIFO
idle with the reader on, idle with the reader off, or with up to 14 words unread, and
resets the write side, the read side or both. In a quarter of the trials the writer keeps
writing through the resets with the reader off, and a quarter of the resets start the
read side's up to three read periods before the write side's ends. Every reset starts at
a random phase and lasts 2 to 12 periods of its own clock, as a reset through the slice's
synchronizers does.

The reader must take the words written since the last reset in order, so a stale,
repeated or never written entry fails. A word may be lost only in two cases, which the
interface allows at a reset: the write side took it after a read side reset began and
then showed ``wr_peer_reset``, or took it between the two requests that a read side
raises when its reset outlasts the first acknowledge. A read side request raised before
the write side's first edge out of its own reset must hold that side before it takes any
word. An idle FIFO must stay empty once both sides are back. ``rd_level`` must never
exceed the words written and not read since the reset. On the receive side, whose level
feeds ``RX_FIFO_PEAK``, it must also stay within two of that count during traffic. The
transmit lane reads at a third of the writer's rate, so its level lags further and only
the upper bound applies.

``make fifo-reset-sim`` runs 400 trials a FIFO for seeds 1, 2 and 3 in the four-state
simulator, in about a second each. A seed passes only with exit status 0 and the closing
line ``CDC FIFO PASS``. CI runs it after the bench.

Results
-------

All twelve runs pass in Verilator, as the sign-off command runs them (run r12, release
1.1). The new checks were first run on the release 1.0 RTL, where ``congestion`` failed
in its TT room part: two of the four TT frames were refused at admission.

.. code-block:: text

   TT room: TT frame 116 of 1514 bytes from lane 2 to lane 3 was refused at admission
   while BE frames held the buffer
   TT room: 5 BE frames refused, then 2 of 4 largest TT frames started in one lane cycle
   stored and sent in their windows

On the release 1.1 RTL all four are stored and sent in their windows.

The five parts at the pins and ``make fifo-reset-sim`` were first run on the RTL of
release 1.2, where each failed on its case, in Verilator and in the four-state simulator
alike. Some of the lines:

.. code-block:: text

   TT ageing: TT frame 2 of VL 201 was dropped at lane 1 within 16235 cycles of its
   Terminate, before TT_MAX_AGE of 23381
   TT open window: TT frame 3 of VL 211 started 390 cycles after its window opened at
   sync_time 5300, against 35 in the cycle before on an idle lane (4 either way allowed)
   short bad frames: a 66-byte frame with Error in byte 0 followed by a good frame moved
   lane 2 rx_errors by 0, expected 1
   window gate: 1514 bytes, GUARD 101, gaps of 1279: BE frame 4, queued in the window at
   1379, was held through the gap after it, which is 1279 cycles for a need of 1255
   tx reset burst: the transmit reset lost 3 frames of lane 1, more than the two it may
   be reading
   FAULT receive FIFO: took word 174 while no word was written since the reset
   (next would be 192)

On the mended RTL every run passes in both simulators, and the crossing FIFO bench passes
for seeds 1 to 3, and for seeds 4 to 10 with 1,000 trials each. The twelve runs then took
17.4 s in the sign-off command. The ``worst_case``
run reads the receive FIFO peaks below, against the plan's bound of 5 entries, or 9 on a
lane with an admission drop. Lane 0's copies for the ring and the long ring frames lost
4 of 98 frames at the ring egress's full RC queue, all counted in its ``queue_drops``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Lane
     - Deepest level (entries)
     - ``admission_drops``
     - Bound
   * - 0
     - 1
     - 2
     - 9
   * - 1
     - 2
     - 0
     - 5
   * - 2
     - 2
     - 2
     - 9
   * - 3
     - 1
     - 2
     - 9

The earlier results stay as they were. Before the release queues were bounded, the
``worst_case`` run failed in its third part, because the RTL lost pages when queue-full
drops piled up at the egresses faster than the page lists took the releases
("265 to 286 of the 384 pages never came back"). The write register tried in closure
seemed to lose RC frames in the handshake part. They were two frames dropped at the full
ring egress RC queue and counted there, in a counter that the bench did not read then.
The account at the end of every run now reads it.

In run r12 the sign-off command measured 13.7 s for the twelve runs, against the 40 s
that it allows (11.3 s in r10). The bench grew by the account, the page count with full
hands, the TT room part and the table accesses during policing.

In run r12 the mutants check catches 27 of 30 mutants of its main draw (bar 26) and 20 of
20 in control logic (bar 14). The table accesses during policing catch the descriptor
read mutant that survived before, and ``fin_open`` of ``rx_port`` is gone with the
admission wait that it gated. Three mutants survive, and we found no specified behaviour
at the pins that they break. Two change only the round-robin order of VL lookups and of
the page allocator's writers, which the interface leaves free, and the bounds we check
instead (the receive FIFO peak and the RTL's wait assertions) hold with them. The third
changes the transmit lane's drain of a frame without an end entry. It differs from the
design only when an entry with a start mark reaches the lane while it drains a frame
whose end entry it has not yet read, and two formal proofs (``make proofs``, outside CI)
show that this does not happen at the slice's clocks.

The first proves, for every input sequence and without a bound, that
``egress_port_reader`` writes whole frames into the transmit FIFO. After an entry with
the start mark, the next one comes only after an entry with the end mark, and no entry is
written between frames. Only the FIFO's peer reset (or the core reset) cuts a frame, and
the reader's next entry then starts a frame. The FIFO's write side takes no entry and
clears its write pointer while that reset lasts. The proof assumes three facts of the
interface, each of which it fails without: a reset in the first cycle, ``start`` only
with ``can_start`` (as ``egress_port`` drives it), and read data only for a read that the
crossbar took and has not yet returned. It runs in about 2 s.

The second takes the transmit FIFO with four entries in place of 16, both clocks free
within a bound, and a writer held to what the first proof shows. It proves that the lane
then reads whole frames between its resets and peer resets. The bound is at most four
core clock edges per ``tx_clk`` period (three at the nominal clocks), and a transmit reset
that spans at least three core clock edges (the reset synchronizer holds it for two
``tx_clk`` periods, five or six core edges). It runs in about two minutes. Both proofs take each
synchronizer as two plain flops, so bits that resolve a cycle apart are not covered, and
the order of the data through the FIFO is shown only for the start and end marks (a
proof of the full order did not finish in 27 minutes). Each proof was seen to fail on a
broken copy of the RTL in ``tests/cases`` (``make proof-cases``: the end mark dropped, a
cut frame kept in the reader, the FIFO's read side deaf to the peer reset) and on a
transmit reset of two core edges.

The proofs found one limit of the FIFO's reset handshake, which the slice meets at its
specified clocks and which an integrator must keep. A transmit reset that spans only two
core clock edges lets the read side leave its hold while the write side has not yet
cleared its pointer. In the counterexample both sides start in reset and the core clock
stops after two edges, so the write side neither sees the read side's request nor raises
its own, and the lane takes entries that were never written from the write pointer's
power-up value. This needs ``core_clk`` at or below 1.5 times ``tx_clk`` (about
469 MHz), or a raw reset through the test mode bypass.

The bound of four core edges per ``tx_clk`` period is an assumption of the proof, not a
limit that it found. After a core reset the write side holds until its acknowledge has
fallen, which the read side allows only after it has cleared its own pointer, so a faster
core clock cannot write past the FIFO's depth.

Whether this case reaches the surviving mutant at the pins was not decided: a
comparison of the lane with and without it ran 20 minutes without a result.

Run r21's draw has one more control survivor, ``w_settle[0]`` of lane 3's receive FIFO
stuck at 1, with which the lane side's request falls one lane cycle after its reset
instead of two. The slice's bench cannot see it, because its synchronizers have no delay,
and we argue that it changes nothing at the pins, because a lane writes nothing in its
first four cycles after a reset. The crossing FIFO bench catches it where a core side
request reaches the lane side just after the lane's first edge out of reset: the lane
then takes a word before it holds, and the clear that follows loses the word (``make
fifo-reset-cases`` on ``tests/cases/fifo_short_settle.patch``, outside CI, 4, 3 and 12
faults on seeds 1 to 3).

The runs together cover 97.1% and 95.9% of the RTL's lines and branches (run r21), against
the 90% that the sign-off command asks for.

Two short checks of our own sit beside the bench. ``make xcheck`` runs the RTL in the
four-state simulator with every reset released alone and fails if a control output is
unknown afterwards (``tests/cases/xcheck_tb.sv``). ``make scan-sim`` traces the 16 chains
of the placed netlist and flushes five patterns through them in shift mode
(``tests/cases/scan_shift_tb.sv``), and ``make final-scan-sim`` does the same on the final
netlist. Runs r06, r08, r10 and r12 give their results.

Run r12 also passed every bench run on the synthesized and on the final netlist, from
three random starts and from all ones.

Release 1.2 changes no RTL, bench or model file: the bench, the cell and memory models and
the model are locked as release 1.1 left them. Its clock gates come from synthesis, so
the bench meets them only in the netlists. Sign-off's gatesim runs all twelve runs on the
synthesized and the final netlist. Before any layout, all twelve also passed on the gated
synthesized netlist of run r17 in the four-state simulator, from X. The equivalence check
compares each gated register with the RTL's register and its enable, with ``scan_en`` and
``test_mode`` held at 0. ``make enable-activity ENABLE_TESTS=all`` counts the cycles in
which each gate is open. In r17, 204 of the 2,076 inferred gates never opened in any run.
They hold the TT queue entries that no run reaches in the four lane egresses and three
compression master slots, so no write through those gates is simulated. The equivalence
check alone covers them.

The gates' test enable is ``test_mode``, so every gate is open in a scan capture, and a
fault in an enable's logic cannot show in scan (review row G2). Release 1.1 tested the
same logic through its hold multiplexers. The gates hold 15,073 bits behind 465 enables.

Not covered by the bench:

- Ring ingress disabled by ``CTRL[4]``, and the end of an RC frame against the next window
  other than through the TT start bound (``window_gate`` places BE frames only).
- The order of the round-robin arbiters of the VL engines and the page allocator, which
  the interface leaves free.
- Two receive paths that no run reaches at the pins: a frame that waits for its first page
  on a request of the frame before, and a drop at a frame's last word. A new entry comes
  only about every 30 core cycles and a page request is answered within 17, so we think
  the pins cannot reach them. That rests on reading the RTL.
- The bound on a lane's receive FIFO is taken as 9 on a lane with an admission drop and 5
  otherwise. A refused refill of the hand after a frame that still ends normally empties
  the hand without a count, so such a lane is held to 5 where the plan allows 9.
- A frame in a transmit FIFO without its end entry, which no input produces.
