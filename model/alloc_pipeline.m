-- Page allocator pipeline of page_alloc, cycle by cycle

-- Two banks of two slots give four pages, two in each page-list macro. Writer 0 is a
-- lane and writer 1 the ring ingress, reader 0 a lane egress and reader 1 the ring
-- egress. The floors are zero at this size, so every source is admitted against the
-- bare reservation.
const
  NPAGES: 4;
  BANKS: 2;
  SLOTS: 2;
  MAXF: 2;
  DEPTH: 4;
  FLOOR_LANE: 0;
  FLOOR_BE: 0;
  FLOOR_RING: 0;
  NOBODY: 5;
  PATIENCE: 16;

type
  Page: 0..NPAGES-1;
  Macro: 0..1;
  Address: 0..1;
  Writer: 0..1;
  Reader: 0..1;
  Count: 0..NPAGES;
  Used: 0..MAXF;
  Slot: 0..DEPTH-1;
  Client: 0..4;
  Grant: 0..5;
  Requests: array[Client] of boolean;
  Refs: 0..7;
  Choice: 0..2;

  Entry: record
    next: Page;
    ref: Refs;
  end;

  ChainState: enum { CHAIN_IDLE, CHAIN_READ, CHAIN_WAIT, CHAIN_DATA, CHAIN_TRIM, CHAIN_PUSH };
  WriterState: enum { W_IDLE, W_ADM, W_ALLOC, W_GAP, W_CLOSE };
  ReaderState: enum { R_IDLE, R_CLAIMED, R_HAVE, R_LINK, R_DONE };
  Kind: enum { UNICAST, MULTICAST, DISCARD };
  Owner: enum { FREE, HELD, FRAME, PARKED };

  WriterRec: record
    state: WriterState;
    kind: Kind;
    need: Used;
    used: Used;
    first: Page;
    second: Page;
  end;

  ReaderRec: record
    state: ReaderState;
    first: Page;
    pages: Used;
    linked: boolean;
    released: boolean;
  end;

  GhostPage: record
    owner: Owner;
    holder: Writer;
    first: Page;
    next: Page;
    refs: Refs;
  end;

var
  -- Admission
  adm_arbiter: Grant;
  adm_busy: array[Writer] of boolean;
  adm_ack_q: array[Writer] of boolean;
  adm_ok_q: array[Writer] of boolean;
  decide_valid: boolean;
  decide_source: Writer;
  decide_pages: Count;
  decide_need: 0..NPAGES + 3 * MAXF;

  -- Counts
  free_pages: Count;
  avail_pages: Count;
  reserved: array[Writer] of Count;
  close_return: Count;
  push_return: Count;
  returned: 0..2 * NPAGES;
  alloc_took: boolean;

  -- Free list, prefetch, never-used pages
  list_count: Count;
  list_filled: boolean;
  list_head: Page;
  pop_pending: array[0..1] of boolean;
  prefetch: array[Slot] of Page;
  prefetch_read: Slot;
  prefetch_write: Slot;
  prefetch_count: 0..DEPTH;
  fresh_bank: 0..BANKS-1;
  fresh_slot: 0..SLOTS-1;
  fresh_left: boolean;

  -- Allocation
  alloc_arbiter: Grant;
  alloc_valid: boolean;
  alloc_source: Writer;
  alloc_link: boolean;
  alloc_after: Page;
  alloc_busy: array[Writer] of boolean;
  alloc_ack_q: array[Writer] of boolean;
  alloc_page_q: Page;

  -- Close and parked discards
  close_arbiter: Grant;
  close_valid: boolean;
  close_source: Writer;
  close_keep: boolean;
  close_nothing: boolean;
  close_head: Page;
  close_link: Page;
  close_ref_count: Refs;
  close_page_count: Used;
  close_busy: array[Writer] of boolean;
  close_ack_q: array[Writer] of boolean;
  discard_held: array[Writer] of boolean;
  discard_head: array[Writer] of Page;
  discard_count: array[Writer] of Used;

  -- Link reads
  link_arbiter: Grant;
  link_valid: boolean;
  link_source: Reader;
  link_target: Page;
  link_busy: array[Reader] of boolean;
  link_ack_q: array[Reader] of boolean;
  link_next_q: Page;
  link_pending: array[0..1] of boolean;
  link_macro: array[0..1] of Macro;
  link_waiting: array[0..1] of Reader;

  -- Chain walk
  chain_arbiter: Grant;
  chain_state: ChainState;
  chain_release: boolean;
  chain_source: Reader;
  chain_check_ref: boolean;
  chain_first: Page;
  chain_cur: Page;
  chain_left: Used;
  chain_count: Used;
  chain_ref: Refs;
  chain_next: Page;
  done_busy: array[Reader] of boolean;
  done_ack_q: array[Reader] of boolean;

  -- Page-list macros
  port_arbiter: array[Macro] of Grant;
  memory: array[Macro] of array[Address] of Entry;
  read_pending: array[Macro] of boolean;
  macro_out: array[Macro] of Entry;
  read_q: array[Macro] of Entry;

  -- Sources and what they own
  writers: array[Writer] of WriterRec;
  readers: array[Reader] of ReaderRec;
  ghost: array[Page] of GhostPage;
  stalled: 0..PATIENCE;

-- Round-robin arbiter
-- The grant searches upward from just above the last winner, as page_alloc_arbiter does
-- with its mask. NOBODY stands for the all-ones mask after reset.
function arbitrate(request: Requests; last: Grant): Grant;
begin
  for i: Client do
    if request[i] & (last = NOBODY | i > last) then
      return i;
    endif;
  endfor;
  for i: Client do
    if request[i] then
      return i;
    endif;
  endfor;
  return NOBODY;
end;

function macro_of(p: Page): Macro;
begin
  return p % 2;
end;

function address_of(p: Page): Address;
begin
  return p / 2;
end;

function fresh_page(): Page;
begin
  return fresh_bank * SLOTS + fresh_slot;
end;

-- Free structures
-- While a pop is in flight the head is already in the prefetch and the link read from
-- it is on its way out of the macro, so the list starts at that link.
function list_start(): Page;
begin
  if pop_pending[0] then
    return macro_out[macro_of(list_head)].next;
  elsif pop_pending[1] then
    return read_q[macro_of(list_head)].next;
  else
    return list_head;
  endif;
end;

-- Count every page once for each place it is found free: the never-used counter, the
-- prefetch and the list.
procedure count_free(var seen: array[Page] of 0..3; var total: 0..3 * NPAGES; var broken: boolean);
var p: Page;
var n: 0..NPAGES;
var slot: Slot;
begin
  for q: Page do
    seen[q] := 0;
  endfor;
  total := 0;
  broken := false;

  if fresh_left then
    n := fresh_slot * BANKS + fresh_bank;
    for i: 0..NPAGES-1 do
      if i >= n then
        p := (i % BANKS) * SLOTS + i / BANKS;
        seen[p] := seen[p] + 1;
        total := total + 1;
      endif;
    endfor;
  endif;

  slot := prefetch_read;
  for i: 0..DEPTH-1 do
    if i < prefetch_count then
      seen[prefetch[slot]] := seen[prefetch[slot]] + 1;
      total := total + 1;
      slot := (slot + 1) % DEPTH;
    endif;
  endfor;

  if list_count > 0 then
    p := list_start();
    for i: 1..NPAGES do
      if i <= list_count then
        if seen[p] < 3 then
          seen[p] := seen[p] + 1;
        endif;
        total := total + 1;
        if i < list_count then
          if isundefined(memory[macro_of(p)][address_of(p)].next) then
            broken := true;
            return;
          endif;
          p := memory[macro_of(p)][address_of(p)].next;
        endif;
      endif;
    endfor;
  endif;
end;

function free_total(): 0..3 * NPAGES;
var seen: array[Page] of 0..3;
var total: 0..3 * NPAGES;
var broken: boolean;
begin
  count_free(seen, total, broken);
  return total;
end;

function free_structures_exact(): boolean;
var seen: array[Page] of 0..3;
var total: 0..3 * NPAGES;
var broken: boolean;
begin
  count_free(seen, total, broken);
  if broken then
    return false;
  endif;
  for q: Page do
    if seen[q] > 1 then
      return false;
    endif;
    if (seen[q] = 1) != (ghost[q].owner = FREE) then
      return false;
    endif;
  endfor;
  return true;
end;

function reserved_total(): 0..2 * NPAGES;
begin
  return reserved[0] + reserved[1];
end;

procedure scrub_entries();
var seen: array[Page] of boolean;
var p: Page;
begin
  for q: Page do
    seen[q] := false;
  endfor;
  if list_count > 0 then
    p := list_start();
    for i: 1..NPAGES do
      if i <= list_count then
        seen[p] := true;
        if i < list_count then
          p := memory[macro_of(p)][address_of(p)].next;
        endif;
      endif;
    endfor;
  endif;
  for q: Page do
    if ghost[q].owner = FREE then
      if !seen[q] then
        undefine memory[macro_of(q)][address_of(q)];
      endif;
    elsif isundefined(ghost[q].next) then
      undefine memory[macro_of(q)][address_of(q)].next;
    endif;
  endfor;
end;

procedure clear_writer(w: Writer);
begin
  undefine writers[w];
  writers[w].state := W_IDLE;
end;

procedure clear_reader(r: Reader);
begin
  undefine readers[r];
  readers[r].state := R_IDLE;
end;

-- Release of a whole chain
-- The pushed pages must be exactly the frame's, the pushed count its length, and the
-- last page the one whose link now carries the old head.
procedure free_chain(first: Page; count: Used; last: Page);
var p: Page;
var here: Page;
var owned: Count;
begin
  owned := 0;
  for q: Page do
    if ghost[q].owner = FRAME | ghost[q].owner = PARKED then
      if ghost[q].first = first then
        owned := owned + 1;
      endif;
    endif;
  endfor;
  assert owned = count "pushed count is not the frame's length";

  p := first;
  for i: 1..MAXF do
    if i <= count then
      assert (ghost[p].owner = FRAME | ghost[p].owner = PARKED) & ghost[p].first = first
        "pushed a page the frame does not own";
      if i = count then
        assert p = last "push wrote the link of a page that is not the last";
      endif;
      here := p;
      if i < count then
        p := ghost[p].next;
      endif;
      undefine ghost[here];
      ghost[here].owner := FREE;
    endif;
  endfor;
end;

-- Frames a writer can start
-- The lane starts a two-page multicast or a two-page discard, the ring a one-page
-- unicast or a one-page discard.
procedure start_frame(v: Writer; c: Choice);
begin
  writers[v].state := W_ADM;
  writers[v].used := 0;
  writers[v].need := 2 - v;
  if c = 1 then
    writers[v].kind := (v = 0) ? MULTICAST : UNICAST;
  else
    writers[v].kind := DISCARD;
  endif;
end;

-- Next request of a writer
-- A writer asks for its next page or its close in the cycle after an answer. A commit
-- waits for its egress slots, which stands for the egress queues.
procedure next_request(v: Writer);
begin
  writers[v].state := W_GAP;
  if writers[v].used < writers[v].need then
    writers[v].state := W_ALLOC;
  elsif writers[v].kind = DISCARD then
    writers[v].state := W_CLOSE;
  elsif writers[v].kind = MULTICAST then
    if readers[0].state = R_IDLE & readers[1].state = R_IDLE then
      writers[v].state := W_CLOSE;
      readers[0].state := R_CLAIMED;
      readers[1].state := R_CLAIMED;
    endif;
  elsif readers[v].state = R_IDLE then
    writers[v].state := W_CLOSE;
    readers[v].state := R_CLAIMED;
  endif;
end;

-- One clock cycle
-- A writer choice other than zero starts a frame. Readers take every step at once, so
-- the writers' start cycles set the phases.
ruleset c0: Choice; c1: Choice do
  rule "cycle"
    (writers[0].state = W_IDLE | c0 = 0)
    & (writers[1].state = W_IDLE | c1 = 0)
  ==>
  var choice: array[Writer] of Choice;

  -- source outputs
  var adm_req: array[Writer] of boolean;
  var adm_pages: array[Writer] of Count;
  var alloc_req: array[Writer] of boolean;
  var close_req: array[Writer] of boolean;
  var close_commit: array[Writer] of boolean;
  var link_req: array[Reader] of boolean;
  var done_req: array[Reader] of boolean;

  -- arbitration
  var adm_wanted: Requests;
  var adm_pick: Grant;
  var adm_take: boolean;
  var alloc_wanted: Requests;
  var alloc_pick: Grant;
  var close_wanted: Requests;
  var close_pick: Grant;
  var link_wanted: Requests;
  var link_pick: Grant;
  var chain_wanted: Requests;
  var chain_pick: Grant;

  -- page-list clients
  var client_want: Requests;
  var client_page: array[Client] of Page;
  var client_write: array[Client] of boolean;
  var client_data: array[Client] of Entry;
  var client_granted: Requests;
  var request: Requests;
  var grant: Grant;
  var port_read: array[Macro] of boolean;
  var port_page: array[Macro] of Page;
  var read_now: array[Macro] of Entry;

  -- pipeline signals
  var prefetch_ready: boolean;
  var page_ready: boolean;
  var page_offer: Page;
  var pop_want: boolean;
  var pop_fire: boolean;
  var alloc_fire: boolean;
  var close_fire: boolean;
  var close_drops: boolean;
  var link_fire: boolean;
  var chain_fire: boolean;
  var chain_entry: Entry;
  var chain_keeps: boolean;
  var chain_pushed: boolean;
  var chain_trimmed: boolean;
  var discard_picked: boolean;
  var chain_want: boolean;
  var pick_source: 0..1;
  var state_next: ChainState;
  var avail_kept: 0..3 * NPAGES;
  var p: Page;
  var w: Writer;
  var adm_ack: array[Writer] of boolean;
  var adm_ok: array[Writer] of boolean;
  var alloc_ack: array[Writer] of boolean;
  var alloc_page: Page;
  var close_ack: array[Writer] of boolean;
  var link_ack: array[Reader] of boolean;
  var link_next: Page;
  var done_ack: array[Reader] of boolean;
  begin
    adm_ack := adm_ack_q;
    adm_ok := adm_ok_q;
    alloc_ack := alloc_ack_q;
    if !isundefined(alloc_page_q) then
      alloc_page := alloc_page_q;
    endif;
    close_ack := close_ack_q;
    link_ack := link_ack_q;
    if !isundefined(link_next_q) then
      link_next := link_next_q;
    endif;
    done_ack := done_ack_q;
    choice[0] := c0;
    choice[1] := c1;

    -- Source outputs
    for v: Writer do
      adm_req[v] := writers[v].state = W_ADM;
      alloc_req[v] := writers[v].state = W_ALLOC;
      close_req[v] := writers[v].state = W_CLOSE;
      if adm_req[v] then
        if v = 0 then
          adm_pages[v] := MAXF;
        else
          adm_pages[v] := writers[v].need;
        endif;
      endif;
      if close_req[v] then
        close_commit[v] := writers[v].kind != DISCARD;
      endif;
    endfor;
    for u: Reader do
      link_req[u] := readers[u].state = R_LINK;
      done_req[u] := readers[u].state = R_DONE;
    endfor;

    -- Prefetch and never-used pages
    prefetch_ready := prefetch_count != 0;
    page_ready := prefetch_ready | fresh_left;
    if prefetch_ready then
      page_offer := prefetch[prefetch_read];
    elsif fresh_left then
      page_offer := fresh_page();
    endif;

    -- Admission pick
    for i: Client do
      adm_wanted[i] := false;
    endfor;
    for v: Writer do
      adm_wanted[v] := adm_req[v] & !adm_busy[v];
    endfor;
    adm_pick := arbitrate(adm_wanted, adm_arbiter);
    adm_take := false;
    if decide_valid then
      adm_take := avail_pages >= decide_need;
    endif;

    -- Allocation pick
    for i: Client do
      alloc_wanted[i] := false;
    endfor;
    for v: Writer do
      alloc_wanted[v] := alloc_req[v] & !alloc_busy[v] & !alloc_valid;
    endfor;
    alloc_pick := arbitrate(alloc_wanted, alloc_arbiter);

    -- Close pick
    for i: Client do
      close_wanted[i] := false;
    endfor;
    for v: Writer do
      close_wanted[v] := close_req[v] & !close_busy[v] & !close_valid
                         & !(discard_held[v] & !close_commit[v]);
    endfor;
    close_pick := arbitrate(close_wanted, close_arbiter);

    -- Link pick
    for i: Client do
      link_wanted[i] := false;
    endfor;
    for u: Reader do
      link_wanted[u] := link_req[u] & !link_busy[u] & !link_valid;
    endfor;
    link_pick := arbitrate(link_wanted, link_arbiter);

    -- Chain pick: releases of readers 0 and 1, then parked discards of writers 0 and 1
    for i: Client do
      chain_wanted[i] := false;
    endfor;
    if chain_state = CHAIN_IDLE then
      for u: Reader do
        chain_wanted[u] := done_req[u] & !done_busy[u];
      endfor;
      for v: Writer do
        chain_wanted[2 + v] := discard_held[v];
      endfor;
    endif;
    chain_pick := arbitrate(chain_wanted, chain_arbiter);
    discard_picked := chain_pick = 2 | chain_pick = 3;

    -- Page-list clients: alloc link, commit, link read, chain walk, pop
    pop_want := list_filled & prefetch_count != DEPTH & !pop_pending[0] & !pop_pending[1]
                & chain_state != CHAIN_PUSH;
    chain_want := chain_state = CHAIN_READ | chain_state = CHAIN_TRIM
                  | (chain_state = CHAIN_PUSH & !pop_pending[0] & !pop_pending[1]);
    for i: Client do
      client_want[i] := false;
      client_write[i] := false;
    endfor;
    if alloc_valid & alloc_link & page_ready then
      client_want[0] := true;
      client_page[0] := alloc_after;
      client_write[0] := true;
      client_data[0].ref := 0;
      client_data[0].next := page_offer;
    endif;
    if close_valid & close_keep then
      client_want[1] := true;
      client_page[1] := close_head;
      client_write[1] := true;
      client_data[1].ref := close_ref_count;
      client_data[1].next := close_link;
    endif;
    if link_valid then
      client_want[2] := true;
      client_page[2] := link_target;
    endif;
    if chain_want then
      client_want[3] := true;
      if chain_state = CHAIN_TRIM then
        client_page[3] := chain_first;
        client_write[3] := true;
        client_data[3].ref := chain_ref;
        client_data[3].next := chain_next;
      elsif chain_state = CHAIN_PUSH then
        client_page[3] := chain_cur;
        client_write[3] := true;
        client_data[3].ref := 0;
        if list_filled then
          client_data[3].next := list_head;
        endif;
      else
        client_page[3] := chain_cur;
      endif;
    endif;
    if pop_want then
      client_want[4] := true;
      client_page[4] := list_head;
    endif;

    -- Page-list ports, one arbiter per macro
    for i: Client do
      client_granted[i] := false;
    endfor;
    for m: Macro do
      for i: Client do
        request[i] := false;
        if client_want[i] then
          request[i] := macro_of(client_page[i]) = m;
        endif;
      endfor;
      grant := arbitrate(request, port_arbiter[m]);
      port_read[m] := false;
      if grant != NOBODY then
        client_granted[grant] := true;
        port_arbiter[m] := grant;
        p := client_page[grant];
        if client_write[grant] then
          memory[m][address_of(p)] := client_data[grant];
        else
          port_read[m] := true;
          read_now[m] := memory[m][address_of(p)];
        endif;
      endif;
    endfor;

    -- Grants of the pipeline
    pop_fire := client_granted[4];
    link_fire := client_granted[2];
    chain_fire := client_granted[3];
    alloc_fire := alloc_valid & page_ready & (!alloc_link | client_granted[0]);
    close_fire := false;
    if close_valid then
      close_fire := !close_keep | client_granted[1];
    endif;
    close_drops := close_fire & !close_keep & !close_nothing;
    chain_pushed := chain_state = CHAIN_PUSH & chain_fire;
    chain_trimmed := chain_state = CHAIN_TRIM & chain_fire;
    chain_keeps := false;
    if chain_state = CHAIN_DATA then
      chain_entry := read_q[macro_of(chain_cur)];
      chain_keeps := chain_check_ref & chain_entry.ref > 1;
    endif;

    -- Ownership and data checks on this cycle's events
    if alloc_fire then
      assert ghost[page_offer].owner = FREE "page handed out twice";
      assert reserved[alloc_source] > 0 "allocation outside the reservation";
      ghost[page_offer].owner := HELD;
      ghost[page_offer].holder := alloc_source;
      if alloc_link then
        assert ghost[alloc_after].owner = HELD & ghost[alloc_after].holder = alloc_source
          "link written into a page the source does not hold";
        ghost[alloc_after].next := page_offer;
      endif;
    endif;

    if close_fire then
      w := close_source;
      for q: Page do
        if ghost[q].owner = HELD then
          if ghost[q].holder = w then
            assert !close_nothing "an empty close leaves pages held";
            if close_keep then
              ghost[q].owner := FRAME;
            else
              ghost[q].owner := PARKED;
            endif;
            ghost[q].first := close_head;
            undefine ghost[q].holder;
          endif;
        endif;
      endfor;
      if close_keep then
        ghost[close_head].refs := close_ref_count;
      endif;
    endif;

    if chain_state = CHAIN_DATA then
      if chain_check_ref then
        assert chain_entry.ref = ghost[chain_first].refs "reference count is not what was written";
      endif;
      if !chain_keeps & chain_left != 0 then
        assert chain_entry.next = ghost[chain_cur].next "chain link is not what was written";
      endif;
    endif;

    if chain_trimmed then
      assert chain_release "a discard trimmed a reference";
      ghost[chain_first].refs := ghost[chain_first].refs - 1;
      readers[chain_source].released := true;
    endif;

    if chain_pushed then
      if chain_release then
        assert ghost[chain_first].refs = 1 "pages pushed while references remain";
        readers[chain_source].released := true;
      endif;
      free_chain(chain_first, chain_count, chain_cur);
    endif;

    -- Reservations and counts
    avail_kept := avail_pages + returned;
    returned := close_return + push_return;
    if close_fire then
      close_return := reserved[close_source];
    else
      close_return := 0;
    endif;
    for v: Writer do
      if adm_take & decide_source = v then
        reserved[v] := decide_pages;
      elsif close_fire & close_source = v then
        reserved[v] := 0;
      elsif alloc_fire & alloc_source = v then
        reserved[v] := reserved[v] - 1;
      endif;
    endfor;
    if adm_take then
      avail_pages := avail_kept - decide_pages;
    else
      avail_pages := avail_kept;
    endif;
    free_pages := free_pages + push_return - (alloc_took ? 1 : 0);
    alloc_took := alloc_fire;

    -- Admission registers
    for v: Writer do
      adm_busy[v] := (adm_busy[v] & !adm_ack_q[v]) | adm_pick = v;
      adm_ack_q[v] := decide_valid & decide_source = v;
      adm_ok_q[v] := adm_take & decide_source = v;
    endfor;
    if adm_pick != NOBODY then
      adm_arbiter := adm_pick;
      decide_source := adm_pick;
      decide_pages := adm_pages[adm_pick];
      decide_need := adm_pages[adm_pick];
      if adm_pick = 0 then
        decide_need := decide_need + FLOOR_LANE;
      endif;
    else
      undefine decide_source;
      undefine decide_pages;
      undefine decide_need;
    endif;
    decide_valid := adm_pick != NOBODY;

    -- Allocation registers
    if alloc_fire & !prefetch_ready then
      if fresh_bank = BANKS - 1 then
        fresh_bank := 0;
        fresh_left := fresh_slot != SLOTS - 1;
        if fresh_left then
          fresh_slot := fresh_slot + 1;
        else
          fresh_slot := 0;
        endif;
      else
        fresh_bank := fresh_bank + 1;
      endif;
    endif;
    if alloc_fire then
      alloc_page_q := page_offer;
    else
      undefine alloc_page_q;
    endif;
    for v: Writer do
      alloc_busy[v] := (alloc_busy[v] & !alloc_ack_q[v]) | alloc_pick = v;
      alloc_ack_q[v] := alloc_fire & alloc_source = v;
    endfor;
    if alloc_pick != NOBODY then
      alloc_arbiter := alloc_pick;
      alloc_valid := true;
      alloc_source := alloc_pick;
      alloc_link := writers[alloc_pick].used > 0;
      if alloc_link then
        alloc_after := writers[alloc_pick].first;
      else
        undefine alloc_after;
      endif;
    elsif alloc_fire then
      alloc_valid := false;
      undefine alloc_source;
      undefine alloc_link;
      undefine alloc_after;
    endif;

    -- Close registers
    for v: Writer do
      close_busy[v] := (close_busy[v] & !close_ack_q[v]) | close_pick = v;
      close_ack_q[v] := close_fire & close_source = v;
      if discard_picked & chain_pick = 2 + v then
        discard_held[v] := false;
      endif;
      if close_drops & close_source = v then
        discard_held[v] := true;
        discard_head[v] := close_head;
        discard_count[v] := close_page_count;
      endif;
    endfor;
    if close_pick != NOBODY then
      w := close_pick;
      close_arbiter := close_pick;
      close_valid := true;
      close_source := w;
      close_keep := close_commit[w];
      close_nothing := writers[w].used = 0;
      close_page_count := writers[w].used;
      undefine close_head;
      if writers[w].used > 0 then
        close_head := writers[w].first;
      endif;
      if writers[w].used >= 2 then
        close_link := writers[w].second;
      else
        close_link := 0;
      endif;
      if writers[w].kind = MULTICAST then
        close_ref_count := 2;
      else
        close_ref_count := 1;
      endif;
    elsif close_fire then
      close_valid := false;
      undefine close_source;
      undefine close_keep;
      undefine close_nothing;
      undefine close_head;
      undefine close_link;
      undefine close_ref_count;
      undefine close_page_count;
    endif;

    -- Link registers
    for u: Reader do
      link_busy[u] := (link_busy[u] & !link_ack_q[u]) | link_pick = u;
      link_ack_q[u] := link_pending[1] & link_waiting[1] = u;
    endfor;
    if link_pending[1] then
      link_next_q := read_q[link_macro[1]].next;
    else
      undefine link_next_q;
    endif;
    link_pending[1] := link_pending[0];
    if link_pending[0] then
      link_macro[1] := link_macro[0];
      link_waiting[1] := link_waiting[0];
    else
      undefine link_macro[1];
      undefine link_waiting[1];
    endif;
    link_pending[0] := link_fire;
    if link_fire then
      link_macro[0] := macro_of(link_target);
      link_waiting[0] := link_source;
    else
      undefine link_macro[0];
      undefine link_waiting[0];
    endif;
    if link_pick != NOBODY then
      link_arbiter := link_pick;
      link_valid := true;
      link_source := link_pick;
      link_target := readers[link_pick].first;
    elsif link_fire then
      link_valid := false;
      undefine link_source;
      undefine link_target;
    endif;

    -- Pop and push of the free list
    if pop_fire then
      prefetch[prefetch_write] := list_head;
      prefetch_write := (prefetch_write + 1) % DEPTH;
    endif;
    if alloc_fire & prefetch_ready then
      undefine prefetch[prefetch_read];
      prefetch_read := (prefetch_read + 1) % DEPTH;
    endif;
    prefetch_count := prefetch_count + (pop_fire ? 1 : 0) - (alloc_fire & prefetch_ready ? 1 : 0);
    if chain_pushed then
      list_count := list_count + chain_count;
      list_filled := true;
      list_head := chain_first;
    else
      if pop_fire then
        list_count := list_count - 1;
        list_filled := list_count != 0;
      endif;
      if pop_pending[1] then
        if list_filled then
          list_head := read_q[macro_of(list_head)].next;
        else
          undefine list_head;
        endif;
      endif;
    endif;
    if !list_filled & !pop_fire & !pop_pending[0] then
      undefine list_head;
    endif;
    pop_pending[1] := pop_pending[0];
    pop_pending[0] := pop_fire;

    -- Chain walk registers
    for u: Reader do
      done_busy[u] := (done_busy[u] & !done_ack_q[u]) | chain_pick = u;
      done_ack_q[u] := (chain_pushed | chain_trimmed) & chain_release & chain_source = u;
    endfor;
    if chain_pushed then
      push_return := chain_count;
    else
      push_return := 0;
    endif;

    state_next := chain_state;
    switch chain_state
    case CHAIN_IDLE:
      if chain_pick != NOBODY then
        chain_arbiter := chain_pick;
        pick_source := chain_pick % 2;
        if discard_picked then
          chain_release := false;
          undefine chain_source;
          chain_first := discard_head[pick_source];
          chain_count := discard_count[pick_source];
          undefine discard_head[pick_source];
          undefine discard_count[pick_source];
          if chain_count = 1 then
            state_next := CHAIN_PUSH;
          else
            state_next := CHAIN_READ;
          endif;
        else
          chain_release := true;
          chain_source := pick_source;
          chain_first := readers[pick_source].first;
          chain_count := readers[pick_source].pages;
          state_next := CHAIN_READ;
        endif;
        chain_cur := chain_first;
        chain_left := chain_count - 1;
        chain_check_ref := !discard_picked;
      endif;
    case CHAIN_READ:
      if chain_fire then
        state_next := CHAIN_WAIT;
      endif;
    case CHAIN_WAIT:
      state_next := CHAIN_DATA;
    case CHAIN_DATA:
      if chain_keeps then
        state_next := CHAIN_TRIM;
        chain_ref := chain_entry.ref - 1;
        chain_next := chain_entry.next;
      elsif chain_left <= 1 then
        state_next := CHAIN_PUSH;
      else
        state_next := CHAIN_READ;
      endif;
      chain_check_ref := false;
      if !chain_keeps & chain_left != 0 then
        chain_cur := chain_entry.next;
        chain_left := chain_left - 1;
      endif;
    else
      if chain_fire then
        state_next := CHAIN_IDLE;
        undefine chain_release;
        undefine chain_source;
        undefine chain_check_ref;
        undefine chain_first;
        undefine chain_cur;
        undefine chain_left;
        undefine chain_count;
        undefine chain_ref;
        undefine chain_next;
      endif;
    endswitch;
    chain_state := state_next;

    -- Page-list read data, two cycles after the read
    for m: Macro do
      if read_pending[m] then
        read_q[m] := macro_out[m];
      else
        undefine read_q[m];
      endif;
      if port_read[m] then
        macro_out[m] := read_now[m];
      else
        undefine macro_out[m];
      endif;
      read_pending[m] := port_read[m];
    endfor;

    -- Entries nobody will read again
    -- A free page out of the list, the link of a last page and the link written by a
    -- one-page commit are never followed, so they are dropped to keep the states down.
    -- Any read of one is reported as a read of an undefined value.
    scrub_entries();

    -- Writers
    for v: Writer do
      switch writers[v].state
      case W_IDLE:
        if choice[v] != 0 then
          start_frame(v, choice[v]);
        endif;
      case W_ADM:
        if adm_ack[v] then
          if !adm_ok[v] then
            clear_writer(v);
          else
            next_request(v);
          endif;
        endif;
      case W_ALLOC:
        if alloc_ack[v] then
          assert ghost[alloc_page].owner = HELD & ghost[alloc_page].holder = v "page answer is not the page handed out";
          if writers[v].used = 0 then
            writers[v].first := alloc_page;
          else
            writers[v].second := alloc_page;
          endif;
          writers[v].used := writers[v].used + 1;
          next_request(v);
        endif;
      case W_GAP:
        next_request(v);
      case W_CLOSE:
        if close_ack[v] then
          if writers[v].kind != DISCARD then
            for u: Reader do
              if readers[u].state = R_CLAIMED & (writers[v].kind = MULTICAST | u = v) then
                readers[u].state := R_HAVE;
                readers[u].first := writers[v].first;
                readers[u].pages := writers[v].used;
                readers[u].linked := writers[v].used < 2;
                readers[u].released := false;
              endif;
            endfor;
          endif;
          clear_writer(v);
        endif;
      endswitch;
    endfor;

    -- Progress
    -- A request that sees no answer anywhere for PATIENCE cycles is taken as a deadlock.
    if exists v: Writer do adm_ack[v] | alloc_ack[v] | close_ack[v] end
       | exists u: Reader do link_ack[u] | done_ack[u] end then
      stalled := 0;
    elsif exists v: Writer do writers[v].state != W_IDLE end
          | exists u: Reader do readers[u].state != R_IDLE end then
      assert stalled < PATIENCE "requests wait with nothing answered";
      stalled := stalled + 1;
    else
      stalled := 0;
    endif;

    -- Readers
    for u: Reader do
      switch readers[u].state
      case R_HAVE:
        if readers[u].linked then
          readers[u].state := R_DONE;
        else
          readers[u].state := R_LINK;
        endif;
      case R_LINK:
        if link_ack[u] then
          assert link_next = ghost[readers[u].first].next "link read is not what was written";
          readers[u].linked := true;
          readers[u].state := R_HAVE;
        endif;
      case R_DONE:
        if done_ack[u] then
          assert readers[u].released "release acknowledged before it was done";
          clear_reader(u);
        endif;
      endswitch;
    endfor;
  end;
endruleset;

startstate
begin
  undefine adm_busy;
  adm_arbiter := NOBODY;
  alloc_arbiter := NOBODY;
  close_arbiter := NOBODY;
  link_arbiter := NOBODY;
  chain_arbiter := NOBODY;
  for m: Macro do
    port_arbiter[m] := NOBODY;
    read_pending[m] := false;
    undefine memory[m];
    undefine macro_out[m];
    undefine read_q[m];
  endfor;

  for v: Writer do
    adm_busy[v] := false;
    adm_ack_q[v] := false;
    adm_ok_q[v] := false;
    alloc_busy[v] := false;
    alloc_ack_q[v] := false;
    close_busy[v] := false;
    close_ack_q[v] := false;
    discard_held[v] := false;
    undefine discard_head[v];
    undefine discard_count[v];
    reserved[v] := 0;
    clear_writer(v);
  endfor;
  for u: Reader do
    link_busy[u] := false;
    link_ack_q[u] := false;
    done_busy[u] := false;
    done_ack_q[u] := false;
    clear_reader(u);
  endfor;

  decide_valid := false;
  undefine decide_source;
  undefine decide_pages;
  undefine decide_need;
  free_pages := NPAGES;
  avail_pages := NPAGES;
  close_return := 0;
  push_return := 0;
  returned := 0;
  alloc_took := false;

  list_count := 0;
  list_filled := false;
  undefine list_head;
  pop_pending[0] := false;
  pop_pending[1] := false;
  undefine prefetch;
  prefetch_read := 0;
  prefetch_write := 0;
  prefetch_count := 0;
  fresh_bank := 0;
  fresh_slot := 0;
  fresh_left := true;

  alloc_valid := false;
  undefine alloc_source;
  undefine alloc_link;
  undefine alloc_after;
  undefine alloc_page_q;
  close_valid := false;
  undefine close_source;
  undefine close_keep;
  undefine close_nothing;
  undefine close_head;
  undefine close_link;
  undefine close_ref_count;
  undefine close_page_count;
  link_valid := false;
  undefine link_source;
  undefine link_target;
  undefine link_next_q;
  link_pending[0] := false;
  link_pending[1] := false;
  undefine link_macro;
  undefine link_waiting;
  chain_state := CHAIN_IDLE;
  undefine chain_release;
  undefine chain_source;
  undefine chain_check_ref;
  undefine chain_first;
  undefine chain_cur;
  undefine chain_left;
  undefine chain_count;
  undefine chain_ref;
  undefine chain_next;

  for q: Page do
    undefine ghost[q];
    ghost[q].owner := FREE;
  endfor;
  stalled := 0;
end;

-- Ownership
invariant "free structures hold every free page exactly once"
  free_structures_exact();

invariant "reservations are covered by free pages"
  reserved_total() <= free_total();

-- Counts
invariant "free count trails the free structures by its pipeline"
  free_pages = free_total() + (alloc_took ? 1 : 0) - push_return;

invariant "avail count trails the free structures by its pipeline"
  avail_pages + returned + close_return + push_return = free_total() - reserved_total();

invariant "list filled flag follows the count"
  list_filled = (list_count != 0);
