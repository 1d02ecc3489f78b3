-- Page ownership under admission, pages in hand, BE pages one at a time, multicast and release

-- Sizes are scaled down from the design. A lane TT frame reserves MAXF pages (24 in the
-- design), the lane and ring floors are R pages (24), and the BE floor keeps a largest
-- TT frame for every lane, the ring floor and one page for each lane's hand. R must
-- equal MAXF.
const
  NPAGES: 11;
  LANES: 2;
  MAXF: 2;
  R: 2;
  FLOOR_LANE: R;
  FLOOR_RING: R;
  TT_ROOM: LANES * MAXF + FLOOR_RING;
  FLOOR_BE: TT_ROOM + LANES;
  QDEPTH: 1;
  TO_LANE: 0;
  TO_RING: 1;

  -- Rule variants
  -- CLOSE_AFTER_PAGE: the close of a handed-off frame waits for its last allocation.
  -- DROP_AT_LAST_REFUSAL: a BE frame whose refill is refused is dropped even when it
  -- needs no further page.
  CLOSE_AFTER_PAGE: true;
  DROP_AT_LAST_REFUSAL: false;

-- Pages are counted, not named. Which free page an allocation takes changes no count, so
-- page numbers would only multiply the states. A closed frame keeps its page count in a
-- slot that the readers point at.
type
  Count: 0..NPAGES;
  Used: 0..MAXF;
  Lane: scalarset(LANES);
  Reader: 0..1;
  Slot: scalarset(2);
  Class: enum { TT, BE };
  IntakeState: enum { I_IDLE, I_PAGE, I_END };
  HandState: enum { H_EMPTY, H_ASKED, H_FULL };
  RingState: enum { W_IDLE, W_ALLOC, W_CLOSE };

  Frame: record
    class: Class;
    dests: array[Reader] of boolean;
    need: 1..MAXF;
    used: Used;
    asked: Used;
    refused: boolean;
  end;

  LaneRec: record
    intake: IntakeState;
    frame: Frame;
    finishing: boolean;
    finish: Frame;
    hand: HandState;
    ask_link: boolean;
    ask_be: boolean;
    ask_ring: boolean;
    ask_finish: boolean;
  end;

  RingRec: record
    state: RingState;
    frame: Frame;
  end;

  Closed: record
    refs: 0..2;
    pages: 1..MAXF;
    tt: boolean;
  end;

  ReaderRec: record
    queue: array[0..QDEPTH-1] of Slot;
    count: 0..QDEPTH;
  end;

var
  lanes: array[Lane] of LaneRec;
  ring: RingRec;
  closed: array[Slot] of Closed;
  readers: array[Reader] of ReaderRec;
  reserved: array[Lane] of Count;
  ring_reserved: Count;
  avail: Count;
  free: Count;

-- Counts
function held_pages(): 0..2 * NPAGES;
var n: 0..2 * NPAGES;
begin
  n := 0;
  if ring.state != W_IDLE then
    n := n + ring.frame.used;
  endif;
  for l: Lane do
    if lanes[l].hand = H_FULL then
      n := n + 1;
    endif;
    if lanes[l].intake != I_IDLE then
      n := n + lanes[l].frame.used;
    endif;
    if lanes[l].finishing then
      n := n + lanes[l].finish.used;
    endif;
  endfor;
  for s: Slot do
    if closed[s].refs > 0 then
      n := n + closed[s].pages;
    endif;
  endfor;
  return n;
end;

function reserved_total(): 0..3 * NPAGES;
var n: 0..3 * NPAGES;
begin
  n := ring_reserved;
  for l: Lane do
    n := n + reserved[l];
  endfor;
  return n;
end;

-- Any TT frame in a writer, on its way to a writer or queued at a reader
function tt_alive(): boolean;
begin
  for l: Lane do
    if lanes[l].intake != I_IDLE then
      if lanes[l].frame.class = TT then
        return true;
      endif;
    endif;
    if lanes[l].finishing then
      if lanes[l].finish.class = TT then
        return true;
      endif;
    endif;
  endfor;
  if ring.state != W_IDLE then
    if ring.frame.class = TT then
      return true;
    endif;
  endif;
  for s: Slot do
    if closed[s].refs > 0 then
      if closed[s].tt then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function references(s: Slot): 0..2;
var n: 0..2;
begin
  n := 0;
  for r: Reader do
    if readers[r].count > 0 then
      if readers[r].queue[0] = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Push of a closed chain
procedure push(n: Count);
begin
  free := free + n;
  avail := avail + n;
end;

procedure free_slot(s: Slot);
begin
  undefine closed[s];
  closed[s].refs := 0;
end;

-- Close of a frame at the allocator
-- A commit counts one reference for each egress that takes the frame, as close_refs
-- does, and a frame that no egress takes is pushed at once.
procedure close_frame(var f: Frame);
var refs: 0..2;
var placed: boolean;
begin
  if f.used = 0 then
    return;
  endif;
  refs := 0;
  if !f.refused then
    for r: Reader do
      if f.dests[r] & readers[r].count < QDEPTH then
        refs := refs + 1;
      endif;
    endfor;
  endif;
  if refs = 0 then
    push(f.used);
    return;
  endif;

  placed := false;
  for s: Slot do
    if !placed & closed[s].refs = 0 then
      closed[s].refs := refs;
      closed[s].pages := f.used;
      closed[s].tt := f.class = TT;
      for r: Reader do
        if f.dests[r] & readers[r].count < QDEPTH then
          readers[r].queue[readers[r].count] := s;
          readers[r].count := readers[r].count + 1;
        endif;
      endfor;
      placed := true;
    endif;
  endfor;
  assert placed "more frames queued than readers";
end;

-- Lane intake starts a frame and asks for admission
-- A TT frame reserves MAXF pages. A BE frame reserves nothing and needs room for one page
-- above its floor. Admission does not wait for the close of the frame before.
ruleset l: Lane; c: Class; to_ring: boolean; need: 1..MAXF do
  rule "lane admission"
    lanes[l].intake = I_IDLE
  ==>
  var room: 0..2 * NPAGES;
  begin
    if c = TT then
      room := MAXF + FLOOR_LANE;
    else
      room := 1 + FLOOR_BE;
    endif;
    if to_ring then
      room := room + R;
    endif;

    if avail >= room then
      if c = TT then
        avail := avail - MAXF;
        reserved[l] := reserved[l] + MAXF;
      endif;
      lanes[l].intake := I_PAGE;
      lanes[l].frame.class := c;
      lanes[l].frame.dests[TO_LANE] := true;
      lanes[l].frame.dests[TO_RING] := to_ring;
      lanes[l].frame.need := need;
      lanes[l].frame.used := 0;
      lanes[l].frame.asked := 0;
      lanes[l].frame.refused := false;
    elsif c = TT then
      assert tt_alive() "a lane TT frame was refused while only BE frames hold pages";
    endif;
  end;
endruleset;

-- Lane intake takes a page
-- The page in hand becomes the frame's next page and the next one is asked for at once,
-- up to MAXF allocations a frame. With the hand empty the first page is asked for and
-- waited on. An empty hand later in the frame means a refused BE page.
ruleset l: Lane do
  rule "lane takes a page"
    lanes[l].intake = I_PAGE & lanes[l].hand != H_ASKED
  ==>
  begin
    if lanes[l].frame.refused then
      lanes[l].intake := I_END;
    elsif lanes[l].hand = H_EMPTY then
      assert lanes[l].frame.used = 0 "a frame lost its page in hand";
      lanes[l].hand := H_ASKED;
      lanes[l].ask_link := false;
      lanes[l].ask_be := lanes[l].frame.class = BE;
      lanes[l].ask_ring := lanes[l].frame.dests[TO_RING];
      lanes[l].ask_finish := false;
      lanes[l].frame.asked := lanes[l].frame.asked + 1;
    else
      lanes[l].frame.used := lanes[l].frame.used + 1;

      if lanes[l].frame.asked < MAXF then
        lanes[l].hand := H_ASKED;
        lanes[l].ask_link := true;
        lanes[l].ask_be := lanes[l].frame.class = BE;
        lanes[l].ask_ring := lanes[l].frame.dests[TO_RING];
        lanes[l].ask_finish := false;
        lanes[l].frame.asked := lanes[l].frame.asked + 1;
      else
        lanes[l].hand := H_EMPTY;
      endif;
      if lanes[l].frame.used = lanes[l].frame.need then
        lanes[l].intake := I_END;
      endif;
    endif;
  end;
endruleset;

-- Lane allocation
-- Each request carries the class it is charged to, so an answer that comes after the
-- handoff is charged to the frame that asked. A BE page needs room above its floor,
-- and a refused request writes no link and takes no page. A granted refill writes its
-- link into the last page of the frame that asked, which must still be open.
ruleset l: Lane do
  rule "lane allocation"
    lanes[l].hand = H_ASKED & free > 0
  ==>
  var need: 0..2 * NPAGES;
  begin
    need := 0;
    if lanes[l].ask_be then
      need := 1 + FLOOR_BE;
      if lanes[l].ask_ring then
        need := need + R;
      endif;
    endif;

    if lanes[l].ask_be & avail < need then
      lanes[l].hand := H_EMPTY;
      if lanes[l].ask_finish then
        if DROP_AT_LAST_REFUSAL then
          lanes[l].finish.refused := true;
        endif;
      elsif DROP_AT_LAST_REFUSAL | lanes[l].frame.used < lanes[l].frame.need then
        lanes[l].frame.refused := true;
      endif;
    else
      if lanes[l].ask_be then
        avail := avail - 1;
      else
        assert reserved[l] > 0 "allocation outside the reservation";
        reserved[l] := reserved[l] - 1;
      endif;
      if lanes[l].ask_link then
        if lanes[l].ask_finish then
          assert lanes[l].finishing "link written into a page the lane does not hold";
        else
          assert lanes[l].intake != I_IDLE "link written into a page the lane does not hold";
        endif;
      endif;
      free := free - 1;
      lanes[l].hand := H_FULL;
    endif;
    undefine lanes[l].ask_link;
    undefine lanes[l].ask_be;
    undefine lanes[l].ask_ring;
    undefine lanes[l].ask_finish;
  end;
endruleset;

ruleset l: Lane do
  rule "lane allocation finds no page"
    lanes[l].hand = H_ASKED & !lanes[l].ask_be & free = 0
  ==>
  begin
    error "no free page inside a reservation";
  end;
endruleset;

-- Handoff to the finishing stage
-- A frame that was refused a page goes as a drop, and every other frame is committed.
-- An allocation still open belongs to the handed-off frame.
ruleset l: Lane do
  rule "lane hands off"
    lanes[l].intake = I_END & !lanes[l].finishing
  ==>
  begin
    lanes[l].finish := lanes[l].frame;
    lanes[l].finishing := true;
    if lanes[l].hand = H_ASKED then
      lanes[l].ask_finish := true;
    endif;
    lanes[l].intake := I_IDLE;
    undefine lanes[l].frame;
  end;
endruleset;

-- Lane close
-- The close returns the unused part of a TT reservation, MAXF less the allocations the
-- frame made. A BE frame returns nothing.
ruleset l: Lane do
  rule "lane close"
    lanes[l].finishing
    & !(CLOSE_AFTER_PAGE & lanes[l].hand = H_ASKED & lanes[l].ask_finish)
  ==>
  var unused: Used;
  begin
    if lanes[l].finish.class = TT then
      unused := MAXF - lanes[l].finish.asked;
      assert reserved[l] >= unused "close returns more than the reservation";
      reserved[l] := reserved[l] - unused;
      avail := avail + unused;
    endif;
    close_frame(lanes[l].finish);
    lanes[l].finishing := false;
    undefine lanes[l].finish;
  end;
endruleset;

-- Ring ingress
-- The ring reserves the pages its header asks for and waits for its close before the
-- next admission. A ring BE frame is held to the BE floor.
ruleset need: 1..MAXF do
  rule "ring admission"
    ring.state = W_IDLE & avail >= need + FLOOR_BE
  ==>
  begin
    avail := avail - need;
    ring_reserved := need;
    ring.state := W_ALLOC;
    ring.frame.class := BE;
    ring.frame.dests[TO_LANE] := true;
    ring.frame.dests[TO_RING] := false;
    ring.frame.need := need;
    ring.frame.used := 0;
    ring.frame.refused := false;
  end;
endruleset;

rule "ring allocation"
  ring.state = W_ALLOC & free > 0
==>
begin
  assert ring_reserved > 0 "allocation outside the reservation";
  ring_reserved := ring_reserved - 1;
  free := free - 1;
  ring.frame.used := ring.frame.used + 1;
  if ring.frame.used = ring.frame.need then
    ring.state := W_CLOSE;
  endif;
end;

rule "ring allocation finds no page"
  ring.state = W_ALLOC & free = 0
==>
begin
  error "no free page inside a reservation";
end;

rule "ring close"
  ring.state = W_CLOSE
==>
begin
  avail := avail + ring_reserved;
  ring_reserved := 0;
  close_frame(ring.frame);
  undefine ring;
  ring.state := W_IDLE;
end;

-- Readers send the head frame and release it
-- The last release pushes the chain onto the free list.
ruleset r: Reader do
  rule "release"
    readers[r].count > 0
  ==>
  var s: Slot;
  begin
    s := readers[r].queue[0];
    assert closed[s].refs > 0 "release of a frame not held";
    closed[s].refs := closed[s].refs - 1;
    if closed[s].refs = 0 then
      push(closed[s].pages);
      free_slot(s);
    endif;
    for i: 0..QDEPTH-1 do
      if i + 1 < readers[r].count then
        readers[r].queue[i] := readers[r].queue[i+1];
      else
        undefine readers[r].queue[i];
      endif;
    endfor;
    readers[r].count := readers[r].count - 1;
  end;
endruleset;

-- Every lane holds a page in hand after reset, and avail leaves them out.
startstate
begin
  undefine lanes;
  for l: Lane do
    lanes[l].intake := I_IDLE;
    lanes[l].finishing := false;
    lanes[l].hand := H_FULL;
    reserved[l] := 0;
  endfor;
  undefine ring;
  ring.state := W_IDLE;
  ring_reserved := 0;
  for s: Slot do
    free_slot(s);
  endfor;
  for r: Reader do
    undefine readers[r];
    readers[r].count := 0;
  endfor;
  free := NPAGES - LANES;
  avail := NPAGES - LANES;
end;

-- Ownership
invariant "every page is free, in hand, in a frame or reserved, once"
  free + held_pages() = NPAGES
  & avail + reserved_total() = free;

invariant "an idle ring ingress holds nothing"
  ring.state = W_IDLE -> ring_reserved = 0;

invariant "reference count matches the queued copies"
  forall s: Slot do
    closed[s].refs = references(s)
  end;

-- Floors
-- A lane's TT frame with a ring destination also needs the bubble, which the BE floor
-- does not keep for every lane.
invariant "every lane's largest TT frame finds room while only BE frames hold pages"
  !tt_alive() -> avail >= TT_ROOM;
