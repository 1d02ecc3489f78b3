Interface of the switch slice
=============================

``ttsw_slice`` is one quarter of a sixteen-port time-triggered Ethernet switch. It has
four 10 Gb/s lanes to a quad PHY on its west edge, a 128-bit ring to the neighbouring
slices on its east edge, and an AHB-Lite register port, the chip time base and scan on
its north and south edges. This document gives what a user sees at the pins and in the
registers, with enough detail to verify the slice from it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Clock
     - Function
   * - ``laneI_rx_data[31:0]``, ``laneI_rx_ctrl[3:0]``
     - in
     - ``laneI_rx_clk``
     - Receive lane I, 32-bit SDR XGMII (I = 0 to 3)
   * - ``laneI_rx_clk``
     - in
     - own
     - Recovered clock of lane I, 312.5 MHz
   * - ``laneI_rx_rst_n``
     - in
     - async
     - Reset of receive lane I, active low
   * - ``laneI_tx_data[31:0]``, ``laneI_tx_ctrl[3:0]``
     - out
     - ``laneI_tx_fwd``
     - Transmit lane I, 32-bit SDR XGMII
   * - ``laneI_tx_fwd``
     - out
     - ``tx_clk``
     - Forwarded transmit clock, inverted copy of ``tx_clk``
   * - ``tx_clk``
     - in
     - own
     - Transmit clock from the PHY, 312.5 MHz
   * - ``tx_rst_n``
     - in
     - async
     - Reset of the transmit side, active low
   * - ``ring_rx_data[127:0]``, ``ring_rx_valid``, ``ring_rx_first``, ``ring_rx_last``
     - in
     - ``core_clk``
     - Ring ingress from the previous slice
   * - ``ring_rx_ready``
     - out
     - ``core_clk``
     - Ring ingress flow control
   * - ``ring_tx_data[127:0]``, ``ring_tx_valid``, ``ring_tx_first``, ``ring_tx_last``
     - out
     - ``core_clk``
     - Ring egress to the next slice
   * - ``ring_tx_ready``
     - in
     - ``core_clk``
     - Ring egress flow control
   * - ``core_clk``
     - in
     - own
     - Core clock, 937.5 MHz
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``hclk``, ``hclk_rst_n``
     - in
     - own
     - AHB clock (250 MHz) and its reset
   * - ``ahb_hsel`` .. ``ahb_hrdata``
     - in/out
     - ``hclk``
     - AHB-Lite slave, 16-bit address, 32-bit data
   * - ``sync_time[31:0]``
     - in
     - ``core_clk``
     - Chip time base in core cycles, wrapping at the schedule cycle
   * - ``sync_corr[15:0]``, ``sync_corr_valid``
     - out
     - ``core_clk``
     - Clock correction from the compression master, signed core cycles
   * - ``slice_id[1:0]``
     - in
     - static
     - Position of the slice on the ring, tied off at chip level
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - Scan shift enable and test mode, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in/out
     - per chain
     - Scan chains

Slice s owns switch ports 4s to 4s+3. Lane I of slice s is switch port 4s+I.

Lanes
-----

Each lane carries 32-bit SDR XGMII: byte k is ``data[8k+7:8k]`` and ``ctrl[k]`` marks it as a
control character. The characters used are Idle (0x07), Start (0xFB, only in byte 0),
Terminate (0xFD) and Error (0xFE). A frame is sent as ``FB 55 55 55`` and ``55 55 55 D5``
(byte 0 first), then the frame from its destination address, then the FCS, then
Terminate in the byte after the last FCS byte with Idle in the rest of that word.
The FCS is the IEEE 802.3 CRC-32.

The receive side accepts any gap of at least one Idle word between frames. The transmit
side always sends exactly three Idle words after the word that carries Terminate when
the next frame is waiting, and this is the minimum gap used for the line-rate figure.

Receive data must be valid from 1.5 ns before to 1.2 ns after each rising edge of
``laneI_rx_clk`` at the pins. Transmit data is launched on ``tx_clk`` and is valid at the
pins from 1.2 ns before to 1.2 ns after each rising edge of ``laneI_tx_fwd``, which rises
half a period after the data changes.

A received frame is dropped and counted in ``rx_errors`` when its FCS is wrong, when it
contains an Error character, when a Start appears inside it, or when it is shorter than
64 bytes or longer than 1518 bytes including the FCS. The frame that such a Start begins
is received normally.

A dropped frame is counted once. Frame byte 0 is the first byte after the SFD. A frame
that carries an Error character or a Start within its first 16 bytes, or that is no
longer than 12 bytes including the FCS, never reaches a header decision and is counted in
``rx_errors``. Any other frame is counted under the first reason found:
``unknown_vl_drops`` or ``admission_drops`` at its header, otherwise ``rx_errors`` or
``police_drops`` at its end. A frame with no destination at all, such as a BE frame on a
lane whose ``BE_MASKi`` is 0, is refused at its header and counted in
``admission_drops``, even if it turns out bad later.

Frame classes
-------------

A frame whose first four bytes equal ``CT_MARKER`` is critical traffic, with frame byte 0
compared with ``CT_MARKER[31:24]``. Bytes 4 and 5 hold
the CT ID, big-endian, and the VL index is ``CT ID[9:0]``. The VL descriptor gives the
class, the destination ports and the policing figures. Any other frame is best effort and
goes to the ports in ``BE_MASKi`` of its lane.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Class
     - Code
     - Treatment
   * - TT
     - 0
     - Held in the egress port's TT table and sent only in a window of its VL
   * - RC
     - 1
     - Policed per VL at the slice whose lane received it, queued behind the windows,
       ahead of BE
   * - BE
     - 2
     - Queued behind the windows and behind RC
   * - SYNC
     - 3
     - Queued as RC, and given to the compression master

A sync frame names its master in ``membership_new`` (frame bytes 18 to 21, big-endian):
the master index is the lowest set bit among bits 7 to 0. A sync frame with none of these
bits set is forwarded but not used. The transparent clock is frame bytes 34 to 41,
big-endian, in units of 2^-16 ns. It is converted to core cycles as
``tc_ns - (tc_ns >> 4)`` with ``tc_ns`` the bits 47 to 16.

A frame is forwarded to every destination port in its mask except its own source port.
Destinations in this slice are served by its lanes, and any other destination makes the
frame go onto the ring.

Ring
----

The ring moves one 128-bit word per ``core_clk`` cycle in each direction with valid and
ready. A word is transferred in a cycle where valid and ready are both high. A ring frame
is a header word, marked by ``first``, followed by ``ceil(L/16)`` data words, the last of
them marked by ``last``. Frame byte n of a data word is in bits ``8n+7:8n``, and unused
bytes of the last word are zero.

.. list-table:: Ring header word
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - dest_mask
     - Switch ports still to be served
   * - 19:16
     - src_port
     - Switch port on which the frame entered the switch
   * - 30:20
     - length
     - Frame length L in bytes without FCS (60 to 1514)
   * - 32:31
     - class
     - 0 TT, 1 RC, 2 BE, 3 SYNC
   * - 42:33
     - vl
     - VL index (0 for BE)
   * - 74:43
     - rx_time
     - ``sync_time`` when the first slice took in the frame from its lane, 20 or 21 more
       than at the rising edge of ``laneI_rx_clk`` that sampled the frame's Start word
   * - 106:75
     - tc_cycles
     - Transparent clock in core cycles (SYNC only)
   * - 109:107
     - master
     - Sync master index (SYNC only)
   * - 110
     - master_ok
     - The sync frame named a master
   * - 127:111
     - zero
     -

A lane frame's rx_time is later than that only while the receive port of its lane is
behind after a dropped frame or a refused page.

Each slice clears its own four bits from ``dest_mask`` on ingress, delivers the frame to
those of its lanes whose bits were set, and forwards the frame if any bit remains. The
slice that first takes a frame from a lane clears its own bits too, so a frame never
returns to its source slice.

Ring ingress drops and counts (``ring rx_drops``) a frame whose word count disagrees with
its header length, and a frame cut by a new ``first`` before its ``last``. A ``first`` in the
middle of a frame starts the new frame, which is then taken normally. After its own core
reset, the slice discards ring words up to the next ``first``. Ring ingress never holds
``ring_rx_ready`` low for lack of pages or queue entries: such a frame is dropped and
counted. ``ring_rx_ready`` is low while the core is in reset, and otherwise only while ring
ingress waits for the buffer, between two frames or for a bank or a page inside a frame.
Outside a reset it stays low for at most 95 core cycles at a time. After a frame that ring
ingress dropped for its word count or a cut, the next such drop can hold it low longer,
until the buffer has begun to return the pages of the one before.

Ring egress serves TT frames first, then RC and sync frames, then BE frames, one frame at
a time and without windows. Besides its three 8-entry queues it holds the frame it is
sending, the next one it has started to read and one more that it has taken from a queue,
so up to three more frames than the queues hold can wait for ``ring_tx_ready``. These
three leave in the order they were taken, whatever their class.

Buffer admission
----------------

Frames are stored whole before they are forwarded. A frame of L bytes takes
``ceil((16 + L)/64)`` pages of 64 bytes, at most 24. The buffer holds 384 pages in six
banks (24 KB), of which each receive lane holds one for its next frame, so 380 are shared.
A lane whose page was refused at the BE floor holds none until its next frame asks for
one, so from 380 to 384 pages are free when the slice is idle. A TT, RC or sync frame
from a lane is admitted at its header against the pages that are free and not reserved
by other frames, and reserves 24 pages until its end. A BE frame from a lane reserves
nothing ahead. It is admitted at its header if it could take one page, and takes each
further page only while the floor below still holds. Ring ingress reserves the pages its
header asks for.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Source and class
     - Free and unreserved pages that must remain after this frame's reservation or page
   * - Lane, TT, RC or SYNC
     - 24, or 48 when the frame has a ring destination
   * - Lane, BE
     - 124, or 148 when the frame has a ring destination
   * - Ring ingress, TT, RC or SYNC
     - 0
   * - Ring ingress, BE
     - 124

With these floors a 1514-byte TT or RC frame for ports of this slice, starting on each of
the four lanes in the same cycle, is admitted on every lane, whatever BE traffic from the
lanes and the ring holds. When such frames also have a ring destination, three of them are
admitted in that case and the fourth may be refused. BE frames hold at most 256 pages, and
one more for each lane that holds no page.

Every frame is also refused while releases are backed up at an egress, that is while 6
or more releases wait at a lane egress or 5 or more descriptors dropped at the ring
egress wait for theirs. This happens only when frames are dropped at full egress queues
faster than the buffer takes their pages back.

A refused lane frame is dropped and counted in ``admission_drops``, and so is a BE lane
frame that is refused a page it needs after its header. Such a frame is counted once,
there and in no other counter, even when its FCS is also bad. A refused ring frame is
dropped and counted in ``ring rx_admission_drops``. The first frame after a core reset is
admitted and stored at once.

Egress and schedule
-------------------

Each egress port has an 8-entry TT table, a 16-entry RC queue and a 16-entry BE queue.
A frame that finds its queue or table full at that port is not sent there, and is
counted in ``queue_drops``. The ring egress has three 8-entry queues.

The schedule cycle is ``CYCLE_LEN`` core cycles, and ``sync_time`` counts from 0 to
``CYCLE_LEN - 1``. The chip must wrap ``sync_time`` at the schedule cycle. Entry e of
port i opens a window of its VL at ``open_time`` for ``length`` core cycles. Entries 0 to
``SCHED_LENi - 1`` are used, in ascending ``open_time``. A schedule starts when
``SCHED_LENi`` is written from 0, and windows follow it from the first schedule cycle that
begins at least 5 core cycles after that write. In the cycle of the write they are free.
To replace a running schedule, ``SCHED_LENi`` is written to 0 first. A window opens on time
when the window before it at the port ends at least 8 core cycles before it opens. Otherwise
it opens late by the difference, and a window that has ended by then is missed.

When a window opens, the port sends the TT frame of that VL from its table, or nothing. The
frame is chosen in the first cycle of the window, so a TT frame stored later waits for the
next window of its VL. A TT frame that stays in the table longer than ``TT_MAX_AGE`` core
cycles is dropped and counted in ``tt_drops``. Its age is counted in core cycles, whatever
``sync_time`` and ``CYCLE_LEN`` do.

RC, sync and BE frames are sent only when no window is open and when the frame can finish
before the next window opens. The time a frame needs is its time on the lane,
``3 * (floor(L/4) + 7)`` core cycles for its preamble, data, FCS, Terminate and three Idle
words, plus ``GUARD``. A frame starts only if it then ends on the lane, after the frames
started before it, at least ``GUARD`` core cycles before the TT frame of the next window
would start there. A frame waits at the head of its queue for a gap that fits it, and the
frames behind it in that queue wait too. A gap fits a frame when it is at least the
frame's need plus 11 core cycles long, and the window before it is at least 32 core cycles
long and no shorter than its TT frame's time on the lane. Every schedule cycle must
therefore have a gap that fits the longest RC, sync and BE frame of the port.

Windows and the gate follow ``sync_time`` as it is, steps included. While a schedule runs,
``sync_time`` may step back by any amount, and forward by at most ``GUARD`` core cycles and
by at most the shortest window of the port less 8 core cycles. A window that such a step
enters then opens at once and sends its TT frame that much later, a window that a step
leaves closes, no window opens twice in a schedule cycle, and RC, sync and BE frames keep
clear of the TT frames. After a larger forward step, windows and gate are free for the rest
of that schedule cycle and the next one.

When two TT frames of one VL wait in the table, the older one is sent first. Frames of one
class from one source port to one destination leave in the order they arrived.

Policing
--------

Each VL has a bucket of credit, kept as time in ticks of 32 core cycles. A frame of an
RC VL passes when the credit is at least ``cost * L`` ticks, where L is the frame length in
bytes without FCS, and that much is then taken from the credit. Credit grows by one per
tick up to ``cost * cap_bytes``. A frame of 1,000 bytes on a VL with a bandwidth
allocation gap of 1 ms and ``cap_bytes`` of 1,000 has a ``cost`` of 29, because 1 ms is
29,297 ticks. TT, sync and BE frames are not policed.
Policing uses a free-running counter of the slice, so a step of ``sync_time`` has no
effect on it. Every bucket is refreshed at least every 1,600 core cycles, so the 8-bit
update time never wraps between two updates. A frame of one VL sees the credit that the
previous frame left, however short the gap between them.

Compression master
------------------

The compression master takes the sync frames of up to eight masters from the four lanes
and from the ring. For each frame it computes the permanence point
``pp = rx_time + CM_MAX_DELAY - tc_cycles`` (modulo ``CYCLE_LEN``). Acceptance windows
open every ``CM_INT_CYCLE`` core cycles, the first at ``CM_OPEN``, and last
``CM_WINDOW`` core cycles. A frame belongs to the window that contains its permanence
point and is stored as its offset from that window's opening. It may arrive before that
window opens, during the previous integration cycle. A frame whose window has already
closed is counted in ``late``, and one that belongs to no window within the next
integration cycle in ``out_of_window``. A second frame of one master in one window
replaces the first.

A window closes ``CM_CLOSE_LAT`` core cycles after its end. ``CM_CLOSE_LAT`` must be at
least 64, the lane ingress latency, and more when masters on other slices take part.
With n stored values (n >= 1) and ``f = floor((n - 1)/3)``, the correction is the mean of
the f-th lowest and the f-th highest value minus ``CM_EXPECT``, rounded towards minus
infinity and saturated to 16 bits. It appears on ``sync_corr`` with a one-cycle
``sync_corr_valid`` no later than 11 core cycles after the close. A window with no frame
gives no correction.

Compression follows its windows from the second schedule cycle that begins after
``CM_CTRL[0]`` is set. Before that its counts and corrections are free.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears the buffer, the queues, the configuration and the counters. Frames in flight
       at every port are lost. The receive FIFOs are emptied, the transmit lanes end a
       frame in flight with Error and then send Idle, ``ring_rx_ready`` is low, and AHB
       accesses get an ERROR response. After the reset, ring ingress discards words up to
       the next ``first``.
   * - ``hclk_rst_n``
     - Resets the AHB slave. An access in flight is lost. Configuration, counters and
       traffic are not affected.
   * - ``tx_rst_n``
     - Resets all four transmit lanes. The lanes send nothing and ``laneI_tx_fwd`` is held
       low; it rises again on the first falling edge of ``tx_clk`` after the reset ends.
       Each egress port drops the frames it was reading for transmission, at most two a
       lane (the frame on the lane and the next one already fetched), and sends the frames
       still queued after the reset.
   * - ``laneI_rx_rst_n``
     - Resets receive lane I. Its frame in flight is dropped, counted nowhere, and its
       pages returned, and frames arriving during the reset are discarded. The frame in
       flight is one that the core has not yet read whole from the receive FIFO: a frame
       still arriving, one whose Terminate was sampled at one of the three rising edges
       of ``laneI_rx_clk`` before the reset, and an earlier one only while the receive
       port is behind after a dropped frame or a refused page.

Every reset is asserted asynchronously and released through a two-flop synchronizer in
its own domain, so the slice leaves a reset on the second rising edge of that domain's
clock after the reset input rises. A port accepts nothing while the logic behind it is in
reset. The first access, word or frame that starts after that second edge is taken
normally, except on the receive lanes after ``core_rst_n``. There lane I takes every frame
whose Start word is sampled from the 17th rising edge of ``laneI_rx_clk`` after the core
leaves reset, and an earlier frame may be discarded and counted nowhere. That holds for a
core reset that starts at least 64 ns after the core left the one before. An AHB access
must not start before the second edge, as AHB-Lite requires of any transfer during reset.

Registers
---------

All registers are 32 bits wide and are accessed with word transfers
(``ahb_hsize`` = 2). Other sizes, addresses outside the map, writes to read-only
registers and any access while the core is in reset get an ERROR response.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Address
     - Name
     - Reset
     - Contents
   * - 0x0000
     - ID
     - 0x54540001
     - Read only
   * - 0x0004
     - CTRL
     - 0x0000001F
     - [3:0] lane receive enable, [4] ring ingress enable
   * - 0x0008
     - CT_MARKER
     - 0xABADBABE
     - Critical traffic marker
   * - 0x000C
     - CYCLE_LEN
     - 937500
     - Schedule cycle in core cycles
   * - 0x0010 + 4i
     - BE_MASKi
     - 0
     - [15:0] destination ports of BE frames from lane i
   * - 0x0020 + 4i
     - SCHED_LENi
     - 0
     - [8:0] schedule entries in use at port i (0 to 256)
   * - 0x0030
     - GUARD
     - 0
     - [15:0] guard band in core cycles
   * - 0x0034
     - TT_MAX_AGE
     - 937500
     - Age limit of a TT table entry in core cycles
   * - 0x0040
     - CM_CTRL
     - 0
     - [0] compression enable
   * - 0x0044
     - CM_INT_CYCLE
     - 0
     - Integration cycle in core cycles
   * - 0x0048
     - CM_OPEN
     - 0
     - Opening of the first window, in ``sync_time``
   * - 0x004C
     - CM_WINDOW
     - 0
     - Acceptance window width
   * - 0x0050
     - CM_CLOSE_LAT
     - 64
     - Close latency after the window end
   * - 0x0054
     - CM_MAX_DELAY
     - 0
     - Maximum transmission delay
   * - 0x0058
     - CM_EXPECT
     - 0
     - Expected point, as an offset from the window opening
   * - 0x005C
     - CM_RESULT
     - 0
     - Read only: [15:0] last correction, [19:16] its n
   * - 0x0060
     - RX_FIFO_PEAK
     - 0
     - Read only: byte i holds the deepest level of lane i's receive FIFO since the core
       reset, in entries, as the core side sees it (at most two entries below the true
       level)
   * - 0x0100 + 0x20i
     - lane i counters
     - 0
     - +0x00 rx_frames, +0x04 rx_errors, +0x08 police_drops, +0x0C admission_drops,
       +0x10 unknown_vl_drops, +0x14 tx_frames, +0x18 tt_drops, +0x1C queue_drops
   * - 0x0180
     - ring counters
     - 0
     - +0x00 rx_frames, +0x04 rx_drops, +0x08 rx_admission_drops, +0x0C tx_frames,
       +0x10 queue_drops
   * - 0x01A0
     - CM counters
     - 0
     - +0x00 late, +0x04 out_of_window, +0x08 corrections
   * - 0x4000 + 8v
     - VL descriptor v
     - none
     - +0 low word, +4 high word
   * - 0x6000 + 4v
     - bucket v
     - none
     - credit and update time
   * - 0x8000 + 0x800i + 8e
     - schedule entry e of port i
     - none
     - +0 low word, +4 high word

Counters wrap at 2^32, and a write of any value clears a counter. ``rx_frames`` counts
frames stored for forwarding. A lane counts a frame in ``tx_frames`` once all of it is in
the transmit FIFO, so a frame cut by a transmit reset may be counted, and the ring counts
a frame when its last word is taken.

``CTRL`` is applied to each frame at its start. A frame that starts while its lane or ring
ingress is disabled is discarded and counted nowhere, and ``ring_rx_ready`` stays high.
Only a ring header that is bad in itself, with a length outside 60 to 1514 or marked
``last``, is still counted in ``ring rx_drops``.

A 64-bit table entry is written low word first: the write of the low word is held in a
staging register and the write of the high word writes the whole entry. Reading the low
word fetches the entry and returns its low word, and a following read of the high word
returns the high word of that fetched entry. The tables have no reset value, so software
must write every descriptor and schedule entry it uses.

.. list-table:: VL descriptor
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - dest_mask
     - Destination switch ports
   * - 17:16
     - class
     - 0 TT, 1 RC, 2 BE, 3 SYNC
   * - 18
     - valid
     - A frame of an invalid VL is dropped and counted in ``unknown_vl_drops``
   * - 29:19
     - max_length
     - Longest accepted frame in bytes without FCS; a longer one counts in ``rx_errors``
   * - 45:30
     - cost
     - Bucket ticks per byte
   * - 57:46
     - cap_bytes
     - Credit cap, ``cost * cap_bytes`` ticks, saturated to 2^24 - 1
   * - 63:58
     - zero
     -

.. list-table:: Bucket
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - credit
     - Credit in ticks
   * - 31:24
     - time
     - Tick of the last update, modulo 256

.. list-table:: Schedule entry
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - open_time
     - Window opening in ``sync_time`` (0 to ``CYCLE_LEN - 1``)
   * - 47:32
     - length
     - Window length in core cycles
   * - 57:48
     - vl
     - VL whose TT frame the window sends
   * - 63
     - valid
     - The entry opens a window

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Resource
     - Outcome
   * - A buffer bank
     - Lane writes and reads are arbitrated one cycle ahead, the lane served longest ago
       first, and a ring request goes ahead of them on its bank for one cycle. The two ring
       requesters take turns. A lane access waits at most 9 cycles for its ready, whatever
       the other requesters do, so no transmit FIFO runs empty inside a frame and the order
       is not visible at the pins.
   * - A VL engine's macros
     - Header lookups come first, then policing, then AHB accesses, then the background
       refresh. An AHB write to a descriptor or bucket waits until no policing update is
       in flight, so a bucket written over AHB is never overwritten by an older update.
       Whether a frame policed in the same cycle as an AHB bucket write sees the old or
       the new bucket is free. Inside the slice a table access waits at most 11 core
       cycles for a descriptor read, 32 for a bucket read or write and 36 for a
       descriptor write, whatever the lanes do, so a bucket update delays it by at most
       the updates of the four lanes and one refresh.
   * - The page lists
     - Allocation, release and link reads from all sources are all served, the receive
       lanes ahead of ring ingress. The order is not visible at the pins, except through
       admission when the buffer is nearly full.
   * - AHB against the schedule table
     - The access waits until the schedule walk is not reading the table. A changed entry
       takes effect the next time the walk reads it.
   * - AHB against the VL table during traffic
     - A frame whose header is looked up before the descriptor write completes uses the
       old descriptor, and any later frame the new one.
   * - The TT table
     - Two windows cannot be open at once at one port. A TT frame that arrives in the
       same cycle as its window opens is sent in that window or the next one: the order
       is free.
   * - A compression slot
     - A second frame of one master in one window replaces the first. A frame that
       arrives in the cycle of its window's close is either taken into that window or
       counted late: the order is free.
   * - Commit of several frames in one cycle
     - Frames are forwarded in the order they commit. Frames that commit in the same
       cycle go round-robin over lanes 0 to 3 and the ring, so their order is free.
