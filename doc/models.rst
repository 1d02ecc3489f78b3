Page protocol models
====================

Every frame in the slice lives in pages that ``page_alloc`` lends out and takes back.
A writer (a lane's ``rx_port`` or the ring ingress) is admitted against the floors,
takes pages one at a time from its reservation, and closes the frame with a commit or a
discard. Every egress that the commit names releases the frame once, and the last
release puts the chain back on the free list. Two Murphi models check this protocol.
The first follows the messages between the units, and the second follows the allocator
pipeline of ``rtl/page_alloc.v`` cycle by cycle. Both run with ``make model``, which
builds them into ``build/model/`` and fails on any error or on a run past five minutes.

Message model
-------------

``model/page_ownership.m`` has two lane writers and the ring ingress as writers, and a
lane egress and the ring egress as readers. It counts pages rather than naming them, so
the state holds how many pages each frame, hand and reservation has, and ``avail`` and
the free count beside them. A lane writer has an intake, a finishing stage and one page
in hand. The intake is admitted, takes the page in hand as its first page and asks for
the next one at once, and every time it starts a new page it takes the hand again and
asks again. It hands the frame to the finishing stage when that stage is idle, without
waiting for the allocation it asked last, and starts on the next frame while the
finishing stage closes the one before. The allocator reserves MAXF pages for a lane TT
frame, reserves nothing for a lane BE frame, and checks each BE page against the BE
floor. A refused page empties the hand, and a frame that still needs a page is then
dropped. A frame also leaves its hand empty after its MAXF-th allocation. A close returns
MAXF less the allocations the frame made, or nothing for BE. The ring ingress sends BE
frames of one or two pages to the lane egress, reserves their pages against the BE floor
and waits for each close. A committed frame takes a slot that holds its page count and
its reference count, and the last release pushes its pages.

The sizes are scaled so that a floor and a maximum frame stay equal. The BE floor keeps a
largest TT frame for every lane, the ring floor and one page for each lane's hand, as
``FLOOR_BE`` does in the design (2 x 2 + 2 + 2 = 8 against 4 x 24 + 24 + 4 = 124). Two
lanes are the fewest that can start TT frames against each other. Lane frames of both
classes are one or two pages long. With 11 pages, two of them in hand, ``avail`` starts
at 9, so a BE frame is admitted and BE frames can take one page above the BE floor before
a refill is refused. That is the smallest buffer in which BE pages, TT admissions and
refusals meet at this floor.

==============================  =========  ============
quantity                        model      design
==============================  =========  ============
pages                           11         384
pages in hand                   2          4
maximum frame, lane floor       2          24
ring floor and bubble           2 each     24 each
BE floor                        8          124
lane writers                    2          4
readers                         2          5
egress queue per reader         1          16 per class
classes                         TT, BE     TT, RC, BE, SYNC
==============================  =========  ============

Each allocation request carries the class it is charged to and its ring destination, so
an answer that comes after the handoff is charged to the frame that asked, and a refusal
lands on that frame. The close of a handed-off frame waits until its last allocation is
answered, because that allocation writes a link into the frame's last page. A frame that
finds an allocation still open at its admission waits for it as its page in hand.

The model checks the following:

* Every page is free, in hand, in a frame or reserved, once, and ``avail`` plus the
  reservations equals the free pages. A dropped frame, a refused BE frame included, must
  therefore return all of its pages.
* A granted refill links from the last page of the frame that asked, so that frame must
  still be open (in the intake, or in the finishing stage if it was handed off).
* A close returns no more than the lane's reservation, and an allocation inside a
  reservation always finds a free page.
* An idle ring ingress holds no reservation.
* The reference count of every queued frame equals its queued copies.
* While only BE frames hold pages, ``avail`` still covers a largest TT frame on every lane
  and the ring floor (6 pages here), and a lane TT frame is never refused then.

Left out
~~~~~~~~

RC and SYNC share the TT floor and are left out. After reset the hands are already full,
so the allocations made at reset are not modelled. The egress queue levels that also
refuse admission and the ring's discards are left out. The allocator serves one message
at a time, and lanes are not put ahead of the ring, because the order of messages is free
and so covers every order that the pipeline allows. A reader's head frame keeps its queue
entry until its release is taken, which bounds the frames alive at once to one per
reader. The ring egress drains on its own, so the model does not cover the ring deadlock
of design review finding R5.

The model was cut down to finish inside the five-minute limit, and the cut leaves out the
following:

* Page numbers, links and chains. Which page an allocation takes changes no count, so the
  floors do not depend on it. The page list, the links a refill writes, the chain walk
  and a push of exactly a frame's pages are the pipeline model's part. The link check
  above stands in for the late link write of review fault 1.
* Ring TT frames. Their pages come back at their close, and while one is alive the room
  invariant does not apply.
* Ring frames for the ring egress, and lane frames for the ring alone. A lane frame goes to
  the lane egress and may also go to the ring, which still gives the multicast reference
  counts and the ring destination's extra room.
* Frames dropped for a bad FCS. Every frame that was not refused is committed. A release
  can follow its close at once, which returns the pages as a drop would.

Findings
~~~~~~~~

In the first version of the rules every ring frame could use the last free page, and BE
frames arriving from the ring could then fill the room that the floors keep for lane TT
and RC frames. Ring BE frames are held to the BE floor since then.

A page in hand let BE frames go one page past their limit for each lane. When a BE refill
is refused the hand stays empty and its page is no longer kept out of ``avail``, so BE
traffic can hold it. The lane's next frame refills the hand, and if that frame is TT it
pays from its reservation, which its close does not return. With a BE floor of 6 in 9
pages (120 in the design) the model, which then still named its pages, failed "every
lane's largest TT frame finds room" after 13 steps:

#. Lane 0 starts a one-page BE frame at ``avail`` 7, takes its hand page and asks for the
   next one. The frame is handed off with that request still out.
#. A one-page BE frame from the ring is admitted at 7, which leaves 6.
#. Lane 0's request is refused at 6. The frame needs no further page and is stored, and
   the hand stays empty.
#. Lane 0 starts a one-page TT frame, which takes its first page and refills the hand from
   its reservation, and returns nothing at its close.
#. Once that frame is gone ``avail`` is 5, one below the BE floor, with no TT frame in the
   slice.

Dropping a BE frame whenever any of its refills is refused does not help. With a floor
of 8 in 11 pages and the ring idle, the invariant then failed after 21 steps, because a
BE frame of the other lane took the hand's page after the dropped frame pushed it. In the
design the loss is up to one page per lane. At a floor of 120, four 1514-byte TT frames
then find 119 and the fourth is refused.

The fix raises ``FLOOR_BE`` by one page for each lane's hand, to 124 in the design and 8
in the model. A lane can lose at most its own hand page, so the BE frames stop at least
``LANES x MAXF + FLOOR_RING`` above zero whatever the hands hold.

The cut model shows that one page less is not enough. With a BE floor of 7 in 11 pages
the room invariant fails after 28 steps, once both lanes have lost their hand page:

#. Both lanes start a two-page BE frame at ``avail`` 9, take their hand pages and ask for
   the next ones.
#. A two-page BE frame from the ring is admitted at 9, which leaves 7.
#. Lane 1's refill is refused at 7. The frame still needs a page, so it is dropped, its
   page goes back (``avail`` 8) and lane 1's hand stays empty.
#. Lane 0's refill is granted at 8 (``avail`` 7) and becomes the frame's second page, and
   lane 0 asks once more.
#. Lane 1 starts a one-page TT frame at 7 (``avail`` 5), which takes its first page and
   the hand refill from its reservation.
#. Lane 0's last refill is refused at 5. Its frame needs no further page and is stored,
   and lane 0's hand stays empty.
#. Lane 0 also starts a one-page TT frame, at 5, which pays both of its pages from its
   reservation.
#. Both TT frames close and return nothing. With lane 0's BE frame queued and the ring
   frame's reservation still held, ``avail`` is 5, one below the 6 that two TT frames
   and the ring floor need.

Pipeline model
--------------

``model/alloc_pipeline.m`` holds every register of ``page_alloc`` and of the two
page-list wrappers, with one rule for a clock cycle. The arbiters, the admission
decision, the published counts, the allocation, the close with its parked discards, the
link reads, the chain walk, the pop into the prefetch, the never-used counter and the
two macros with their two-cycle reads are all there. The model has exactly the stalls
and bypasses of the RTL.

* A pop is not started during a push, and a push waits until no pop is in flight.
* An allocation waits for a page and, when it links, for its write on the page list.
* A commit waits for its write, and a discard is parked in its source's slot. A source
  whose slot is full is left out of the close pick until the walk takes it.
* Admission compares against the published ``avail_count``, which takes returned pages
  two cycles late.
* The chain walk runs one release or discard at a time and starts a one-page discard
  straight at its push.

=========================  =========  ============
quantity                   model      design
=========================  =========  ============
banks x slots              2 x 2      6 x 64
pages (macro ``p[0]``)     4          384
prefetch entries           4          4
lane request               2          24
floors                     0          24, 48, 24
writers                    2          5
readers                    2          5
=========================  =========  ============

Writer 0 is a lane and starts a two-page multicast or a two-page discard. Writer 1 is
the ring ingress and starts a one-page unicast or a one-page discard. A writer asks for
its next page or its close in the cycle after an answer. The readers read the first
page's link of a two-page frame and then release the frame, again without a gap, so the
cycles at which the writers start set every phase.

The model checks the following:

* The never-used counter, the prefetch and the free list hold every free page exactly
  once, and no other page.
* A page is never handed out twice, and a link is written only into a page of the same
  source.
* A link read and the reference count and links seen by the chain walk are what was
  written.
* A push contains exactly the pages of its frame, ends at the frame's last page, and
  happens only when no reference is left.
* ``done_ack`` comes only after the release is done.
* ``free_count`` and ``avail_count`` equal the free structures less the reservations,
  apart from the pages still in their two-cycle pipeline.
* No request waits 16 cycles while nothing is answered.

Any read of a value the RTL leaves stale is an error in the model, because the model
drops such values. This covers every idle register and every page-list entry that is
never followed again (a page out of the list, the link of a last page).

Left out
~~~~~~~~

The floors are zero, since four pages cannot hold a floor and two frames. Frames are at
most two pages long, and the discard before the first page (``close_used`` of 0) is not
started. Link reads beyond the first page, gaps between a source's requests and a reset
in mid operation are left out. A commit waits until its egress slots are free, which
stands for the egress queues.

The pipeline model still follows the allocator of release 1.0. It has no pages in hand, no
BE check per page against ``avail``, no ``alloc_ok`` or ``close_unused``, and the ring is
not put behind the lanes at allocation and close. Every lane frame reserves its pages at
admission, and its close returns the reservation the allocator kept. The page-list
order of pop, allocation link and close ahead of link reads and the chain walk is not
modelled either. Its checks of the free list, the prefetch, the links and the counts'
pipeline still hold for the parts that did not change. The late link write of review
fault 1, a hand refill that lands after the frame's chain was pushed, is a page-list
hazard that only this model can show, so it should be the first thing added.

The RTL leaves ``list_head`` unreset. The first push after reset therefore writes an
unknown link into the last page of its chain. That link is never followed, because the
list count ends the walk there, but a four-state simulation shows the entry as unknown.

Results
-------

The models are built and run with four threads by ``make model``, and both pass inside
the five-minute limit. The pipeline model was not changed for release 1.1 and has the
same state count as in release 1.0.

The message model at first still named its pages. With the BE floor of 8 in 11 pages it
did not finish in 358 s (13.9 million states, and a queue of 1.7 million that was still
growing). Counting pages instead did not bring it in by itself, because most of the
states come from the two frames and the hand of each lane, not from page numbers. It
passed once ring TT frames, lane frames for the ring alone and bad-FCS drops were also
left out.

==================================================  ==========  =======  ========================
run                                                 states      time     result
==================================================  ==========  =======  ========================
``alloc_pipeline``, ``make model``                  5,119,811   78 s     no error
``page_ownership``, ``make model``, BE floor 8      7,493,758   69 s     no error
of 11 pages
as above, BE floor 7                                4,152,662   31 s     room invariant fails,
                                                                         28 steps
as above, floor 8, refused BE page charged to       60          0 s      page count fails,
``avail``                                                                4 steps
as above, chain pushed at the first of two          548         0 s      reference count fails,
releases                                                                 6 steps
as above, close not waiting for the last            267         0 s      link check fails,
allocation                                                               6 steps
named pages, BE floor 6 of 9 pages                  7,160,185   191 s    room invariant fails,
                                                                         13 steps
named pages, BE floor 8 of 11 pages                 13.9 M      358 s    unfinished, no error
named pages, BE floor 8 of 11 pages, ring idle,     1,622,665   41 s     room invariant fails,
invariant for ring destinations                                          15 steps
as above, BE frame dropped at any refusal           6,156,557   159 s    room invariant fails,
                                                                         21 steps
==================================================  ==========  =======  ========================

The runs other than the two of ``make model`` were made on copies of the model with one
constant or rule changed. The three with a broken rule show that the page count, the
reference count and the link check fail when they should. In the named-page model the
same two broken rules failed the page count after 4 steps (4,074 states) and the
free-and-held check after 9 steps (3,980 states). That check has no counterpart once
pages are counted. The last two runs used the earlier room invariant, which also kept
the ring bubble for every lane.

The first draft of the message model gave each page a scalarset identity, as release 1.0
did. With 11 pages the symmetry reduction did not finish a single state in a minute.

Release 1.0's results were 878,975 states in 33 s for the message model and 5,119,811
states in 109 s for the pipeline model, both without error. With the ring BE floor set
to zero, the message model failed after 10 steps. With a push that did not wait for a
pop in flight, the pipeline model followed an undefined link after 21 cycles.

Testbench cases
---------------

The ring BE floor gives one case. Ring ingress sends BE frames at full rate to a lane
whose egress is busy, while lane 0 sends TT frames. Every TT frame must be admitted
(the lane's ``admission_drops`` counter stays at 0), and ``ring_rx_ready`` must go low
once fewer than 48 pages plus the next frame's pages are free.

The hand finding gives a case. Fill the buffer with BE frames from every lane and the ring
until ``avail`` is 125. Lane 0 then receives a 100-byte BE frame, which is stored with its
second refill refused, and then a 60-byte TT frame, which is sent, so ``avail`` is 123.
All four lanes then start a 1514-byte TT frame for a port of the slice in the same cycle,
and all four must be stored (123 to 99, 75, 51 and 27). With a floor of 120 and ``avail``
filled to 121, the fourth finds 47 of the 48 it needs and is refused.

The stall case covers the push and pop hazard at the pins. A single-page frame is
released in the cycle after the free list's pop has started. The case needs a burst of
frames that are received and released back to back, followed by a full pass over
every page, and every frame must come out with its own data.
