-- Page ownership under admission, reserves, multicast and release, at message level

-- Sizes are scaled down from the design. A lane reserves MAXF pages (24 in the design)
-- and every floor is R pages (24). R must equal MAXF for the floors to mean what they do.
const
  NPAGES: 6;
  MAXF: 2;
  R: 2;
  QDEPTH: 1;
  LANE: 0;
  RING: 1;

type
  Page: scalarset(NPAGES);
  Writer: 0..1;
  Reader: 0..1;
  Count: 0..NPAGES;
  Class: enum { TT, BE };
  Owner: enum { FREE, WRITING, FRAME };
  MsgKind: enum { NONE, ADM, ADM_OK, ADM_NO, ALLOC, PAGE, CLOSE, CLOSED, DONE };
  WriterState: enum { W_IDLE, W_ADM, W_ALLOC, W_CLOSE };

  Msg: record
    kind: MsgKind;
    pages: Count;
    page: Page;
    commit: boolean;
  end;

  PageEntry: record
    owner: Owner;
    writer: Writer;
    first: Page;
    next: Page;
    last: boolean;
    refs: 0..2;
    class: Class;
  end;

  WriterRec: record
    state: WriterState;
    class: Class;
    dests: array[Reader] of boolean;
    need: 1..MAXF;
    used: 0..MAXF;
    first: Page;
    prev: Page;
  end;

  ReaderRec: record
    queue: array[0..QDEPTH-1] of Page;
    count: 0..QDEPTH;
  end;

var
  pages: array[Page] of PageEntry;
  writers: array[Writer] of WriterRec;
  readers: array[Reader] of ReaderRec;
  to_alloc: array[Writer] of Msg;
  from_alloc: array[Writer] of Msg;
  reader_to_alloc: array[Reader] of Msg;
  reserved: array[Writer] of Count;
  free_count: Count;
  reserved_total: Count;

-- Helpers
function free_pages(): Count;
var n: Count;
begin
  n := 0;
  for p: Page do
    if pages[p].owner = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function held_by(w: Writer; c: Class; any_class: boolean): Count;
var n: Count;
begin
  n := 0;
  if reserved[w] > 0 then
    if any_class | writers[w].class = c then
      n := reserved[w];
    endif;
  endif;
  for p: Page do
    if pages[p].owner = WRITING & pages[p].writer = w then
      if any_class | writers[w].class = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function be_held(): Count;
var n: Count;
begin
  n := held_by(LANE, BE, false) + held_by(RING, BE, false);
  for p: Page do
    if pages[p].owner = FRAME then
      if pages[pages[p].first].class = BE then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function references(f: Page): 0..2;
var n: 0..2;
begin
  n := 0;
  for r: Reader do
    if readers[r].count > 0 then
      if readers[r].queue[0] = f then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure clear_msg(var m: Msg);
begin
  m.kind := NONE;
  undefine m.pages;
  undefine m.page;
  undefine m.commit;
end;

procedure clear_writer(w: Writer);
begin
  writers[w].state := W_IDLE;
  undefine writers[w].class;
  undefine writers[w].dests;
  undefine writers[w].need;
  undefine writers[w].used;
  undefine writers[w].first;
  undefine writers[w].prev;
end;

procedure free_chain(first: Page);
var p: Page;
var done: boolean;
begin
  p := first;
  done := false;
  while !done do
    done := pages[p].last;
    pages[p].owner := FREE;
    free_count := free_count + 1;
    if !done then
      p := pages[p].next;
    endif;
  endwhile;
  for q: Page do
    if pages[q].owner = FREE then
      undefine pages[q];
      pages[q].owner := FREE;
    endif;
  endfor;
end;

-- Writer starts a frame
-- A lane frame may go to the lane egress, the ring or both. A ring frame goes on to the
-- lane egress, further along the ring, or both.
ruleset w: Writer; c: Class; to_lane: boolean; to_ring: boolean; need: 1..MAXF do
  rule "start frame"
    writers[w].state = W_IDLE & to_alloc[w].kind = NONE & (to_lane | to_ring)
  ==>
  begin
    writers[w].state := W_ADM;
    writers[w].class := c;
    writers[w].dests[LANE] := to_lane;
    writers[w].dests[RING] := to_ring;
    writers[w].need := need;
    writers[w].used := 0;
    to_alloc[w].kind := ADM;
    if w = RING then
      to_alloc[w].pages := need;
    else
      to_alloc[w].pages := MAXF;
    endif;
  end;
endruleset;

-- Admission
-- Ring BE frames are held to the lane BE floor. With a floor of zero they could fill
-- the pages that the floors keep for lane TT and RC frames.
ruleset w: Writer do
  rule "admission"
    to_alloc[w].kind = ADM & from_alloc[w].kind = NONE
  ==>
  var avail: Count;
  var floor: 0..4*R;
  begin
    avail := free_count - reserved_total;
    if writers[w].class = BE then
      floor := 2 * R;
    elsif w = RING then
      floor := 0;
    else
      floor := R;
    endif;
    if w = LANE & writers[w].dests[RING] then
      floor := floor + R;
    endif;

    if avail >= to_alloc[w].pages + floor then
      reserved[w] := to_alloc[w].pages;
      reserved_total := reserved_total + to_alloc[w].pages;
      from_alloc[w].kind := ADM_OK;
    else
      from_alloc[w].kind := ADM_NO;
    endif;
    clear_msg(to_alloc[w]);
  end;
endruleset;

ruleset w: Writer do
  rule "admission answer"
    from_alloc[w].kind = ADM_OK | from_alloc[w].kind = ADM_NO
  ==>
  begin
    assert writers[w].state = W_ADM "admission answer not expected";
    if from_alloc[w].kind = ADM_OK then
      writers[w].state := W_ALLOC;
      to_alloc[w].kind := ALLOC;
    else
      clear_writer(w);
    endif;
    clear_msg(from_alloc[w]);
  end;
endruleset;

-- Allocation
ruleset w: Writer; p: Page do
  rule "allocate"
    to_alloc[w].kind = ALLOC & from_alloc[w].kind = NONE & pages[p].owner = FREE
  ==>
  begin
    assert reserved[w] > 0 "allocation outside the reservation";
    pages[p].owner := WRITING;
    pages[p].writer := w;
    free_count := free_count - 1;
    reserved[w] := reserved[w] - 1;
    reserved_total := reserved_total - 1;
    from_alloc[w].kind := PAGE;
    from_alloc[w].page := p;
    clear_msg(to_alloc[w]);
  end;
endruleset;

ruleset w: Writer do
  rule "allocation stalls"
    to_alloc[w].kind = ALLOC & from_alloc[w].kind = NONE & free_count = 0
  ==>
  begin
    error "no free page inside a reservation";
  end;
endruleset;

-- Writer takes its page and asks for the next one or closes
-- A commit with no destination left is the case of a frame whose every egress queue
-- was full. A discard stands for a bad FCS or a policing drop.
ruleset w: Writer; commit: boolean do
  rule "page answer"
    from_alloc[w].kind = PAGE
  ==>
  var p: Page;
  begin
    assert writers[w].state = W_ALLOC "page not expected";
    p := from_alloc[w].page;
    if writers[w].used = 0 then
      writers[w].first := p;
    else
      pages[writers[w].prev].next := p;
    endif;
    writers[w].prev := p;
    writers[w].used := writers[w].used + 1;
    clear_msg(from_alloc[w]);

    if writers[w].used < writers[w].need then
      to_alloc[w].kind := ALLOC;
    else
      writers[w].state := W_CLOSE;
      to_alloc[w].kind := CLOSE;
      to_alloc[w].commit := commit;
    endif;
  end;
endruleset;

ruleset w: Writer do
  rule "allocator closes"
    to_alloc[w].kind = CLOSE & from_alloc[w].kind = NONE
  ==>
  var first: Page;
  var refs: 0..2;
  begin
    reserved_total := reserved_total - reserved[w];
    reserved[w] := 0;
    first := writers[w].first;
    for q: Page do
      if pages[q].owner = WRITING & pages[q].writer = w then
        pages[q].last := q = writers[w].prev;
        pages[q].owner := FRAME;
        pages[q].first := first;
        undefine pages[q].writer;
      endif;
    endfor;

    if to_alloc[w].commit then
      refs := 0;
      pages[first].class := writers[w].class;
      for r: Reader do
        if writers[w].dests[r] & readers[r].count < QDEPTH then
          readers[r].queue[readers[r].count] := first;
          readers[r].count := readers[r].count + 1;
          refs := refs + 1;
        endif;
      endfor;
      pages[first].refs := refs;
      if refs = 0 then
        free_chain(first);
      endif;
    else
      free_chain(first);
    endif;
    from_alloc[w].kind := CLOSED;
    clear_msg(to_alloc[w]);
  end;
endruleset;

ruleset w: Writer do
  rule "close answer"
    from_alloc[w].kind = CLOSED
  ==>
  begin
    assert writers[w].state = W_CLOSE "close answer not expected";
    clear_writer(w);
    clear_msg(from_alloc[w]);
  end;
endruleset;

-- Readers send the head frame and release it
-- The head frame holds its queue entry until its release is taken, which stands for
-- done_ack. It bounds the frames alive at once to one per reader.
ruleset r: Reader do
  rule "read frame"
    readers[r].count > 0 & reader_to_alloc[r].kind = NONE
  ==>
  var f: Page;
  var p: Page;
  var done: boolean;
  var walked: Count;
  var owned: Count;
  begin
    f := readers[r].queue[0];
    p := f;
    done := false;
    walked := 0;
    while !done do
      assert pages[p].owner = FRAME & pages[p].first = f "a page of a queued frame is not the frame's";
      walked := walked + 1;
      done := pages[p].last;
      if !done then
        p := pages[p].next;
      endif;
    endwhile;
    owned := 0;
    for q: Page do
      if pages[q].owner = FRAME then
        if pages[q].first = f then
          owned := owned + 1;
        endif;
      endif;
    endfor;
    assert walked = owned "the chain misses pages of its frame";

    reader_to_alloc[r].kind := DONE;
    reader_to_alloc[r].page := f;
  end;
endruleset;

ruleset r: Reader do
  rule "release"
    reader_to_alloc[r].kind = DONE
  ==>
  var f: Page;
  begin
    f := reader_to_alloc[r].page;
    assert pages[f].owner = FRAME & pages[f].first = f & pages[f].refs > 0 "release of a frame not held";
    pages[f].refs := pages[f].refs - 1;
    if pages[f].refs = 0 then
      free_chain(f);
    endif;
    clear_msg(reader_to_alloc[r]);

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

startstate
begin
  for p: Page do
    undefine pages[p];
    pages[p].owner := FREE;
  endfor;
  for w: Writer do
    undefine writers[w];
    clear_writer(w);
    clear_msg(to_alloc[w]);
    clear_msg(from_alloc[w]);
    reserved[w] := 0;
  endfor;
  for r: Reader do
    undefine readers[r];
    readers[r].count := 0;
    clear_msg(reader_to_alloc[r]);
  endfor;
  free_count := NPAGES;
  reserved_total := 0;
end;

-- Ownership
invariant "free count matches the pages"
  free_count = free_pages();

invariant "reservations are covered by free pages"
  reserved_total <= free_count;

invariant "an idle writer holds nothing"
  forall w: Writer do
    writers[w].state = W_IDLE | (writers[w].state = W_ADM & from_alloc[w].kind != ADM_OK)
    -> reserved[w] = 0 & forall p: Page do !(pages[p].owner = WRITING & pages[p].writer = w) end
  end;

invariant "reference count matches the queued copies"
  forall p: Page do
    pages[p].owner = FRAME -> (pages[p].first = p -> pages[p].refs = references(p))
  end;

-- Floors
invariant "BE frames leave the two floors free"
  be_held() <= NPAGES - 2 * R;

invariant "a lane TT frame finds room while only BE frames hold pages"
  be_held() = NPAGES - free_count + reserved_total
  -> free_count - reserved_total >= MAXF + R;

-- Progress
-- Every held page belongs to a writer in flight or to a frame with a reader still to
-- release it, and readers never wait, so the buffer can always drain.
invariant "a committed frame is still referenced"
  forall p: Page do
    pages[p].owner = FRAME -> pages[pages[p].first].refs > 0
  end;
