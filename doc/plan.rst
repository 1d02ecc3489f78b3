Switch slice plan
=================

The slice is one quarter of a sixteen-port time-triggered Ethernet backbone switch for
avionics and launchers. Four slices sit on a ring. Each takes four 10 Gb/s lanes from a
quad PHY on its west edge, stores frames in a shared buffer of linked 64-byte pages, and
sends them out on its own lanes or over the 128-bit ring to the next slice on its east
edge. Time-triggered (TT) frames leave in windows read from per-port schedule tables,
rate-constrained (RC) frames are policed per virtual link (VL) and queue behind those
windows with best-effort (BE) frames, and a compression master turns the sync frames of up
to eight masters into one clock correction. The traffic classes, policing and
synchronization follow the TTEthernet controller paper for space SoCs and SAE AS6802.

The design is one flat level, ``ttsw_slice``, in ASAP7. What is seen at the pins and in
the registers is specified in the interface document, and this document explains how the
slice is built and why its sizes are what they are.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Clock
     - Period
     - Shift
     - Contents
   * - ``core_clk``
     - 1.0667 ns
     - 10 ns
     - Frame processing, buffer, tables, compression master, configuration, counters
   * - ``laneI_rx_clk``
     - 3.2 ns
     - 10 ns
     - Capture flops, XGMII decoder, FCS check, write side of the lane's FIFO
   * - ``tx_clk``
     - 3.2 ns
     - 10 ns
     - Read side of the transmit FIFOs, encoders, FCS generators, launch and forwarding flops
   * - ``laneI_tx_fwd``
     - 3.2 ns
     - 10 ns
     - Generated on its output port from ``tx_clk``, inverted
   * - ``hclk``
     - 4.0 ns
     - 10 ns
     - AHB-Lite slave and its side of the register handshake

All five sources are mutually asynchronous. Every crossing goes through a Gray-pointer
FIFO or a handshake with two-flop synchronizers, and is bounded in the constraints by a
maximum delay of the faster side's period with the hold check removed. The core clock is
six times the 156.25 MHz line reference. A lane moves 32 bits per 3.2 ns, which is one
128-bit word per 12 core cycles.

Each domain has its own active-low reset, asserted asynchronously and released through
a two-flop synchronizer. All other flops reset synchronously, because ASAP7 has no scan
flop with an asynchronous reset. In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1,
every clock runs at 100 MHz, the reset synchronizers are bypassed and the clock gates are
forced on. There are 16 scan chains, each inside one clock domain: ten in ``core_clk``,
one in each lane receive domain, one in ``tx_clk`` and one in ``hclk``. The reset
synchronizer flops are not on chains.

The transmit FIFOs' reset handshake counts on the ratio of the two clocks. It is proven
for a ``core_clk`` of more than 1.5 and at most 4 times ``tx_clk`` (3 at the nominal
clocks), where the upper end is only the proof's assumption. After a core reset the write
side holds until the read side has cleared its pointer, so a faster core clock cannot
overfill the FIFO. The lower end comes from the reset synchronizer, which holds the read
side in reset for at least two ``tx_clk`` edges and so spans three core edges above 1.5,
and this step is argued, not proven. With a transmit reset of two core edges the read side
can leave its hold before the write side has cleared its pointer, and take entries that
were never written. The proofs are described in the verification notes.

A core reset holds every receive lane a while after the core has left it, because the
receive FIFO empties from both sides. The core side raises its reset request and keeps
its pointer, the lane side holds while it sees the request, clears its pointer and answers
with a grant, and the core side drops the request on the acknowledge, at the earliest two
cycles after its reset. The lane takes a frame when it no longer sees the request at the
edge that samples the Start word. When the acknowledge already arrives during the reset,
the core side keeps a pending request and raises it once more after the reset, when that
acknowledge has fallen. A long core reset therefore takes two rounds, and that is the
longest case. Each crossing takes at most the constraints' maximum delay, one core cycle,
and three cycles of its destination: up to the first edge, one more for metastability,
and the second flop. Counting from the core's second reset edge:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Core cycles
     - Lane cycles
   * - Request dropped, after two cycles of settling
     - 3
     -
   * - Lane sees the drop
     - 1
     - 3
   * - Grant falls
     -
     - 1
   * - Core sees the acknowledge fall, and raises the pending request
     - 5
     -
   * - Lane sees the request, and holds again
     - 1
     - 3
   * - Grant rises
     -
     - 1
   * - Core sees the acknowledge, and drops the request
     - 5
     -
   * - Lane sees the drop
     - 1
     - 3
   * - Total
     - 16
     - 11

A core cycle is a third of a lane cycle, so the lane is free for good within 16.3 lane
cycles, at the 17th rising edge of ``laneI_rx_clk`` at the latest, with room for the lane
clock's 100 ppm. A frame whose Start is sampled from that edge on is taken. An earlier one
may be taken or discarded, and a frame that starts between the two rounds is cut before
its first entry and reaches no counter. A reset too short for the acknowledge takes one
round, from the request at the first reset edge to the lane seeing its drop, which ends
at most 7 lane and 6 core cycles, 9 lane cycles, after the core's second edge. This assumes
that the handshake of the previous core reset had ended, which it has 20 lane cycles after
that reset.

Data flow
---------

A frame on lane I is captured at the pins, decoded and checked by ``lane_rx``, and
written without preamble and FCS into a 16-entry FIFO to the core. ``rx_port`` reads the
FIFO, assembles 128-bit words, looks up the VL descriptor at the header, asks the page
allocator for admission and writes the frame into the buffer page by page. At the end of
the frame it polices RC frames, writes a 128-bit header word in front of the data and
commits the frame: a descriptor (first page, length, class, VL) goes on the commit bus to
every egress that must send it, and the first page gets a reference count of that many.

Each ``egress_port`` keeps the descriptors in its TT table or its RC or BE queue, walks
its schedule table against ``sync_time``, and reads the frame it picks page by page into
its transmit FIFO. ``lane_tx`` adds preamble and FCS and sends it. The ring egress in
``ring_port`` sends the stored header word and the data. Ring ingress stores a ring
frame with its header the same way as a lane frame. When the last reader of a frame
releases it, its pages return to the free list.

.. list-table::
   :header-rows: 1
   :widths: 22 12 48 18

   * - Unit
     - Clock
     - Job
     - Planned cells
   * - ``lane_rx`` x4
     - rx
     - Capture, XGMII decode, preamble strip, FCS check and strip, FIFO write
     - 1,500 each
   * - ``rx_port`` x4
     - core
     - Word assembly, header parse, VL lookup, admission, buffer writes, commit, receive time
     - 1,500 each
   * - ``vl_engine`` x4
     - core
     - Descriptor and bucket macros of VLs with index bits [1:0] = e; lookups, policing, refresh
     - 1,500 each
   * - ``page_alloc``
     - core
     - Free list, admission, allocation, links, reference counts, release
     - 2,000
   * - ``buffer_xbar``
     - core
     - Ten requesters to BANKS banks, per-bank arbitration, read buses
     - 1,500 a bank
   * - ``commit_arb``
     - core
     - Commit bus from five producers
     - 200
   * - ``egress_port`` x4
     - core
     - TT table, RC and BE queues, schedule walk, window gate, frame reader
     - 2,500 each
   * - ``lane_tx`` x4
     - tx
     - Preamble and FCS insertion, idle and error coding, launch and forwarding flops
     - 1,500 each
   * - ``ring_port``
     - core
     - Ring ingress with header check, ring egress with three queues
     - 1,500
   * - ``compression_master``
     - core
     - Permanence points, two slot banks, eight-value sort, fault-tolerant midpoint
     - 5,000
   * - ``ahb_regs``
     - hclk, core
     - AHB-Lite slave, handshake, configuration, counters, table windows
     - 3,000

The plan added up to about 57,500 cells at eight banks. The first synthesis of the full
RTL gave about 117,000 at eight banks, because the descriptor queues, FIFOs, counters
and buffers are built from flops, and ASAP7 has no flop with an enable, so each stored
bit also carries a hold multiplexer. ``BANKS`` is therefore set to 6, the value nearest
the 50,000-cell estimate, which gives 384 pages and a 24 KB buffer. The line-rate argument
below holds at six banks. The run records give the counts per unit.

Line rate
---------

Every lane needs one buffer write and one buffer read of a 128-bit word per 12 core
cycles. A 60-byte frame is 84 bytes on the wire with preamble and gap, so it arrives every
63 core cycles and takes five buffer words (header and four data words), which is still
less than one word per 12 cycles. Even if all eight lane streams hit one bank, that bank
is busy 8 cycles in 12. The ring takes the remaining slots and stalls with valid/ready.
Pages are handed out bank-interleaved after reset and returned in whole frames, so a
stream rarely stays on one bank.

The lane receive FIFO holds 16 entries of 32 bits, which is 48 core cycles. ``rx_port``
first needed about 25 cycles at a header (lookup, admission, first page) before it could
write, and the plan's 8-entry FIFO gave only 24, so the FIFO was doubled. The transmit FIFO
also holds 16 entries, so the egress can fetch the next frame's first page while the
lane sends the end of the current one.

Crossbar waits
--------------

The eight lane requesters are served at each bank in the order in which they were last
served, the longest waiting first. One flop per pair of lanes records which of the two
goes first, and a lane that is served moves behind every lane that is not. A ring access
goes ahead of the lanes on its bank for one cycle. The ring's ready then stays low until
every lane that it pushed aside has been served.

This bounds the wait of every lane requester whatever the others ask for. Say lane i
asks for bank b in cycle 0. In every cycle until i is served, either the ring takes bank
b, or the first waiting lane of bank b in the order is granted, and that lane stands ahead
of i. Once granted, a lane stands behind i, so each of the other seven lanes passes i at
most once. The ring takes bank b at most once, because i is then among the lanes it
pushes aside. Lane i is therefore granted by cycle 8 and sees its ready by cycle 9, and
this holds for receive and transmit lanes alike.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Requester
     - Longest wait for ready
     - Needed
   * - Receive lane write
     - 9 cycles
     - One word per 12 cycles, plus the header word of each frame
   * - Transmit lane read
     - 9 cycles
     - One word per 12 cycles

The order used before, receive lanes 0 to 3 and then transmit lanes 0 to 3, bounded the
wait of transmit lane 3 only at 55 cycles, with the ring streaming into one bank and all
eight lane streams on that bank with short frames. Its FIFO covers 48.

The transmit reader has one read outstanding and issues the next one two cycles after
the ready, so with a wait of 9 cycles it issues a read at least every 11 cycles, which is
faster than the lane sends words. This matters most at the start of a frame, when the
transmit FIFO may be empty. The lane sends two words of preamble and then four entries a
word, so it needs word k of the frame ``6 + 12(k - 1)`` cycles after word 1, and the reader
delivers it within ``11(k - 1)``. Later in the frame the reader runs ahead of the lane
until its three read tokens are spent, and the FIFO and the reader's two word slots are
then spare.

Receive handshakes
------------------

A receive port has two stages. The intake reads the lane FIFO, assembles 128-bit words,
looks up the VL, asks for admission and writes the data. The finishing stage polices an
RC frame, writes the header word, closes the frame and commits it while the intake works
on the next frame. Three parts of the intake keep its own work per frame short:

* A write register sits between the assembly register and the crossbar. A finished word
  moves into it with its page and word address, so the intake reads on while the write
  waits for its bank. The register is reloaded in the cycle its write is taken, so a lane
  that always has a word ready writes one every 10 cycles, against one every 12 that the
  lane delivers.
* The intake keeps one page in hand. A frame takes that page as its first page at
  admission, and every time the frame starts a new page it takes the page in hand and
  asks for the next one. At the end of the frame the page asked for last stays in hand
  for the next frame. After a core reset each intake asks for its page at once, and it
  has it long before the first frame can be admitted. Every request carries the class it
  is charged to, BE or reserved, and whether the frame has a ring destination, so the
  allocator never needs to know which frame is in the intake.
* Admission does not wait for the close of the frame before. The close of a TT or RC
  frame returns 24 pages less the allocations the frame made, and a BE frame reserves
  nothing ahead (see Page admission), so the allocator keeps no reservation state per
  lane.

A frame normally makes exactly as many allocations as it has pages. The hand is empty
only after a BE request was refused at the floor. The next frame is then admitted all
the same, asks for its own first page and takes it through the hand, so it makes one
allocation more than it has pages. The intake never asks for more than 24 pages for one
frame, so after a 24-page TT frame that started with an empty hand the hand stays empty.
A request that is still out when the frame is handed off stays with the finishing stage.
If the next frame is admitted before it is answered, the page counts as the one in hand
and the next frame waits for it. A refusal of such a request only leaves the hand empty.

The handoff to the finishing stage does not wait for the last data write or for the
page asked for last. A frame is handed off once its last word is in the write register,
and the finishing stage asks for the close only after that write has been taken and that
request has been answered. The close of a dropped frame frees its pages, and the
allocator writes the link from the frame's last page to the new page when it hands the
new page out, so a late allocation would otherwise overwrite the link of a page already
back on the free list. A refused request writes no link. Waiting for the answer costs
the finishing stage at most 17 cycles, and only for a TT, BE or dropped frame, which
finish far inside their time. The header word goes to the crossbar after the last data
word, as before, and ahead of the next frame's first word.

The allocator serves lanes ahead of the ring. Allocations and closes go round-robin over
the four lanes, and the ring is picked only when no lane could be picked in the same
cycle. For a page the ring must also find a page beyond the one that a lane may need
next, that is at least two in the prefetch, or an empty free list so that no pop can add
one, or never-used pages left. Reservations make sure that a page exists for every
allocation the ring asks for, so the last reserved page is not held back. A lane whose
dropped frame is parked for the chain walk is not counted as asking, so it holds up no
ring close. At each page-list port a pop of the free list goes first, then the link of
a new page, then the link written at a close, and link reads and the chain walk take
turns after them. A pop runs at most one cycle in three and a new page at most one in
two, so none of the others waits for ever.

Each handshake then waits at most as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Handshake
     - Arbitration
     - Longest wait (cycles)
   * - VL lookup
     - Lookups first at the VL engine, round-robin over the four lanes
     - 6
   * - Admission
     - Round-robin over the five writers, decided two cycles after the pick
     - 6
   * - Page
     - Round-robin over the lanes, one allocation at a time, each at most 3 cycles with
       its page-list port, pages refilled by a pop every 3 cycles
     - 17
   * - Buffer write
     - The crossbar, as derived above
     - 9, so one word in 10 cycles
   * - Police
     - RC requests round-robin over the four lanes at the VL engine, one bucket update
       of 6 cycles at a time, behind a refresh in flight and open lookups
     - 33
   * - Close
     - Round-robin over the lanes, one close at a time, each at most 4 cycles with its
       page-list port
     - 20
   * - Commit
     - Round-robin over the five writers on the commit bus
     - 5

The page wait counts the allocation in flight, which may be the ring's, the three other
lanes and our own, one pop for the page-list port of each, and a push of a released chain,
which holds the pops for up to 3 cycles. The police wait counts a refresh in flight, the
three other lanes, a cycle for each lane's lookup, and the 6 cycles of our own update.

Only the lookup and the admission lie on the intake's path at a header. The page a frame
needs next is asked for a whole page ahead, and the close, the police request and the
commit belong to the finishing stage.

Back-to-back 60-byte frames are the hardest case for the intake, because the header work
comes every 63 cycles and is the same for every frame. Take the cycle in which the intake
reads entry 0 of a TT or RC frame as cycle 0, with every wait at its longest and every
write waiting 9 cycles. Entry k arrives at cycle 3k for k up to 13, and the last entry,
which the lane holds back until it has seen the FCS, at cycle 45.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Intake
   * - 4
     - Entry 1 is in, the lookup is asked for
   * - 10
     - Lookup answered, the assembly holds word 1 and the intake stops reading
   * - 12
     - Admission asked for
   * - 18
     - Admitted, the page in hand becomes the first page and the next one is asked for
   * - 19
     - Word 1 moves to the write register and the intake reads on, with 3 entries waiting
   * - 29, 39, 49
     - Words 1, 2 and 3 are taken, and words 2, 3 and 4 move up
   * - 36
     - The second page has come at the latest, 13 cycles before word 4 moves up
   * - 50
     - The frame is handed off with word 4 in the write register, 13 cycles before
       entry 0 of the next frame

The intake therefore needs 50 of the 63 cycles of a minimum frame, which leaves 13. The
longest stall is the header path from cycle 10 to 19, and no stall lets more than 3
entries wait. Entries reach the reading side 2 to 3 core cycles after they are written,
so the FIFO never holds more than 5 entries. The writing side sees the read pointer up to
three lane cycles late, and so counts up to 3 entries more, 8 in all, which leaves 8 of its
16 entries, or 24 core cycles of the lane, as margin. A BE frame has no lookup and
finishes 7 cycles sooner.

A long frame needs one write every 12 cycles and gets one every 10, so no backlog builds
up over the frame. Its next page is asked for when it starts a page, at least 16 entries
before it is needed, and the page comes within 17 cycles. A word may wait in the
assembly register while its predecessor waits at the crossbar, but the write register is
free again before the next word is complete. The fill stays at the 5 entries of the header.

The finishing stage should be free when the intake hands off the next frame. With short
waits at the intake, that handoff can come 65 cycles after the intake read the last entry
of the frame before. An RC frame is the slowest to finish. Its police request goes out 3
cycles after that entry, the result comes within 33 cycles, the close within 20 and the
commit within 5, so the stage is free again after 65 cycles. There is no margin, and the
intake may wait a few cycles at the end of a frame. That wait ends long before entry 0
of the next frame arrives, so it adds nothing to the FIFO fill. The header write waits
only for the last data word, 10 cycles after the handoff, and takes 10 more.

Two waits are not covered by the arbitration. The close of a dropped frame waits while the
same writer's previous drop is still parked for the chain walk, and the walk serves every
release and every drop in turn, so that wait depends on the walks ahead of it. A lane
that receives two bad frames in a row can therefore stall its intake. The second is a
page of a BE frame refused at the floor, which leaves the intake without a page in hand,
so the next frame waits up to 18 cycles for its first page after its admission, the page
wait and a cycle in the hand. That frame can leave up to 9 entries in the FIFO, which is
still 4 below what the writing side sees as full.

The ``worst_case`` run starts all four lanes on back-to-back 60-byte frames in the same
cycle, with every RC VL on one engine, the ring taking pages and AHB reading that engine.
It checks in every run that the lane never offers an entry to a full FIFO, and it prints
the deepest fill of each lane's FIFO beside the 5 entries derived here.

Lane timing
~~~~~~~~~~~

All of the above counts from the cycle in which the intake reads an entry, and the lane
adds a fixed delay in front of it. ``lane_rx`` holds back the last two data words it has
received, so that it can drop the FCS once the Terminate shows where the frame ends, and
it writes every entry through an output register. In rising edges of ``laneI_rx_clk``:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Lane edge
     - Step
   * - 0
     - Start word sampled at the pins
   * - 1
     - SFD sampled
   * - 2, 3
     - Words 0 and 1 of the frame sampled
   * - 4
     - Word 2 sampled, and word 0 offered as entry 0
   * - 5
     - Entry 0 in the output register
   * - 6
     - Entry 0 written into the FIFO, and the write pointer moves

At the other end, the word that carries the Terminate is sampled at edge 0, the last entry
is offered after edge 1 and written at edge 3. When the Terminate is not in byte 0, the
entry before the last one goes a cycle earlier.

The write pointer reaches the core through two flops. The first samples it at the first
core edge after the write, or one edge later when that edge falls inside its setup window,
and the second passes it on a cycle later. An idle intake reads the entry in the next
cycle. A lane cycle is exactly three core cycles, so edge 6 comes 18 core cycles after
edge 0, and entry 0 is read in the 21st or 22nd core cycle after the Start word was
sampled. The intake takes ``sync_time`` into ``rx_time`` at the end of that cycle, so
``rx_time`` is 20 or 21 more than ``sync_time`` at the lane edge that sampled the Start.
In the same way the last entry, written 9 core cycles after its Terminate was sampled, is
read in the 12th or 13th core cycle after it.

This needs the intake to be idle when entry 0 arrives, and in normal traffic it is.
Consecutive frames end at least 60 core cycles apart, so the finishing stage is done with
the frame before 65 cycles after that frame's last entry, at most 5 cycles after the last
entry of the current one. The intake then hands the current frame off once its last word
is in the write register, within the 10 cycles of a buffer write. The next frame's entry 0
is written at least 5 lane edges after the last entry of the frame before (Terminate word,
one Idle word, Start word), 15 core cycles. Only two things can hold the intake longer.
The close of a dropped frame waits while the lane's previous drop is parked for the chain
walk, and a frame that waits for its first page after a refused one leaves up to 9
entries in the FIFO, which the intake works off only slowly.

The same timing decides which frame a receive reset drops. ``laneI_rx_rst_n`` clears the
lane's reset synchronizer at once, and from then on the FIFO's write side takes no entry.
The reset request rises at the next lane edge and reaches the core through two flops, and
the receive port then drops a frame whose last entry it has not read. A reset that falls
at or before lane edge 3 after the Terminate keeps the last entry out of the FIFO, so the
frame is dropped. One that falls later raises the request at lane edge 4 at the earliest,
12 core cycles after the Terminate, and the core sees it in the 15th core cycle or later,
when an idle intake has read the last entry two cycles before. A receive reset therefore
drops the frames whose Terminate came at one of the three lane edges before it, and any
frame whose last entry the intake had not read yet because it was behind its lane.

The intake decides on a frame's header when it reads entry 1, which holds the CT ID. A
frame whose last entry is entry 0 or 1 goes from there straight to its end without a
lookup or an admission, and the finishing stage counts it in ``rx_errors``, because it
holds no reservation. The lane keeps a frame's data bytes without the FCS, and before an
Error character or a Start it also drops the last whole word, as it would drop an FCS. A
frame therefore ends at entry 1 or earlier when it has at most 8 data bytes, which is 12
with the FCS, or when an Error character or a Start comes in one of its first four words,
that is within its first 16 bytes. A frame that ends later finds the header decision
under way, and is counted at its header when the header refuses it.

Ring ingress stalls
~~~~~~~~~~~~~~~~~~~

Ring ingress pops a word from its skid buffer only when it can pass it on, and
``ring_rx_ready`` falls once the buffer holds what the neighbour may still send. It is
low for short waits inside a frame, for a bank or for the next page, and for the longest
stretch between two frames. Take the cycle in which ingress loads the last data word of a
frame as cycle 0, with every wait at its longest and every lane asking once in each wait:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Ring ingress
   * - 0
     - Last data word loaded, so the write queue holds at most two words
   * - 36
     - Both words taken by the crossbar. Ring ingress gets a bank at least every 18
       cycles, because the ring egress takes its turn in between, and after each ring
       access the lanes it pushed aside are served first, within 9 cycles
   * - 37
     - Frame handed off and its close asked for
   * - 39
     - Next header checked
   * - 62
     - Close acknowledged, behind the close in flight and one close of each lane, at
       most 4 cycles each. The 20-cycle spacing of sync frames ends inside this wait
   * - 70
     - Admitted, 6 cycles after the request
   * - 93
     - First page granted, behind the allocation in flight and one of each lane, at most
       3 cycles each, and once the prefetch holds two pages (two pops and a chain push,
       7 cycles)
   * - 96
     - Page in hand, and the header word loaded from the skid buffer

So no word leaves the skid buffer in cycles 1 to 95, and ``ring_rx_ready``, which follows
the buffer's fill a cycle late, is low for at most 95 cycles. The waits inside a frame
are shorter: 18 cycles for a bank turn and 26 for a page. Without waits the stretch
between frames is about 15 cycles, and a second sync frame within 20 cycles of the first
makes it about 28.

One case falls outside this bound. A frame dropped for its word count or a cut is closed
as a discard, and like a lane's drop it waits while the ring's previous discard is still
parked for the chain walk. The next frame's admission waits for that close, so two such
frames in a row can hold ``ring_rx_ready`` low for as long as the walk takes.

Page admission
--------------

A page is 64 bytes, four buffer words, and a stored frame is its header word and its
data, so a frame of L bytes takes ``ceil((16 + L)/64)`` pages. The largest frame, 1514
bytes without FCS, takes 24. A page id is ``{bank, slot}`` with 64 slots per bank, so six
banks give 384 pages and 24 KB. Page ids are 9 bits wide, so ``BANKS`` can be at most 8
with the two 256-entry page-list macros. The four pages in the hands of the receive ports
are taken out of the count at reset, so admission works with 380 while every hand is
full. A hand left empty by a refused page adds one, so from 380 to 384 pages are free at
rest.

A TT, RC or sync frame from a lane reserves 24 pages at its header, and the unused part
returns at its close. A BE frame from a lane reserves nothing ahead. It is admitted at its
header when one page would leave the floor intact, and it then takes each page only while
the pages that are free and not reserved, after that page, still number at least the
floor. A BE page and an admission decided in the same cycle are counted together, so the
two cannot pass the floor between them. A refused page leaves the lane's hand empty.
When the frame needs that page, or needs its first page because it found the hand empty,
the frame is dropped there, drained to its end and counted once in ``admission_drops``.
A frame that ends without needing the page is stored as usual. The floors are as
follows:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Frame
     - Floor (pages)
     - Reason
   * - Lane, TT, RC or sync
     - 24
     - The last 24 pages serve only ring ingress
   * - Lane, BE, and ring ingress, BE
     - 124
     - Room for a largest TT or RC frame on each of the four lanes, the ring floor, and
       one page for each lane's hand
   * - Ring ingress, TT, RC or sync
     - 0
     - Ring ingress takes the pages its header asks for
   * - Lane frame with a ring destination
     - 24 more
     - The ring bubble

The floors in ``page_alloc`` are therefore ``FLOOR_LANE = 24``, ``FLOOR_RING = 24`` and
``FLOOR_BE = 124``, and the sum of pages and floor needs 8 bits.

The four pages of the hands come from a lane whose BE page was refused. Its hand is then
empty and the page stays in the shared count, where BE traffic can take it. The lane's
next frame fills the hand again, and when that frame is TT or RC the page comes out of its
reservation, whose close returns 24 less the allocations made. The shared count then
stays one page short of what the floors assume, once for each lane at most. The page
ownership model found this case (``models.rst``), and the floor carries one page for
each lane to cover it.

Say the buffer is full of BE frames from every lane and from the ring, so that at least
124 pages are free and not reserved, less up to four for the hands, and then a 1514-byte TT
frame for a port of the same slice starts on all four lanes in the same cycle. The
admissions come one after the other, and each needs 24 pages for itself and 24 for the
ring floor. With 120 free the first leaves 96, the second 72, the third 48, and the
fourth finds 48 and leaves 24, the ring floor. All four are stored. BE traffic can fill no
more of the buffer until pages come back, because every BE page and every BE ring frame
needs 124 left after it. BE frames can fill at most 380 - 124 = 256 pages, and one more
for each empty hand, 260 at most, against 336 before.

A TT or RC frame with a ring destination also needs the ring bubble, 24 pages more. In the
same case three such frames are stored (120 to 96, 72 and 48), and the fourth finds 48 of
the 72 it needs and is dropped and counted in ``admission_drops``. A BE floor of 144 would
hold the fourth as well, but it does not fit the line-rate workload, as the measurements
below show, so the guarantee for frames with ring destinations covers three lanes at once.

The floor could not simply be raised with BE frames still reserving 24 pages at their
header. In the ``workload`` run, a BE floor of 96 passes, but 120 drops 9 frames and
leaves the lanes at 55 % of line rate, and 144 drops 14 and leaves them at 40 %. Its
frames hold up to 287 pages with their reservations, of which 84 are the reservations of
frames still arriving.

With BE pages taken one at a time, the same run passes at a floor of 120 without a drop
(124 is measured with the bench of this release).
At 144 it still refuses two BE frames at their header, one from lane 0 and one of 23
pages from the ring, and its line-rate check fails at 85 %. At the first refusal the
frames held 187 pages and 31 more were reserved and not yet taken, among them those of TT
and RC frames from the lanes, which reserve 24 pages however short they are. The ring
frame needed 167 and found 162.

Ring ingress takes the pages its header asks for, and drops and counts a frame that
finds none. A BE frame from the ring is held to the BE floor, so BE traffic of other
slices cannot take the room kept for TT and RC frames either. The page ownership model
found this gap in the first version of the rules, where every ring frame could use the
last free page. Ring ingress never holds ``ring_rx_ready`` low for pages or queue entries,
so a full slice cannot stop the ring. After a core reset the free list is empty and pages
come from a counter of never-used pages, so the first frame after reset is stored at once.
Freed pages join the linked free list.

The free list is linked through the two 256x32 page-list macros, which also hold each
frame's chain of pages and the reference count of its first page. Page p sits in macro
``p[0]`` at address ``p[8:1]``, which gives the allocator two accesses per cycle.

Releases
--------

Every reference that an egress gives up returns to the page allocator through a release
queue. A lane egress has one of 16 entries for everything it gives up. The ring egress
sends its own releases straight out and has a queue of 16 entries for dropped
descriptors. A frame that was sent or aged out enters a lane egress queue only while
fewer than 5 entries wait, and otherwise waits in the egress. A descriptor that finds its
TT table or its queue full cannot wait, because the commit bus does not stop. Its release
must be queued in the same cycle, so the depth of the queue has to be bounded by
construction.

Admission provides the bound. While a lane egress queue holds 6 entries or more, or the
ring egress queue holds 5 or more, the allocator admits no frame from any source, and each
refused frame is counted as an admission drop. Every dropped descriptor belongs to a frame
that was admitted, so we only need to count the admitted frames that can still be dropped.
A receive port admits frames only in its intake, one at a time, and hands a frame to its
finishing stage only when that stage is idle, that is after the frame before was
committed or dropped. Admission does not wait for the close of the frame before, but a
receive port still holds at most two admitted frames whose descriptors have not yet
reached the egresses, one in each stage. Ring ingress asks for admission only after its
previous frame has been closed, and closes a frame only after the one before has been
committed, so it holds at most two as well. The five writers hold at most ten such frames.

The flag of a lane egress is registered there and again in the allocator, so each
admission sees the queue level of the cycle before. With that level at 5 at most, the
queue holds at most 6 entries in the cycle of the admission, and the ten frames that can
still drop bring it to 16. Sent and aged-out frames add nothing past that, because they
enter only below 5, and they cannot raise the flag on their own. The ring flag is taken from the registered level and switches at 5,
which again gives 16.

Before this bound the queues had 8 entries and a drop into a full queue lost its release.
The pages of that frame never returned, so a pile-up of queue-full drops while the page
list was slow could take the buffer down in steps until it refused every frame.

Policing
--------

The policer follows ARINC 664 Part 7, with credit kept as time. Each bucket holds 24 bits
of credit in ticks of 32 core cycles and the 8-bit tick of its last update. A frame of
length L costs ``cost * L`` ticks, where ``cost`` is the VL's ticks per byte. Keeping the
credit as time means that an update adds whole ticks and never rounds away the credit of
a slow VL. A 64-byte frame every 128 ms, for example, has a cost of 58,594 ticks per
byte, and every elapsed tick counts.

Each ``vl_engine`` serves the VLs whose index ends in its number, so its descriptor and
bucket macros hold 256 entries each. It has at most one read-modify-write in flight and
writes the bucket 5 cycles after reading it:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - Read the bucket and the descriptor
   * - 1
     - Macros
   * - 2
     - Read data registered
   * - 3
     - Elapsed ticks, ``cost * L`` and ``cost * cap_bytes``
   * - 4
     - Credit with elapsed ticks, capped, compared with the cost
   * - 5
     - Bucket written

A frame of one VL that ends right behind another therefore reads the credit that the
previous one left. In idle cycles each engine refreshes its 256 buckets in turn, about
1,500 core cycles a pass, which is far inside half the wrap of the 8-bit update time
(128 ticks, 4,096 core cycles). An elapsed time with its top bit set counts as zero.

An AHB access to the tables comes after lookups and police requests, and before the
refresh, which never starts while an access waits. A descriptor read needs only a cycle
without a lookup or the start of an update. Each lane looks up and polices at most once
in any 48 cycles, because its frames reach the intake at least that far apart, so at most
eight cycles are taken and the read is acknowledged within 11 cycles of its request. A
bucket access or a descriptor write needs the update slot free as well. An update takes 6
cycles, so the access waits for a refresh in flight (5 cycles left) and an update for each
of the four lanes (24), which gives 29 cycles before it can start and an acknowledge
within 32. A descriptor write also gives way to the four lookups, each of which can hold
back an update by a cycle, so it is acknowledged within 36. The interface gives these
bounds, and the testbench checks them from ``tbl_req`` to ``tbl_ack`` at every engine.

TT egress
---------

A TT frame's descriptor waits in its port's 8-entry TT table. When a window opens, the
port takes the oldest entry whose VL matches the schedule entry in the window's first
cycle, or nothing, so TT frames leave in schedule order whatever order they arrived in,
and an entry stored later waits for the next window of its VL. Each entry is stamped with
a free-running 32-bit count of core cycles and is dropped and counted once it is older
than ``TT_MAX_AGE``, so its age does not depend on ``sync_time`` or ``CYCLE_LEN``. The chip
wraps ``sync_time`` at the schedule cycle ``CYCLE_LEN``, and the schedule walk takes every
distance modulo that length, so a core reset after any number of schedule cycles finds the
schedule phase again from ``sync_time`` alone.

The walk loads one entry at a time from its table macro and compares it with ``sync_time``
in a pipeline: the port registers ``sync_time``, and the difference, the distance and the
in-window flag take a cycle each. The walk therefore sees ``sync_time`` 4 cycles late,
opens a window on the next edge and starts its TT frame in the cycle after, 5 cycles after
``sync_time`` reached the opening. When a window ends, the walk needs 8 cycles to read,
load and arm the next entry:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Walk, counted from the edge at which the in-window flag falls
   * - 1
     - Read the next entry
   * - 2, 3
     - Macro and its read register
   * - 4
     - Entry loaded
   * - 5 to 8
     - Armed, while the distance and the flag of the new entry settle
   * - 9
     - Window opens if the flag shows ``sync_time`` inside it

The flag of cycle 8 shows ``sync_time`` 8 cycles after the end of the window before, so
the next window opens on time when it opens at least 8 cycles after that end, and late by
the difference otherwise. A window that has already ended then is missed, and the walk
waits for its next opening a schedule cycle later. When ``SCHED_LENi`` is written from 0,
the port registers it, the walk leaves its idle state and reads entry 0 through the same
steps, so it looks at ``sync_time`` from 5 cycles after the register changes. That is
before the AHB write completes, so windows follow the schedule from the first schedule
cycle that begins 5 cycles after the write. In the cycle of the write the walk waits for
entry 0's next opening, or opens it at once when ``sync_time`` is inside it.

RC and BE frames are held when they cannot finish before the next window opens. A frame
of L bytes occupies the lane for ``3 * (floor(L/4) + 7)`` cycles: two words of preamble,
``floor(L/4) + 2`` words of data, FCS and Terminate, and three Idle words. The gate
compares that lane time, ``GUARD``, a margin of 22 cycles and the lane time still owed to
frames already started with the distance to the next opening. Through its three stages
that distance is 6 cycles old when the frame starts, so the frame starts only with at
least ``3 * floor(L/4) + 17 + GUARD`` cycles and the owed lane time left before
``sync_time`` reaches the opening. The TT frame of the opening starts 5 cycles after that
and takes the same read and FIFO path, so the frame leaves the lane at least ``GUARD + 1``
cycles before the TT frame would start. After a window ends, the walk arms the next entry
in 8 cycles and the gate's stages add 7, so the earliest start is 15 cycles after the end,
and a frame fits a gap when the gap is its need plus 11 cycles. The window's own TT frame
counts as owed lane time, which is 0 by then when it is no longer than its window. A new
frame may also start only 40 cycles after every frame but the newest one has left the
lane by the count, about 42 cycles after the TT frame's start, which binds only for
windows shorter than 32 cycles.

A step of ``sync_time`` moves all of this with it. A forward step of d cycles shortens the
distance to the next opening by d, so a frame that has started can end up to d cycles
later against that opening, which ``GUARD`` covers when d is at most ``GUARD``. A step that
lands inside a window opens it within the 4 cycles of the pipeline, or 8 more when the walk
is still loading the entry, so a step of at most the window length less 8 never passes a
window unseen. A backward step only lengthens the distance, and the walk moves on from a
window it has left, so no window opens twice. A forward step over a whole window leaves the
walk waiting for that entry a schedule cycle later, so the windows before it in the next
cycle are missed too, and from the cycle after that everything follows again. The TT
choice and the TT age do not depend on ``sync_time`` after the opening.

Compression
-----------

Sync frames come from the four lanes and, with the first slice's receive time in the ring
header, from the ring, so masters on other slices are counted. The compression master
computes each frame's permanence point and stores it in the slot of its master, as an
offset from the opening of the window that contains it. There are two banks of eight
slots: the current window and the next one, so a frame from a directly attached master
with a short transparent clock, whose permanence point lies a whole integration cycle
ahead, waits for its window instead of being counted late.

The window closes ``CM_CLOSE_LAT`` after its end. At close the eight slots are sorted by
an odd-even merge network of six layers, one layer a cycle, with invalid slots last:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - Close detected, slots captured, next bank becomes current
   * - 1 to 6
     - Sort layers
   * - 7
     - f-th lowest and f-th highest selected from n
   * - 8
     - Mean minus expected point
   * - 9
     - Saturated and registered at the outputs

This gives the result within 10 cycles of close, inside the 11-cycle bound.

When ``CM_CTRL[0]`` rises, the master takes the window that opens at ``CM_OPEN`` as its
current one and starts taking sync frames 9 cycles later, wherever ``sync_time`` stands.
Frames that came before are lost. If that window's close point lies less than half an
integration cycle behind ``sync_time``, the window closes at once and the master moves on
to the next. If it lies further behind, the master waits for that close in the next
schedule cycle. Frames of the windows in between then fall into the next window or outside
both, and are counted in ``late`` or ``out_of_window`` or kept in the next bank. Such a
kept value belongs to the window after the one at ``CM_OPEN`` of the cycle of the set, and
it stays in the slot of its master until that window closes in the following cycle, where
a master that sends nothing would leave it in the vote. So the windows of the first
schedule cycle after the set can miss frames or hold old ones, and from the second one on
every window sees exactly its own frames.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 16 32

   * - Use
     - Macro
     - Count
     - Size (um)
     - Placement
   * - Buffer banks
     - ``fakeram_256x128``
     - BANKS
     - 16.72 x 84
     - Two rows in the middle, mirrored in pairs so pins face a shared channel
   * - Schedule tables
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42
     - One beside each lane band, pins facing east into the core
   * - VL descriptors
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42
     - East column, each facing its bucket macro across a channel
   * - Bucket states
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42
     - East column
   * - Page lists
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42
     - East column, facing each other across a channel by the street

Every macro sits behind an ``sram_*`` wrapper that registers its read data, so a read
takes two cycles and no logic follows the macro output. The macros have a typical view
only, so they are timed with a 10% derate, and figures that rest on them are estimates.

Floorplan
---------

The core is sized from the synthesized netlist as (standard-cell area with every flop at
its scan twin's size plus macro area) / 0.56, in a 1.4:1 rectangle with the long side north
to south, because the west edge must carry 297 lane pins in the PHY's order. At six banks
the cells take 20,087 um2 and the 20 macros 16,152 um2, so the core needs 64,712 um2. That
gives 214.97 um across (snapped to the 0.054 um site) and 300.24 um tall (snapped to eight
rows, 2.16 um, which is also a whole number of M4 tracks). A margin of 2.16 um on every side
makes the die 219.29 x 304.56 um. All coordinates below are in the die's frame.

Macros stand in one wall from west to east, butted where two edges without pins meet and
with a 14 um channel wherever pins face each other. The banks stand in two rows of three
columns. Column 0 and column 2 are mirrored (MY) so that their pins face east, and column 1
(R0) faces column 0 across a shared channel. The wall ends 14 um short of the core's east
edge, so the east strip is wide enough for tapped rows. Macros stacked one above the other
in the east column stand 0.48 um apart. Their lowest pin (``rd_out[0]``) lies 48 nm above
the bottom edge, and with the macros butted its wire broke M4 spacing to the macro below.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 30

   * - Column
     - x (um)
     - Orientation
     - Macros
   * - Schedule
     - 69.17 to 85.89
     - R0
     - One 256x64 table centred in each lane band (y 18.67, 93.74, 168.82, 243.89)
   * - Bank column 0
     - 85.89 to 102.61
     - MY
     - Banks 0 and 3
   * - Channel
     - 102.61 to 116.61
     -
     - Pins of columns 0 and 1
   * - Bank column 1
     - 116.61 to 133.33
     - R0
     - Banks 1 and 4
   * - Bank column 2
     - 133.33 to 150.05
     - MY
     - Banks 2 and 5
   * - Channel
     - 150.05 to 164.05
     -
     - Pins of column 2
   * - Descriptor
     - 164.05 to 180.77
     - MY
     - Descriptor tables at y 2.16, 44.64, 217.92 and 260.40; page list 0 at y 175.44
   * - Channel
     - 180.77 to 194.77
     -
     - Pins of the descriptor and bucket pairs
   * - Bucket
     - 194.77 to 203.13
     - R0
     - Bucket tables beside their descriptors; page list 1 at x 186.31, y 175.44

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Region
     - Position (um)
     - Contents
   * - West strip
     - x 2.16 to 69.17, full height
     - Four lane bands in PHY order: capture, launch and forwarding flops in columns at
       their pins, ``lane_rx``, ``lane_tx``, ``rx_port``, ``egress_port``
   * - Bottom bank row
     - y 2.16 to 86.16
     - Banks 0 to 2 on the south edge
   * - Street
     - y 86.16 to 176.40, full width
     - Write muxes near the channel mouths, read buses, crossbar wiring from west to east
   * - Top bank row
     - y 176.40 to 260.40
     - Banks 3 to 5
   * - North strip
     - y 260.40 to 302.40, x 85.89 to 164.05
     - ``ahb_regs``, ``compression_master``, north pins
   * - East column
     - x 164.05 to 203.13
     - Descriptor and bucket pairs, the page-list pair with ``page_alloc``, ``vl_engine`` in
       each pair's channel
   * - East strip
     - x 203.13 to 217.13
     - ``ring_port`` flops at their pins

The north strip is 42 um, one table height. The street takes what the core height leaves
between the bank rows, 90.24 um at six banks. The crossbar needs about 1,400 wires across
every north-south cut of it. M4 (48 nm pitch) gives about 1,880 tracks in that height and
M6 (64 nm, less the straps) about 1,310, so after the global router's reserve the street
alone offers about 2,400 for the crossbar. The M6 tracks over the bank rows are then left
to the bank pin wires.

Cells are kept out of the bank channels on every side that has pins, 7 um wide including the
2 um row halo, and out of each channel's mouth for 12 um and 3 um into the street, by soft
blockages. A bank pair brings 534 signal pins into its channel, and these wires leave only
through the mouth, or over the banks on M6, which is the only horizontal layer over a
macro. The bank port logic therefore stands mostly in the street in front of the mouths.
Placement aims at a density of 0.50 so that the hub between the bank rows spreads into the
west and north strips.

Pins are on M4 on the west edge (lanes, 0.768 um pitch) and the east edge (ring, 0.96 um
pitch), and on M5 on the north edge (bus, resets, clocks and time base, 0.912 um pitch) and
the south edge (scan).

Signal routing uses M1 to M7. The power grid is M1 rails, M5 and M6 straps (M5 also over
the macros to reach their M4 rails), M7 straps and an M8/M9 mesh that carries the supply.
The static IR drop must stay within 2% per rail, counting 4.0 mW per 256x128 macro,
2.5 mW per 256x64 and 1.5 mW per 256x32, with the supply fed at the bump sites, each
rail's bumps on a 40 um pitch over the block.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Layer
     - Strap width (um)
     - Pitch of a pair (um)
     - Note
   * - M1, M2
     - 0.018
     - 0.54
     - Rails on every row
   * - M5
     - 0.12
     - 5.4
     - Also over the macros, down to their M4 rails
   * - M6
     - 0.288
     - 10.8
     - Twice the stock pitch, so the crossbar keeps its M6 tracks over the banks
   * - M7
     - 0.544
     - 10.8
     -
   * - M8
     - 2.0
     - 10
     - The widest strap that the rules allow
   * - M9
     - 2.0
     - 6
     - The widest strap that the rules allow, VDD centred at x 11.16 + 6k in the die

M8 and M9 are 0.4 ohm a square, so their straps carry most of the drop, and the mesh is
made as dense as the layers allow. The first routed layout had 1.6 um straps every 20 um
there and dropped 3.7% on VDD and 4.9% on VSS. The bumps of VDD stand at x 12.3 + 40k and
y 12.3 + 40j in the die, those of VSS 20 um further in both directions, and each feeds the
two or three M9 straps of its rail under its 16 um pad, at five points along each. Sign-off
takes these points from ``signoff/ttsw_slice.toml``, which ``scripts/bump_sources.tcl``
writes from the floorplan.

Clock trees and lane skew
-------------------------

Each domain gets its own tree within 80 ps of skew and 350 ps of insertion delay at every
corner. The ``core_clk`` tree is a trunk from the north pin to the centre of the die, then
balanced branches, with the SRAM clock pins on the register tree. Each lane's receive tree
starts at its pin in the middle of the lane's group, and ``tx_clk`` runs along the west
strip. The trees are built after placement (``make cts``) from SLVT buffers, BUFx4f to
BUFx16f, because the buffers that the tree builder picks by itself are RVT and gave 480 ps
of insertion at SS. Clock wires are estimated as M5 (19 ohm/um) in place of the
platform's 51 ohm/um, since the tree is routed on M4 to M7.

Inside each tree some groups of registers are held closer than the tree limit, because a
lane budget or a port budget depends on them:

.. list-table:: Skew groups
   :header-rows: 1
   :widths: 28 18 54

   * - Group
     - Limit
     - How it is held
   * - The 36 capture flops of a lane
     - 30 ps
     - One BUFx6f beside the flop column drives all 36. The tree builder takes that
       buffer as a sink and leaves the net below it alone.
   * - The 36 launch flops and two forwarding flops of a lane
     - 15 ps
     - Likewise one BUFx6f for the 38 flops.
   * - Registers on ``ring_*`` and ``sync_*`` port paths
     - 25 ps from the mean of ``core_clk``
     - No special handling. The whole tree is balanced to about 20 ps, so every register
       lies near the mean. Sign-off allows 53 ps (5% of the period).

An SRAM clock pin loads 25 fF, about as much as a leaf of 24 flops. The tree builder puts
macros on a tree of their own, which can arrive 150 ps ahead of the registers, so the SRAM
clock pins are taken off before the tree is built. Afterwards each SRAM gets a
buffer of its own beside its clock pin, of the same cell as the nearest leaf driver and
fed from the same net, so it is clocked about when the registers around it are. Hanging
the pins on the leaf nets directly was tried first, and two SRAMs on one leaf gave 130 ps
of clock slew at TT against sign-off's 60.

``laneI_tx_fwd`` is made like the data: a flop toggling on each rising edge of ``tx_clk``
and one toggling on each falling edge, in the lane's launch column, combined by one XOR
gate. Its delay then tracks the data's clock-to-output at every corner, where an
inverter would leave about 50 ps of offset at SS. The capture, launch and forwarding
flops are placed by script at their pins, each with the same load, so each lane's 36
bits see the same wire. Two things in the flow work against this, and the clock tree
step undoes them. Placement repair buffers the forwarding flop's output when that flop
also feeds a distant scan input, and the buffer ends up in front of the XOR gate (65 ps
at SS). The XOR inputs are therefore moved back onto the flop outputs. Repair also leaves
the forwarding flops RVT while the launch flops become LVT. So the forwarding flops take
the launch flops' threshold, and the XOR gate is SLVT because it is 25 to 50 ps slower
than the inverter that each data bit passes. These cells and nets are then kept from
later repairs. Each launch and forwarding flop that also drives a scan input gets a
buffer beside it for that load, because the wire to the falling-edge flop of the next
lane (75 um) slowed the forwarded clock by 60 ps.

The nets from the launch flops to the pins are left to repair, and the constraints keep
it from pulling the data away from the clock. Hold repair also pads ends that already
meet hold, as far as their setup slack allows. Against the PHY's window alone a data pin
has about 300 ps of setup and of hold, and at global route the repair put up to 240 ps of
buffers in front of every pin though no hold was missed. So once the tree is built, the
layout constraints also hold each data and control pin within the transmit budget
(80 ps) of its forwarded clock's falling edge, which the same ``tx_clk`` edge launches.
That check takes the early and late derates on both sides and is stricter than the
spread below, which compares late with late and early with early. Repair then keeps the
data within the budget on its own. Sign-off reads the PHY's window only.

.. list-table:: Lane budgets
   :header-rows: 1
   :widths: 20 80

   * - Direction
     - Budget
   * - Receive
     - Spread of data-minus-clock delay from pin to capture flop within 60 ps across a lane
   * - Transmit
     - Spread among a lane's bits and its forwarded clock at the pins within 80 ps

The receive window is 2.7 ns of a 3.2 ns period, so the input delay is 1.2 ns minimum and
1.7 ns maximum against the clock pin. The transmit window is ±1.2 ns around the forwarded
edge, which sits 1.6 ns after the launch edge, so the data has 0.4 ns of margin on each
side before skew and uncertainty.

``make clock-report`` (``scripts/clock_report.tcl``) measures the trees, the skew groups
and the lane budgets at SS, TT and FF, one session per corner, because a forwarded clock's
latency mixes corners in a session that holds several. It fails on any miss.
``make skew-table`` runs it on the routed database with sign-off's extracted parasitics,
which gives the skew table of the hand-off. Times are arrivals at the clock pins with the
5% derates of the constraints:

- Skew is the spread of the late arrivals over a domain's registers and SRAMs, and
  insertion delay is the latest of them. Clock gates are not counted as sinks. Clock slew
  is held to 60 ps at TT only, as sign-off does.
- The distance of a port register from the mean uses the point midway between early and
  late arrival, and the mean leaves out the SRAMs, as sign-off's clock check does.
- On receive, each bit's data arrival at the capture flop minus the clock arrival there is
  taken for the late and for the early times, and the larger of the two spreads counts.
  The input delay is the same for every bit of a lane, so it drops out.
- On transmit, each pin's delay is counted from the ``tx_clk`` edge that launches it, and
  again the larger of the late and early spreads counts.

After the tree the constraints are read again with ``clock_tree_built`` set, so that the
ring, time base and AHB budgets count from the mean arrival of the built tree. Setup and
hold are then repaired at SS and FF together, hold with a margin of 15 ps at FF, the
corner that binds. Global route after the tree took up to 15 ps of that margin on a ring
input and 7 ps on ``hclk``, so a smaller margin would leave hold misses for the repair
after routing. The run record of the first trees gives the figures.

Power
-----

This section plans release 1.2, which gates the clocks of registers that hold their value.
Its figures come from run r16, which ran sign-off's power check on release 1.1's layout
(the r15 rebuild of commit 3e18891, with the same DEF and netlist as r14) at TT on the
workload, and from the gated synthesis of run r17 with the workload's enable activity.
``make power-1.1`` reruns those power checks from release 1.1's commit, and
``make power-breakdown`` (``scripts/power_breakdown.py``) splits sign-off's
``power/instances.tsv`` by unit and kind.
The clock tree is every buffer and inverter that drives a net marked as a clock in the
DEF. The SRAMs are shown with their Liberty power alone. Sign-off adds the 53.0 mW of
the specification's per-macro figures on top.

.. list-table:: Release 1.1 on the workload at TT (run r16)
   :header-rows: 1
   :widths: 30 14 14 42

   * - Kind
     - Cells
     - mW
     - What draws it
   * - Flops
     - 31,899
     - 31.33
     - Mostly the clock pin: 0.98 uW a flop on the mean, at every edge, held or not
   * - Clock tree
     - 1,876
     - 13.98
     - The buffers and wires that carry the clock to those 31,899 pins
   * - Gates and multiplexers
     - 111,132
     - 3.58
     - Logic, the hold multiplexers and the layout's repair buffers
   * - Clock gates
     - 58
     - 0.02
     - The register file's instantiated gates, nearly always shut
   * - Logic without the SRAMs
     -
     - 48.91
     - ``power_mw - macro_power_mw`` of sign-off
   * - SRAMs (Liberty)
     - 20
     - 53.20
     - Placeholder figures of the kit's memories

By unit, the flops of the four lane egresses draw 11.75 mW. Then come the ring port at 3.58,
the crossbar at 3.11, the receive ports at 3.01, the transmit FIFOs at 2.67, the
compression master at 2.25, the VL engines at 2.19, the receive FIFOs at 1.01, and the
rest at under 0.6 each. Most of these are storage arrays: queues, tables and FIFOs,
whose entries are written once in many cycles. ASAP7 has no flop with an enable, so each
stored bit takes a hold multiplexer and a clock edge in every cycle.

Gating plan
~~~~~~~~~~~

Synthesis turns the enable of every set of 8 bits or more into the kit's clock gate
``ICGx1_ASAP7_75t_L``. The 58 instantiated gates of the register file use the same cell.
The gate takes the place of those bits' hold multiplexers, and up to 48 bits share one
gate. Synthesis is chosen over gates in the RTL because it needs no RTL change, finds
every enable in every unit, and writes hints that let the equivalence check follow each
register to its gate. The 465 enables of 8 bits or more (8 to 144 bits, 20 on the median)
get 596 gates.

The first trial (r17) let each gate's drive set its bits, about seven, and gave 2,076
gates. The tree builder still put a BUFx4f or BUFx6f behind nearly every gate, so a gated
branch is the gate and one buffer layer to its flops. The builder balances branches behind
gates against the rest of the tree, and the skew table counts every register, gated or
not. With up to 48 bits a gate still needs only that one layer, and the domain has a
quarter of the gated branches to balance.

The enable's activity was measured on the synthesized gated netlist by ``make
enable-activity``. The locked bench's
workload ran in the simulator (BENCH PASS), with a probe written by
``scripts/enable_probe.py`` that counts the cycles in which each gate's enable is high.
``make gating-estimate`` (``scripts/gating_estimate.py``) then takes each gated flop's
power in release 1.1 (run r16). It expects the flop to keep its open share of that power, and charges each gate
0.35 uW plus a flop's share for its open cycles.

The table below was made before the gated layout was measured, from the 2,076-gate
synthesis of r17. The 596 gates hold the same bits behind the same enables.

.. list-table:: Gated registers and expected saving (gated synthesis of run r17; power of run r16)
   :header-rows: 1
   :widths: 20 36 8 8 8 10 10

   * - Unit
     - Registers and enables
     - Gates
     - Bits
     - Open
     - Flops before (mW)
     - Saving (mW)
   * - Lane egress (4)
     - BE and RC queue entries (write of the entry), TT table entries (``tt_time``,
       ``tt_len``, ``tt_vl``, ``tt_first``: entry written), release store, reader's hold and
       split words, schedule table read data, age arrival
     - 1,068
     - 7,632
     - 7.9%
     - 8.47
     - 7.30
   * - Ring port
     - Egress prefetch and queue entries, dropped-descriptor queue, ingress skid buffer and
       write store
     - 398
     - 2,900
     - 12.2%
     - 3.19
     - 2.61
   * - Compression master
     - Slot values and held receive times and transparent clocks (slot written)
     - 117
     - 911
     - 0.0%
     - 1.03
     - 0.99
   * - Crossbar
     - Bank read data registers (bank read)
     - 96
     - 768
     - 5.6%
     - 0.85
     - 0.77
   * - Receive ports (4)
     - Write word, finish-stage frame fields, policing length, write address
     - 196
     - 1,388
     - 43.2%
     - 1.51
     - 0.71
   * - VL engines (4)
     - Descriptor and bucket read data, read-modify-write fields
     - 60
     - 460
     - 16.7%
     - 0.53
     - 0.41
   * - Register file
     - Lane configuration, table data and counter fields not already behind a gate
     - 49
     - 372
     - 12.9%
     - 0.35
     - 0.28
   * - Page allocator
     - Discard head and list words
     - 44
     - 258
     - 12.1%
     - 0.29
     - 0.23
   * - Lane receive (4)
     - FCS state and the older and newer words of the decoder
     - 48
     - 384
     - 67.6%
     - 0.23
     - 0.04
   * - Total
     -
     - 2,076
     - 15,073
     - 13.4%
     - 16.45
     - 13.32

The flops were expected to save 13.3 mW. The tree was expected to shrink with its sinks,
from 31,899 flop pins to 15,102 ungated flops and 2,134 gates, about 17,200 pins. If its
power followed the count, it would fall from 14.0 mW to about 7.6. Logic power on the
workload was then expected near 48.9 - 13.3 - 6.4 = 29.2 mW, against the goal of 34.0.
The hold multiplexers that go are part of 3.58 mW of logic, and no saving was counted for
them. The measured figures follow the list of what stays ungated.

Ungated, and why:

- The 144 receive capture flops, the 144 transmit launch flops and the 8 forwarding flops
  hold the lane budgets, and each group hangs on one buffer beside its column (Clock trees
  and lane skew). None of them has an enable. Synthesis is also told to give them no gate,
  so that a later change cannot slip a gate into a budget path.
- The synchronizers and reset synchronizers have no enable. A gate there would put a latch
  into a crossing.
- The receive and transmit FIFO storage, 4,736 bits, which drew 1.01 and 2.67 mW. Their
  write enable comes from the full flag, which reads the synchronized read pointer.
  Synthesis keeps a multiplexer for an enable whose paths carry a timing exception. Gating
  these entries would take gates instantiated in the FIFO's RTL, whose reset handshake and
  frame order have their own proofs. That change waits until the gated layout has shown
  whether the goal needs it.
- Enables that synthesis finds late: 5,896 bits (with the FIFOs) keep their multiplexer.
  So do 248 bits in sets of fewer than 8, where a gate costs about as much as it saves.
- Counters and state that change in most cycles: a gate there saves nothing.

Measured on the workload at TT, the gated trial layout of run r18 draws 31.29 mW of logic.
Release 1.1 drew 48.91 mW. The record run r20 added hold buffers at the SRAM inputs to
this layout and measured 31.44 mW, with 28.11 mW on the idle stretch (46.17 in release
1.1).

.. list-table:: Logic power by kind, mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Release 1.1 (r16)
     - Expected
     - Release 1.2 (r18)
   * - Flops
     - 31.33
     - 18.0
     - 17.39
   * - Clock tree
     - 13.98
     - 7.6
     - 10.29
   * - Clock gates
     - 0.02
     - (in the flops)
     - 0.34
   * - Gates and multiplexers
     - 3.58
     - 3.58
     - 3.27
   * - Logic
     - 48.91
     - 29.2
     - 31.29

The flops came out as expected. The tree kept more than its share of the sinks, because
the buffers behind the gates are part of it and the top of the tree still spans the whole
die for 15,102 ungated flops. The next candidates are the FIFO storage, which needs gates
in the RTL, and the crossbar's bank data registers.

Reset: every register resets synchronously, so a gated register must be clocked while
its reset is low. A synchronous reset is a write, so the enable that synthesis gates
includes the reset term. The register file's own gates do the same by hand
(``write | ~rst_n``). The bench's runs on the netlists, the reset runs among them, check
this.

Test enable: the gate's test enable (SE) is ``test_mode``. Synthesis ties SE low, and
``scripts/gate_test_enable.py`` moves every such SE onto ``test_mode``. The architecture
gives ``test_mode`` that role, and the 58 instantiated gates already have it. ``test_mode``
is 1 throughout the ``shift`` mode and 0 in ``func``, and it is a constant for timing, so
it adds no timed path to 2,134 enables. ``scan_en`` would open the gates only while
shifting, and the capture cycle would then test the enable logic too. It was not chosen,
because it switches between shift and capture and would be a timed, high-fanout net into
every gate. With ``test_mode`` held at 1 every gate is open, so scan shift clocks every
flop. The enable logic is then only seen in functional mode: a fault in it cannot show
in a scan capture.

Repair after routing
--------------------

Between detailed routing and the final views, ``make eco`` extracts the routed layout
with the platform's rules and repairs what the extraction shows. Slew, load and setup are
repaired at SS and hold at FF, each in a session that loads that corner alone, because
with SS and FF loaded together hold repair padded the transmit pins far more than with FF
alone. A last session reads SS again on the result. Cells that the repair leaves alone
are locked while the new and resized ones are legalized, and only the nets on those
cells are routed again. Fillers are taken out first and put back at the end.

Hold is repaired to a margin of -0.1 ps, so the repair mends the ends that miss and pads
none that meet. The flow's extraction reads FF hold about 1 ps below sign-off's, which
covers what that margin leaves. Each session prints its edits and the slack before and
after, and ``5_eco.txt`` among the reports gathers them. On the r08 layout the stage
took under three minutes. It added one buffer and resized four cells for two hold misses
under the layout constraints, the worst by 3.2 ps.
