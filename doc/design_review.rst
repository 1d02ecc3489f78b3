Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan. They worked concrete cases through it and recomputed its budgets. A second
round of cases, taken from a reading of the plan and the requirements, followed and is
listed from S1. Each row gives the failing case, its severity, the fix and the test or
run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes 0 and 2 send 1518-byte BE frames to lane 1, lanes 1 and 3 to lane 2. The free
       list empties in about 13 us and every TT and RC frame is then dropped.
     - serious
     - Admission at the header against reserves: 24 pages for ring ingress only, 24
       more that no BE frame may take.
     - ``congestion``
   * - R2
     - Lane 1's schedule opens VL B before VL A, but A arrives first. A FIFO head of A
       either leaves in B's window or blocks B.
     - serious
     - An 8-entry TT table per port searched by VL; a window sends the matching entry
       or nothing, and a stale entry is dropped and counted.
     - ``schedule``
   * - R3
     - With eight masters two per slice, each compression master votes over two values
       and tolerates no fault.
     - serious
     - Sync frames cross the ring with the first slice's receive time in the header, and
       the ring is a fifth input of the compression master.
     - ``compression``
   * - R4
     - A sync frame whose permanence point lies in the window's last 55 cycles reaches its
       slot after close, and one faulty master moves the result from 3 to 500 cycles.
     - serious
     - The window closes a configured latency (at least 64 cycles) after its end; a
       later frame is counted late and never joins the next window.
     - ``compression``
   * - R5
     - Every lane sends to ports two or three slices on, every buffer fills with ring
       frames, every ``ring_rx_ready`` stays low and the ring hangs.
     - serious
     - A lane frame with a ring destination needs 24 more free pages; ring ingress never
       stalls for pages (S2).
     - ``ring``
   * - R6
     - A reset in mid ring frame makes the next word look like a header, or appends the
       next frame to the cut one, and lane_tx adds a valid FCS.
     - serious
     - Ingress discards up to the next ``first`` after its own reset, checks the word
       count against the header, and takes ``first`` as the frame boundary (S3).
     - ``ring``, ``reset_core``
   * - R7
     - A 20-bit time field in 128-cycle ticks wraps at 143 ms, so a VL silent for 200 ms
       is given too little credit; a backward step of ``sync_time`` gives full credit.
     - serious
     - Background refresh of every bucket about every 1,500 cycles, elapsed times with
       the top bit set count as zero, and a free-running policing counter (S5).
     - ``policing``
   * - R8
     - The engine reads bucket 5 at cycle t, an AHB write lands at t+1, and the engine
       writes back the old value at t+5.
     - minor
     - AHB writes to a descriptor or bucket wait until no update is in flight.
     - ``policing``
   * - R9
     - Rebuilding a 512-page free list takes 256 cycles, but the first frame after reset
       needs a page within about 36.
     - minor
     - Pages come from a counter of never-used pages after reset.
     - ``reset_core``
   * - R10
     - Four descriptor and bucket pairs do not fit the north strip (156 um of 143.5).
     - fatal
     - The pairs and the page lists stand in an east column.
     - Floorplan check
   * - R11
     - An inverter-made forwarded clock leaves 77 to 98 ps of the 80 ps transmit budget at
       SS before any clock skew.
     - serious
     - ``laneI_tx_fwd`` comes from a flop on each ``tx_clk`` edge combined by one gate, and
       every launch flop has the same load.
     - Lane skew table
   * - R12
     - The 80 ps tree limit is looser than the 53 ps port-register rule and the 60 ps lane
       budget nested inside it.
     - serious
     - Skew groups: capture flops within 30 ps, launch and forwarding flops within 15 ps,
       ring and sync registers within 25 ps of the mean.
     - Clock check, lane skew table
   * - R13
     - Slivers of 3.3 um between the schedule tables and the banks get no taps.
     - minor
     - One macro wall, butted at non-pin edges, 14 um channels where pins face.
     - Floorplan check, early tap rule
   * - R14
     - About 1,400 wires cross a 45 um street with about 1,160 usable tracks.
     - minor
     - A 57 um street, and a fifth of the crossbar on M6 over the bank rows.
     - Global-route overflow
   * - R15
     - The unit table adds up to 57,500 cells, not 50,000.
     - minor
     - The estimate states 57,500 at eight banks and ``BANKS`` is set from the first
       synthesis.
     - First synthesis record
   * - S1
     - A bucket with 11 credit bits and an 8-bit fraction gains 0.0008 bytes per refresh
       on a 500 B/s VL, which rounds to zero, so every frame is dropped once the initial
       credit is spent.
     - serious
     - Credit is kept as time, 24 bits of 32-cycle ticks; a frame costs its length times
       the VL's ticks per byte, and refresh loses nothing.
     - ``policing``
   * - S2
     - All four slices receive 64-byte RC frames for ports three hops away. The ring
       egress queues fill with 16 of 512 pages used, ingress waits for a queue entry at
       every slice, and the ring hangs.
     - serious
     - Ring ingress never holds ``ring_rx_ready`` low for pages or queue entries; such a
       frame is dropped and counted.
     - ``ring``
   * - S3
     - A core reset of slice A after 91 of 96 words, then a 5-word frame: B counts 96
       words and accepts the spliced frame with Y's data as its tail.
     - serious
     - ``first`` beside ``last`` in both ring directions; a ``first`` in mid-frame cuts the
       old frame, which is dropped, and starts the new one.
     - ``ring``
   * - S4
     - A directly attached master's frame has its permanence point 99 us after receipt,
       so it arrives before its window opens and is counted late.
     - serious
     - A frame is assigned to the window that contains its permanence point; two slot
       banks hold the current and the next window.
     - ``compression``
   * - S5
     - ``sync_time`` wraps at 2^32 cycles, which is not a whole number of 1 ms schedules,
       so windows jump by 298 us at every wrap and a reset slice cannot find the phase.
     - serious
     - The chip wraps ``sync_time`` at ``CYCLE_LEN``, all differences are taken modulo it,
       and the policer runs from its own counter.
     - ``schedule``
   * - S6
     - A slice's ring position is a register cleared by a core reset, so after a reset
       it forwards its own frames around the ring forever.
     - serious
     - ``slice_id[1:0]`` is a static input, tied off at chip level.
     - ``reset_core``

The page ownership model added one case of its own, after the plan was fixed:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A one-page BE frame from the ring is committed, and a two-page BE frame from the
       ring is then admitted with four pages free, so BE frames hold the room kept for a
       lane TT frame (scaled model, floors of two pages).
     - serious
     - BE frames from the ring are held to the lanes' BE floor of 48 pages.
     - ``ring``, message model

After the first sign-off, the slice was taken to its limits case by case. Each case got
its directed run or bound first, and the design was fixed where that run failed or the
bound was not met:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Ring frames dropped at five full queues at once while lanes send long bad frames
       and the page list is slow. The 8-entry release queues overflow, and 265 to 286 of
       the 384 pages never come back.
     - serious
     - Release queues of 16 entries, and no admission while a lane queue holds 6 or the
       ring queue 5, which bounds the queues by construction (plan, Releases).
     - ``worst_case``, and the page count at the end of every run
   * - C2
     - The ring streams into one bank while all eight lane streams use it with short
       frames. With lanes served in fixed order, transmit lane 3 can wait 55 cycles for
       the bank against the 48 that its FIFO covers.
     - serious
     - Lanes served longest waiting first, so every lane waits at most 9 cycles (plan,
       Crossbar waits). The run did not fail with the old order at the pins.
     - ``worst_case``
   * - C3
     - Every receive handshake at its longest. The allocator's page and close waits (25
       and 29 cycles) exceed what the receive FIFO covers when all writers ask at once.
     - serious
     - None. The bounds are derived in the plan (Receive handshakes), and no overflow is
       reached at the pins. A write register that let the intake read on during a write
       wait lost RC frames and was taken out.
     - ``worst_case``; fixed in release 1.1 (D1)
   * - C4
     - A bad BE frame on a lane whose ``BE_MASKi`` is 0 is dropped at its header and
       counted nowhere.
     - minor
     - A frame with no destination is counted in ``admission_drops`` at its header.
     - ``frames``
   * - C5
     - Six mutants survive the bench: an age-check race, a police-request race, the
       order of two round-robin arbiters, the AHB descriptor read latency and a transmit
       drain without an end entry.
     - minor
     - Directed runs reach both races and catch them. The arbiters are checked against
       the bound that the receive FIFO sets, which their mutants keep, and the last two
       reach nothing that the interface specifies.
     - ``policing``, ``worst_case``
   * - C6
     - The eleven bench runs take about 34 s of the 40 s that sign-off allows.
     - minor
     - Fewer idle cycles and cheaper checks of the forwarded clock. All twelve runs took
       11.3 s together in run r10.
     - all runs
   * - L1
     - Hold repair at global route put about 240 ps of buffers between each transmit
       launch flop and its pin, where sign-off reads over 200 ps of hold margin.
     - serious
     - Repair pads ends that meet hold as far as their setup allows, and the PHY window
       leaves each pin about 300 ps. The layout constraints now hold each transmit pin
       within its 80 ps lane budget, and the launch nets are left to repair (plan, Clock
       trees and lane skew).
     - skew table of run r10 (transmit spread at most 32.3 ps)

Release 1.1
-----------

Release 1.1 is a functional ECO on release 1.0 (commit 3e18891, whose patch the tree now
holds folded into the sources). Its cases come
from a reading of the 1.0 records as an integrator reads a block, and each was first made
to fail at a run or an assertion where the design was at fault. The changed plan
(Receive handshakes, Page admission, Releases, Policing) was then reviewed in the same way
as the first plan, before the RTL was changed, and its findings are E1 to E9.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Row C3. With the assembly register as the write data, a word takes the crossbar
       wait plus five cycles, 14 against the lane's 12, so a long frame falls behind at
       every word, and the header path (close of the previous frame, admission, first
       page) can take 25 to 29 cycles at the allocator alone.
     - serious
     - A write register lets the intake read on during a write wait (10 cycles a word),
       each receive port keeps one page in hand, admission no longer waits for the
       previous close, lanes go ahead of the ring at the page and close arbiters, and the
       page-list ports serve pops, links and closes first. A minimum frame takes 50 of its
       63 cycles, and the FIFO holds at most 5 entries, 9 after a refused page (plan,
       Receive handshakes).
     - ``lane_rx`` overflow assertion in every run, ``RX_FIFO_PEAK`` in ``worst_case``
   * - D2
     - The write register tried in closure seemed to lose RC frames in ``worst_case``.
       They were two frames dropped at the ring egress's full RC queue and counted in its
       ``queue_drops``, a counter that the bench did not read.
     - minor
     - None in the RTL. Every run now ends with an account per source and class, in which
       each frame offered at the pins is delivered or counted once. The ring egress queue
       filling under short RC frames from four lanes beside long ring frames is a
       throughput limit, listed in the plan.
     - account at the end of every run
   * - D3
     - On a buffer filled by BE traffic, four lanes that start 1514-byte TT frames in the
       same cycle found room for two.
     - serious
     - BE frames from the lanes take their pages one at a time, and the BE floor is 120
       (plan, Page admission). Frames that also go to the ring need the ring bubble, so
       three of four are covered then.
     - ``congestion`` (``tt_room``)
   * - D4
     - The 9-cycle bank wait and the wait of an AHB table access during policing were
       stated but never measured.
     - minor
     - Bounds of 11, 32 and 36 cycles for table accesses in the interface, and
       assertions in ``buffer_xbar`` and ``vl_engine`` on both bounds.
     - every run; ``registers`` drives table accesses during policing
   * - D5
     - Mutants of the transmit drain, the descriptor read wait and ``fin_open`` survived.
     - minor
     - The read wait is caught by table accesses during policing. No input reaches the
       drain mutant (argued in the verification notes). ``fin_open`` went with the
       admission wait that it gated.
     - ``registers``
   * - E1
     - A discarded frame's pages go back to the free list while the page that its last
       page start asked for is still outstanding. The late link write then joins the free
       list to the lane's hand page.
     - fatal
     - The close waits until the frame's last page request has been answered, and a
       refused request writes no link.
     - page count at the end of every run
   * - E2
     - A page acknowledged after the handoff is charged by the class of the next frame.
     - serious
     - Each request carries its own charge class, and a refusal of a request that
       belongs to the handed-off frame only empties the hand.
     - page count at the end of every run
   * - E3
     - A ring BE admission and a lane BE page in the same cycle are checked against the
       same count and pass the floor by one page.
     - serious
     - The page check subtracts the admission that is taken in the same cycle.
     - ``congestion``
   * - E4
     - A BE frame that starts with an empty hand and is refused its first page would take
       another writer's page.
     - serious
     - The first page is checked like any other, and a refusal drops the frame with no
       pages, counted once.
     - ``frames``, ``congestion``
   * - E5
     - The ring waits for its last reserved page, which sits alone in the prefetch.
     - serious
     - The ring also takes a page when the list is empty or pages still come from the
       counter.
     - ``ring``
   * - E6
     - The plan gave the close's return as 24 less the pages used, which is one too many
       for a frame that started with an empty hand.
     - serious
     - The close returns 24 less the allocations that the frame made.
     - plan text, page count at the end of every run
   * - E7
     - A lane whose discard is parked for its chain walk could hold off every ring close.
     - minor
     - The ring is held back only by lane requests that can be served.
     - ``ring``
   * - E8
     - The finishing stage's margin for back-to-back minimum RC frames is about 0, not 3.
     - minor
     - Restated. A short wait at the handoff comes long before the next frame's first
       entry and adds nothing to the FIFO.
     - plan text
   * - E9
     - Counts in the text: the BE fill limit and the pages free at rest.
     - minor
     - Corrected. From 380 to 384 pages are free at rest, depending on the hands.
     - plan text
   * - L2
     - The receive spread of lane 0 rose from 13.9 ps (r08) to 30.8 ps (r10).
     - minor
     - None needed. Hold repair at global route added a third buffer to 12 of the lane's
       36 bits, 30.2 ps at SS, because their setup allowed it. The spread stays within the
       60 ps budget and every bit meets hold.
     - ``make lane-spread``, skew table

One limit was kept as planned: ``BANKS`` is 6 to 8, inside the accepted 6 to 10, because
64-slot pages give 512 page ids at eight banks and the two page-list macros hold 512
entries.

Release 1.2
-----------

Release 1.2 gates the clocks of registers that hold their value (plan, Power). The
changed plan was reviewed before the gated layout was judged, with the gated synthesis and
trial layout of run r17 to hand. The review looked for failures at mode changes and
limits: scan shift and ``test_mode``, reset, late enables, registers left stale by a
gate, and gates on lane budget paths. It found the three cases below. It also checked
the following and found them sound, reading the netlists of r17:

- Every gate has its test enable on ``test_mode``, and no gate stands behind another.
- No enable reads another clock domain, ``core_rst_n`` or a path with a timing exception.
- The lane capture, launch and forwarding flops, the synchronizers and the FIFO storage
  have no gate.
- The register file's gates are open through reset.
- Every flop keeps its gate and polarity from synthesis to the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan took each gate as a leaf of the tree, a single net to its flops. In the
       r17 layout 2,083 of the 2,134 gates drive a BUFx4f or BUFx6f that the tree
       builder put behind them, and the trees hold 3,285 buffers against 1,876 in
       release 1.1. The expected fall of the tree's power from 14.0 to 7.6 mW had no
       basis. It fell to 12.19 mW, and the gates themselves drew 1.30 mW.
     - minor
     - Up to 48 bits share a gate (596 gates in place of 2,076), one buffer layer deep
       as before. The plan now gives the tree as built and the measured figures.
     - power check of r17 and r18, ``make power-breakdown``
   * - G2
     - With the gates' test enable on ``test_mode``, every gate is open in a scan
       capture, so a fault in an enable cone cannot be seen by scan. For example, a
       stuck-at-0 enable of a compression master slot never writes the slot in
       functional mode, but the capture cycle loads it anyway. Release 1.1 tested the
       same logic through the hold multiplexers.
     - minor
     - None in 1.2. The architecture gives ``test_mode`` the gates' test enable, and the
       modes hold no capture mode to time a ``scan_en`` path into 2,134 gates. It is a
       test hole, listed in the verification and integration notes. The fix for a later
       release is to drive SE from ``scan_en`` and add a capture mode.
     - listed, no run
   * - G3
     - 528 of the 2,076 gates of r17 never open on the workload, and none of their
       registers has a reset. On the workload alone no write through them is simulated
       on the netlist (compression master slots, TT table entries, the RC queues).
     - minor
     - The bench's other eleven runs with the same probe open all but 204 of the 2,076.
       The 204 hold the TT queue entries that no run reaches in the four lane egresses
       (``tt_time``, ``tt_len``, ``tt_vl``, ``tt_first``) and three compression master
       slots. Sign-off's gatesim runs every run on both netlists, and the equivalence
       check covers the 204.
     - the probe on all twelve runs in r17, now ``make enable-activity ENABLE_TESTS=all``, and sign-off's gatesim

