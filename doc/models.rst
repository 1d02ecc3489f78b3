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

``model/page_ownership.m`` has one lane writer and the ring ingress as writers, and a
lane egress and the ring egress as readers. Each request and each answer is a message,
and a message that its receiver's state does not expect is an error. The allocator
admits against the floors, hands out any free page of the reservation, writes the chain
at close and frees it on a discard or on the last release. A commit counts one
reference for each egress that takes the frame, as ``close_refs`` does. The sizes are
scaled so that a floor and a maximum frame stay equal, which the floors depend on.

==============================  =========  ============
quantity                        model      design
==============================  =========  ============
pages                           6          384
maximum frame (lane request)    2          24
floor R                         2          24
writers                         2          5
readers                         2          5
egress queue per reader         1          16 per class
classes                         TT, BE     TT, RC, BE, SYNC
==============================  =========  ============

It checks that the free count matches the pages, that reservations are covered by free
pages, that an idle writer holds nothing, that the reference count of every committed
frame equals its queued copies, that every queued frame's chain holds exactly its pages,
and that an allocation inside a reservation never finds the buffer empty. For the floors
it checks that BE frames never hold more than ``NPAGES - 2R`` pages, and that a lane TT
frame still fits while only BE frames hold pages. For progress it checks that every
committed page still has a reader to release it. Readers never wait, so the buffer can
always drain.

Left out
~~~~~~~~

RC and SYNC share the TT floor and are left out. A reader's head frame keeps its queue
entry until its release is taken, which bounds the frames alive at once to one per
reader. We left out ``done_ack`` as a separate message for the same reason. The ring
egress drains on its own, so the model has a single slice and does not cover the ring
deadlock of design review finding R5. The page-list timing and link reads are the
pipeline model's part.

Finding
~~~~~~~

In the plan, ring ingress was admitted against a floor of zero whatever its class. BE
frames arriving from the ring could then fill the 48 pages that the floors keep for
lane TT and RC frames, which is the starvation of finding R1 coming in by the ring. The
model holds ring BE frames to the lane BE floor (2R, 48 pages). With a floor of zero
it fails "BE frames leave the two floors free" in 10 steps: a one-page ring BE frame is
committed, and a two-page ring BE frame is then admitted with 4 pages free.

The floor does not bring back the ring deadlock of finding R5, because ring ingress
never waits for pages: a ring BE frame that finds fewer than ``48 + pages`` free is
dropped and counted, and the ring keeps moving. The cost is that BE frames in transit are
lost first when a slice is full, which is the intended order of loss.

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

The RTL leaves ``list_head`` unreset. The first push after reset therefore writes an
unknown link into the last page of its chain. That link is never followed, because the
list count ends the walk there, but a four-state simulation shows the entry as unknown.

Results
-------

Both models are run with four threads by ``make model``, which took 171 s in all.

=================  ==========  ==========  =======  ========
model              states      rules       time     result
=================  ==========  ==========  =======  ========
page_ownership     878,975     4,001,332   33 s     no error
alloc_pipeline     5,119,811   8,432,365   109 s    no error
=================  ==========  ==========  =======  ========

The first draft of the message model, with separate steps for every answer and a
two-entry release path at every reader, passed 6 million states and was cut down to the
figures above.

Each model was seen to fail on a deliberately wrong rule.

==============  ====================================  ==================================
model           rule changed                          result
==============  ====================================  ==================================
page_ownership  ring BE floor of zero                 "BE frames leave the two floors
                                                      free" fails after 10 steps
alloc_pipeline  push does not wait for a pop in       the free list follows an undefined
                flight                                link after 21 cycles
==============  ====================================  ==================================

Testbench cases
---------------

The ring BE floor gives one case. Ring ingress sends BE frames at full rate to a lane
whose egress is busy, while lane 0 sends TT frames. Every TT frame must be admitted
(the lane's ``admission_drops`` counter stays at 0), and ``ring_rx_ready`` must go low
once fewer than 48 pages plus the next frame's pages are free.

The stall case covers the push and pop hazard at the pins. A single-page frame is
released in the cycle after the free list's pop has started. The case needs a burst of
frames that are received and released back to back, followed by a full pass over
every page, and every frame must come out with its own data.
