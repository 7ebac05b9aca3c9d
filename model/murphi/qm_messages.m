-- Messages between the top and one bank, and the AHB-Lite bridge

-- The two parts share no state, so each run checks one of them to keep the
-- product of the two state spaces out of the search.
const
  CHECK_BANK: true;
  CHECK_BRIDGE: false;

  -- 0 holds the request and serves it from the next free, 1 drops it,
  -- 2 grants a page that is still in use
  EMPTY_BITMAP: 0;

  -- true takes the youngest matching write-queue entry, false the oldest
  YOUNGEST_WINS: true;

  -- 0 waits after either reset (WAIT_CYCLES, then acknowledge low on the
  -- fabric side, request low on the core side), 1 has no waiting state on
  -- either side, 2 waits for acknowledge low without WAIT_CYCLES
  RESET_WAIT: 0;

  -- 0 holds the core-reset flag for two fabric samples and two more core
  -- cycles and keeps the core side waiting until the flag drops, 1 drops
  -- the flag after two fabric samples and leaves the waiting state on the
  -- first request low
  STRETCH_MODE: 0;

  -- true loads the bridge holding registers in the address phase instead
  -- of with the request
  LOAD_IN_ADDRESS_PHASE: false;

  -- true captures an address phase while the synchronized fabric reset is
  -- still active, false answers it with the reset value of hreadyout
  CAPTURE_IN_RESET: true;

  -- fabric edges from the holding-register load to the request, 0 raises
  -- the request with the load
  SETTLE_CYCLES: 2;

  -- true keeps the core-reset flag seen during a transfer's hold until the
  -- transfer ends, false decides on the synchronized flag alone
  KEEP_RESET_SEEN: true;

-- bank sizes
const
  NUM_QUEUES: 2;
  NUM_SLOTS: 3;
  NUM_PAGES: 6;

  -- One-entry pages keep the state count down. A new owner writes its
  -- previous page before the reallocated one, so three entries are the
  -- fewest that can still hold the old owner's write to the same word.
  PAGE_ENTRIES: 1;
  WQ_DEPTH: 3;

  -- As 224 = (16 - 2) * 16, so head, tail and next slot never meet.
  QUEUE_CAP: 1;

  -- Two laps of the ring, so a stale entry of the same queue never carries
  -- the tag that a read expects.
  POS_RANGE: 6;

-- bridge sizes
const
  WAIT_CYCLES: 16;
  ACCESS_MAX: 8;
  NUM_IDS: 4;

type
  queue_t: scalarset(NUM_QUEUES);
  page_t: scalarset(NUM_PAGES);
  slot_t: 0..NUM_SLOTS-1;
  offset_t: 0..PAGE_ENTRIES-1;
  pos_t: 0..POS_RANGE-1;
  count_t: 0..POS_RANGE-1;
  credit_t: 0..WQ_DEPTH;

  tag_t: record
    queue: queue_t;
    pos: pos_t;
  end;

  write_t: record
    page: page_t;
    offset: offset_t;
    data: tag_t;
  end;

  queue_state_t: record
    head: pos_t;
    tail: pos_t;
    slot_page: array [slot_t] of page_t;
    next_valid: boolean;
    pending: boolean;
  end;

  alloc_stage_t: enum { A_IDLE, A_REQ, A_HELD, A_LOST, A_GRANT };

  id_t: scalarset(NUM_IDS);
  kind_t: enum { K_READ, K_WRITE };
  reset_t: enum { RS_NONE, RS_PIN_NEW, RS_FLOP1, RS_PIN, RS_SYNC2, RS_SYNC1 };
  fab_state_t: enum { F_RESET, F_WAIT, F_WAITACK, F_IDLE, F_SETTLE, F_REQ, F_ACKLOW };
  core_state_t: enum { C_WAITREQ, C_IDLE, C_ACCESS, C_ACK };
  timer_t: 0..WAIT_CYCLES;
  access_t: 0..ACCESS_MAX;
  status_t: enum { ST_ISSUED, ST_ANSWERED, ST_ABANDONED };

  transfer_t: record
    id: id_t;
    kind: kind_t;
    data: 0..1;
  end;

var
  -- top side of the bank
  queue: array [queue_t] of queue_state_t;
  credit: credit_t;
  pops_in_flight: credit_t;

  -- wr_* lanes between the crossbar register and the column write queue
  wr_count: credit_t;
  wr_chan: array [0..WQ_DEPTH-1] of write_t;

  -- bank
  wq_count: credit_t;
  wq: array [0..WQ_DEPTH-1] of write_t;
  macro: array [page_t] of array [offset_t] of tag_t;
  bitmap: array [page_t] of boolean;
  freeing: array [page_t] of boolean;
  alloc_stage: alloc_stage_t;
  alloc_queue: queue_t;
  alloc_page: page_t;

  -- clock ratio, 2 or 3 core edges between fabric edges
  core_ticks: 0..3;

  -- fabric domain
  fab_reset: reset_t;
  fab_state: fab_state_t;
  timer: timer_t;
  req: boolean;
  ack_s1: boolean;
  ack_s2: boolean;
  crst_s1: boolean;
  crst_s2: boolean;
  held: boolean;
  reset_seen: boolean;
  addr_reg: transfer_t;

  -- manager, and the slave's copy of its address phase, which outlives a
  -- transfer that the manager drops in reset until the slave's own reset acts
  manager_busy: boolean;
  manager_xfer: transfer_t;
  status: array [id_t] of status_t;

  -- core domain
  core_reset: reset_t;
  core_state: core_state_t;
  access_count: access_t;
  req_s1: boolean;
  req_s2: boolean;
  ack: boolean;
  core_reset_flag: boolean;
  flag_seen: 0..2;
  flag_hold: 0..2;
  serving: transfer_t;
  register: 0..1;
  rdata_value: 0..1;
  rdata_id: id_t;
  done_id: id_t;
  started: array [id_t] of boolean;

-- position arithmetic

function slot_of(p: pos_t): slot_t;
begin
  return (p / PAGE_ENTRIES) % NUM_SLOTS;
end;

function offset_of(p: pos_t): offset_t;
begin
  return p % PAGE_ENTRIES;
end;

function next_pos(p: pos_t): pos_t;
begin
  return (p + 1) % POS_RANGE;
end;

function occupancy(q: queue_t): count_t;
begin
  return (queue[q].tail + POS_RANGE - queue[q].head) % POS_RANGE;
end;

function in_channel(q: queue_t): count_t;
var n: count_t;
begin
  n := 0;
  for i := 0 to WQ_DEPTH-1 do
    if i < wr_count then
      if wr_chan[i].data.queue = q then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- A position is visible to the dequeue side once its write is in the write
-- queue, which the V = 4 rule guarantees in the design.
function visible_count(q: queue_t): count_t;
begin
  return occupancy(q) - in_channel(q);
end;

function holders(p: page_t): 0..20;
var n: 0..20;
begin
  n := 0;
  if bitmap[p] then n := n + 1; endif;
  if freeing[p] then n := n + 1; endif;
  if alloc_stage = A_GRANT then
    if alloc_page = p then n := n + 1; endif;
  endif;
  for q: queue_t do
    for s: slot_t do
      if !isundefined(queue[q].slot_page[s]) then
        if queue[q].slot_page[s] = p then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function live(p: page_t; o: offset_t): boolean;
var x: pos_t;
begin
  for q: queue_t do
    x := queue[q].head;
    while x != queue[q].tail do
      if queue[q].slot_page[slot_of(x)] = p & offset_of(x) = o then
        return true;
      endif;
      x := next_pos(x);
    endwhile;
  endfor;
  return false;
end;

-- Macro words outside every queue can never be read before they are written
-- again, so they are dropped from the state.
procedure forget_dead_words();
begin
  for p: page_t do
    for o: offset_t do
      if !live(p, o) then
        undefine macro[p][o];
      endif;
    endfor;
  endfor;
end;

function quiet_bank(): boolean;
begin
  for q: queue_t do
    if occupancy(q) != 0 | !queue[q].next_valid | queue[q].pending then
      return false;
    endif;
  endfor;
  for p: page_t do
    if freeing[p] then return false; endif;
  endfor;
  return alloc_stage = A_IDLE & wr_count = 0 & wq_count = 0 & pops_in_flight = 0;
end;

procedure grant(p: page_t);
begin
  alloc_stage := A_GRANT;
  alloc_page := p;
end;

-- bridge helpers

function referenced(i: id_t): boolean;
begin
  if !isundefined(addr_reg.id) then
    if addr_reg.id = i then return true; endif;
  endif;
  if !isundefined(serving.id) then
    if serving.id = i then return true; endif;
  endif;
  if !isundefined(manager_xfer.id) then
    if manager_xfer.id = i then return true; endif;
  endif;
  return false;
end;

-- Ids that no register holds can never be served or answered again, so their
-- bookkeeping is dropped from the state.
procedure forget_old_ids();
begin
  for i: id_t do
    if !referenced(i) then
      status[i] := ST_ANSWERED;
      started[i] := false;
    endif;
  endfor;
  if !isundefined(rdata_id) then
    if !referenced(rdata_id) then undefine rdata_id; endif;
  endif;
  if !isundefined(done_id) then
    if !referenced(done_id) then undefine done_id; endif;
  endif;
end;

function same_id(a: id_t; b: id_t): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return false;
  endif;
  return a = b;
end;

-- A manager in reset no longer takes the answer, so only the hold ends.
procedure fabric_answer(okay: boolean);
begin
  if manager_busy then
    if okay then
      if reset_seen then
        error "transfer answered OKAY after its hold saw the core-reset flag";
      endif;
      if manager_xfer.kind = K_READ then
        if !same_id(rdata_id, manager_xfer.id) then
          error "read answered with the data of another transfer";
        endif;
      else
        if !same_id(done_id, manager_xfer.id) then
          error "write answered OKAY but not performed";
        endif;
      endif;
      if !started[manager_xfer.id] then
        error "transfer answered OKAY without a core access";
      endif;
    endif;
    status[manager_xfer.id] := ST_ANSWERED;
    manager_busy := false;
  endif;
  undefine manager_xfer;
  held := false;
  reset_seen := false;
end;

procedure raise_request();
begin
  if addr_reg.kind = K_WRITE & isundefined(addr_reg.data) then
    error "request raised for write data the manager no longer drove";
  endif;
  req := true;
  fab_state := F_REQ;
end;

function quiet_bridge(): boolean;
begin
  return fab_reset = RS_NONE & core_reset = RS_NONE & !manager_busy & !held
       & fab_state = F_IDLE & core_state = C_IDLE & !req & !ack
       & !ack_s1 & !ack_s2 & !req_s1 & !req_s2 & !core_reset_flag;
end;

startstate
var n: 0..NUM_QUEUES;
begin
  undefine queue;
  undefine wr_chan;
  undefine wq;
  undefine macro;
  undefine alloc_queue;
  undefine alloc_page;
  credit := WQ_DEPTH;
  pops_in_flight := 0;
  wr_count := 0;
  wq_count := 0;
  alloc_stage := A_IDLE;

  -- Queue q owns one page as its slot-0 page and asks for its slot-1 page.
  for p: page_t do
    bitmap[p] := CHECK_BANK;
    freeing[p] := false;
  endfor;
  if CHECK_BANK then
    n := 0;
    for q: queue_t do
      queue[q].head := 0;
      queue[q].tail := 0;
      queue[q].next_valid := false;
      queue[q].pending := true;
    endfor;
    for p: page_t do
      for q: queue_t do
        if n < NUM_QUEUES & isundefined(queue[q].slot_page[0]) & bitmap[p] then
          queue[q].slot_page[0] := p;
          bitmap[p] := false;
          n := n + 1;
        endif;
      endfor;
    endfor;
  endif;

  core_ticks := 0;
  fab_reset := RS_NONE;
  fab_state := F_IDLE;
  undefine timer;
  req := false;
  ack_s1 := false;
  ack_s2 := false;
  crst_s1 := false;
  crst_s2 := false;
  held := false;
  reset_seen := false;
  undefine addr_reg;
  manager_busy := false;
  undefine manager_xfer;
  for i: id_t do
    status[i] := ST_ANSWERED;
    started[i] := false;
  endfor;
  core_reset := RS_NONE;
  core_state := C_IDLE;
  undefine access_count;
  req_s1 := false;
  req_s2 := false;
  ack := false;
  core_reset_flag := false;
  flag_seen := 0;
  flag_hold := 0;
  undefine serving;
  register := 0;
  undefine rdata_value;
  undefine rdata_id;
  undefine done_id;
end;

-- enqueue side

ruleset q: queue_t do
  rule "write entry"
    CHECK_BANK & credit > 0 & occupancy(q) < QUEUE_CAP
    & (offset_of(queue[q].tail) != PAGE_ENTRIES-1 | queue[q].next_valid)
  ==>
  var t: pos_t;
  begin
    t := queue[q].tail;
    wr_chan[wr_count].page := queue[q].slot_page[slot_of(t)];
    wr_chan[wr_count].offset := offset_of(t);
    wr_chan[wr_count].data.queue := q;
    wr_chan[wr_count].data.pos := t;
    wr_count := wr_count + 1;
    credit := credit - 1;
    queue[q].tail := next_pos(t);
    if offset_of(t) = PAGE_ENTRIES-1 then
      queue[q].next_valid := false;
      queue[q].pending := true;
    endif;
  end;

  rule "send allocation request"
    CHECK_BANK & queue[q].pending & alloc_stage = A_IDLE
  ==>
  begin
    queue[q].pending := false;
    alloc_stage := A_REQ;
    alloc_queue := q;
  end;

  rule "take granted page"
    CHECK_BANK & alloc_stage = A_GRANT & alloc_queue = q
  ==>
  var s: slot_t;
  begin
    s := (slot_of(queue[q].tail) + 1) % NUM_SLOTS;
    if queue[q].next_valid then
      error "grant for a queue whose next page is valid";
    endif;
    if !isundefined(queue[q].slot_page[s]) then
      error "grant for a slot that still holds a page";
    endif;
    queue[q].slot_page[s] := alloc_page;
    queue[q].next_valid := true;
    alloc_stage := A_IDLE;
    undefine alloc_queue;
    undefine alloc_page;
  end;
endruleset;

rule "credit return"
  CHECK_BANK & pops_in_flight > 0
==>
begin
  if credit = WQ_DEPTH then
    error "credit returned above WQ_DEPTH";
  endif;
  credit := credit + 1;
  pops_in_flight := pops_in_flight - 1;
end;

-- dequeue side: row read with forwarding, free behind the last read

ruleset q: queue_t do
  rule "read head entry"
    CHECK_BANK & visible_count(q) > 0
  ==>
  var h: pos_t;
      p: page_t;
      o: offset_t;
      data: tag_t;
      found: boolean;
  begin
    h := queue[q].head;
    p := queue[q].slot_page[slot_of(h)];
    o := offset_of(h);

    -- youngest match wins
    found := false;
    for i := WQ_DEPTH-1 to 0 by -1 do
      if i < wq_count then
        if wq[i].page = p & wq[i].offset = o & (!found | !YOUNGEST_WINS) then
          data := wq[i].data;
          found := true;
        endif;
      endif;
    endfor;
    if !found then
      if isundefined(macro[p][o].pos) then
        error "read of a word that was never written";
      endif;
      data := macro[p][o];
    endif;
    if data.queue != q | data.pos != h then
      error "read returned another entry";
    endif;

    queue[q].head := next_pos(h);
    if o = PAGE_ENTRIES-1 then
      undefine queue[q].slot_page[slot_of(h)];
      freeing[p] := true;
    endif;
    forget_dead_words();
  end;
endruleset;

-- bank: write queue

rule "push write"
  CHECK_BANK & wr_count > 0
==>
begin
  if wq_count = WQ_DEPTH then
    error "write arrived at a full write queue";
  endif;
  wq[wq_count] := wr_chan[0];
  wq_count := wq_count + 1;
  for i := 0 to WQ_DEPTH-2 do
    wr_chan[i] := wr_chan[i+1];
  endfor;
  undefine wr_chan[WQ_DEPTH-1];
  wr_count := wr_count - 1;
end;

rule "pop write"
  CHECK_BANK & wq_count > 0
==>
begin
  macro[wq[0].page][wq[0].offset] := wq[0].data;
  for i := 0 to WQ_DEPTH-2 do
    wq[i] := wq[i+1];
  endfor;
  undefine wq[WQ_DEPTH-1];
  wq_count := wq_count - 1;
  pops_in_flight := pops_in_flight + 1;
  forget_dead_words();
end;

-- bank: bitmap

ruleset p: page_t do
  rule "grant free page"
    CHECK_BANK & alloc_stage = A_REQ & bitmap[p]
  ==>
  begin
    bitmap[p] := false;
    grant(p);
  end;

  rule "grant page in use"
    CHECK_BANK & EMPTY_BITMAP = 2 & alloc_stage = A_REQ & !bitmap[p]
    & !exists x: page_t do bitmap[x] endexists
  ==>
  begin
    grant(p);
  end;

  -- With a request held, the freed page goes straight to it.
  rule "free page"
    CHECK_BANK & freeing[p]
  ==>
  begin
    freeing[p] := false;
    if bitmap[p] then
      error "free of a page that is already free";
    endif;
    if alloc_stage = A_HELD then
      grant(p);
    else
      bitmap[p] := true;
    endif;
  end;
endruleset;

rule "request at empty bitmap"
  CHECK_BANK & EMPTY_BITMAP != 2 & alloc_stage = A_REQ
  & !exists x: page_t do bitmap[x] endexists
==>
begin
  if EMPTY_BITMAP = 0 then
    alloc_stage := A_HELD;
  else
    alloc_stage := A_LOST;
  endif;
end;

-- bridge: reset pins

rule "fabric reset pin asserted"
  CHECK_BRIDGE & fab_reset = RS_NONE
==>
begin
  fab_reset := RS_PIN_NEW;

  -- The manager is reset by the pin itself, so it drops its transfer and
  -- stops driving the write data two edges before the slave's reset acts.
  if manager_busy then
    status[manager_xfer.id] := ST_ABANDONED;
    manager_busy := false;
    undefine manager_xfer.data;
  endif;

  -- Only two normal edges remain, so a longer wait is cut to the part that
  -- can still elapse.
  if fab_state = F_WAIT then
    if timer > 3 then
      timer := 3;
    endif;
  endif;
end;

rule "fabric reset pin released"
  CHECK_BRIDGE & fab_reset = RS_PIN
==>
begin
  fab_reset := RS_SYNC2;
end;

-- On the core side RS_PIN_NEW stands for the synchronized reset, which acts
-- on the next core edge. Nothing else sees the core pin before it does.
rule "core reset pin asserted"
  CHECK_BRIDGE & core_reset = RS_NONE
==>
begin
  core_reset := RS_PIN_NEW;
end;

rule "core reset pin released"
  CHECK_BRIDGE & core_reset = RS_PIN
==>
begin
  core_reset := RS_SYNC2;
end;

-- bridge: manager, new transfer in an address phase

ruleset i: id_t; k: kind_t; d: 0..1 do
    rule "address phase"
      CHECK_BRIDGE & !manager_busy & !referenced(i)
      & fab_reset != RS_PIN_NEW & fab_reset != RS_FLOP1 & fab_reset != RS_PIN
      & (k = K_WRITE | d = 0)
    ==>
    begin
      manager_busy := true;
      manager_xfer.id := i;
      manager_xfer.kind := k;
      if k = K_WRITE then
        manager_xfer.data := d;
      endif;
      status[i] := ST_ISSUED;
      started[i] := false;

      if fab_reset = RS_NONE | CAPTURE_IN_RESET then
        held := true;
        if LOAD_IN_ADDRESS_PHASE then
          addr_reg := manager_xfer;
        endif;
      else
        -- hreadyout still at its reset value ends the data phase at once
        fabric_answer(true);
      endif;
      forget_old_ids();
    end;
endruleset;

-- bridge: fabric clock edge

-- The reset stages follow the synchronizer: RS_PIN_NEW has the pin low and
-- both flops high, RS_FLOP1 the first flop low, RS_PIN both low. The slave
-- runs normally on the edges that sample the pin in the first two, and its
-- synchronous reset acts from the edge after RS_PIN is reached until the
-- second flop rises again in RS_SYNC1.
rule "fabric clock"
  CHECK_BRIDGE & core_ticks >= 2
==>
var next_ack_s1: boolean;
    next_crst_s1: boolean;
    reset_hit: boolean;
begin
  core_ticks := 0;
  next_ack_s1 := ack;
  next_crst_s1 := core_reset_flag;
  if core_reset_flag & flag_seen < 2 then
    flag_seen := flag_seen + 1;
  endif;

  -- The flag is kept for the check even when the slave does not use it.
  if held & crst_s2 then
    reset_seen := true;
  endif;
  reset_hit := crst_s2 | (KEEP_RESET_SEEN & reset_seen);

  if fab_reset = RS_PIN | fab_reset = RS_SYNC2 | fab_reset = RS_SYNC1 then
    -- The holding registers have no reset and still load on the first
    -- reset edge, without a request.
    if fab_state = F_IDLE & held & !reset_hit then
      addr_reg := manager_xfer;
    endif;

    -- A transfer captured after the pin rose stays held.
    if held & !manager_busy then
      held := false;
      reset_seen := false;
      undefine manager_xfer;
    endif;

    fab_state := F_RESET;
    req := false;
    ack_s1 := false;
    ack_s2 := false;
    crst_s1 := false;
    crst_s2 := false;
    undefine timer;
    switch fab_reset
      case RS_SYNC2: fab_reset := RS_SYNC1;
      case RS_SYNC1:
        fab_reset := RS_NONE;
        switch RESET_WAIT
          case 0: fab_state := F_WAIT; timer := WAIT_CYCLES;
          case 1: fab_state := F_IDLE;
          case 2: fab_state := F_WAITACK;
        endswitch;
    endswitch;
  else
    switch fab_state
      case F_WAIT:
        if timer = 1 then
          fab_state := F_WAITACK;
          undefine timer;
        else
          timer := timer - 1;
        endif;

      case F_WAITACK:
        if !ack_s2 then
          fab_state := F_IDLE;
        endif;

      case F_IDLE:
        if ack_s2 then
          error "acknowledge high with no request";
        endif;
        if held then
          if reset_hit then
            fabric_answer(false);
            fab_state := F_WAIT;
            timer := WAIT_CYCLES;
          else
            -- The holding registers load here, never in the address
            -- phase, because the core side can still be serving a request
            -- that a fabric reset cut off.
            addr_reg := manager_xfer;
            if SETTLE_CYCLES = 0 then
              raise_request();
            else
              fab_state := F_SETTLE;
              timer := SETTLE_CYCLES - 1;
            endif;
          endif;
        endif;

      case F_SETTLE:
        if reset_hit then
          fabric_answer(false);
          fab_state := F_WAIT;
          timer := WAIT_CYCLES;
        elsif timer = 0 then
          undefine timer;
          raise_request();
        else
          timer := timer - 1;
        endif;

      case F_REQ:
        if reset_hit then
          fabric_answer(false);
          req := false;
          if RESET_WAIT = 1 then
            fab_state := F_ACKLOW;
          else
            fab_state := F_WAIT;
            timer := WAIT_CYCLES;
          endif;
        elsif ack_s2 then
          fabric_answer(true);
          req := false;
          fab_state := F_ACKLOW;
        endif;

      case F_ACKLOW:
        if !ack_s2 then
          fab_state := F_IDLE;
        endif;

      case F_RESET:
        error "fabric side in reset state outside reset";
    endswitch;

    ack_s2 := ack_s1;
    ack_s1 := next_ack_s1;
    crst_s2 := crst_s1;
    crst_s1 := next_crst_s1;

    -- The next edge resets the slave, which no other side sees before it
    -- except through req, the hold, the core-reset sample and a load still
    -- due in IDLE, so the rest is cleared early to keep the state small.
    switch fab_reset
      case RS_PIN_NEW: fab_reset := RS_FLOP1;
      case RS_FLOP1:
        fab_reset := RS_PIN;
        undefine timer;
        ack_s1 := false;
        ack_s2 := false;
        crst_s1 := false;
    endswitch;
  endif;
  forget_old_ids();
end;

-- bridge: core clock edge

ruleset finish: boolean do
  rule "core clock"
    CHECK_BRIDGE & core_ticks < 3
    & (finish -> core_state = C_ACCESS)
  ==>
  var next_req_s1: boolean;
  begin
    core_ticks := core_ticks + 1;
    next_req_s1 := req;

    if core_reset != RS_NONE then
      core_state := C_WAITREQ;
      if RESET_WAIT = 1 then
        core_state := C_IDLE;
      endif;
      undefine access_count;
      undefine serving;
      ack := false;
      req_s1 := false;
      req_s2 := false;
      register := 0;
      core_reset_flag := true;
      flag_seen := 0;
      flag_hold := 0;
      switch core_reset
        case RS_PIN_NEW: core_reset := RS_PIN;
        case RS_SYNC2: core_reset := RS_SYNC1;
        case RS_SYNC1: core_reset := RS_NONE;
      endswitch;
    else
      -- Held until the fabric side has sampled it twice and then for the
      -- two core edges of the request synchronizer, so that every request
      -- raised before the fabric side saw the flag is still seen high here.
      if core_reset_flag & flag_seen = 2 then
        if flag_hold = 2 | STRETCH_MODE = 1 then
          core_reset_flag := false;
          flag_seen := 0;
          flag_hold := 0;
        else
          flag_hold := flag_hold + 1;
        endif;
      endif;

      switch core_state
        case C_WAITREQ:
          if !req_s2 & (!core_reset_flag | STRETCH_MODE = 1) then
            core_state := C_IDLE;
          endif;

        case C_IDLE:
          if req_s2 then
            if isundefined(addr_reg.id) then
              error "request with no transfer behind it";
            endif;
            serving := addr_reg;
            if held & reset_seen & same_id(manager_xfer.id, serving.id) then
              error "request served after its hold saw the core-reset flag";
            endif;
            if started[serving.id] then
              error "request served twice";
            endif;
            if status[serving.id] = ST_ANSWERED then
              error "request served after its answer";
            endif;
            started[serving.id] := true;
            core_state := C_ACCESS;
            access_count := 1;
          endif;

        case C_ACCESS:
          if finish | access_count = ACCESS_MAX then
            if serving.kind = K_WRITE then
              register := serving.data;
            else
              rdata_value := register;
              rdata_id := serving.id;
            endif;
            done_id := serving.id;
            undefine serving;
            undefine access_count;
            ack := true;
            core_state := C_ACK;
          else
            access_count := access_count + 1;
          endif;

        case C_ACK:
          if !req_s2 then
            ack := false;
            core_state := C_IDLE;
          endif;
      endswitch;

      req_s2 := req_s1;
      req_s1 := next_req_s1;
    endif;
    forget_old_ids();
  end;
endruleset;

-- properties

invariant "every page has exactly one holder"
  CHECK_BANK -> forall p: page_t do holders(p) = 1 endforall;

invariant "credits account for every write"
  CHECK_BANK -> credit + wr_count + wq_count + pops_in_flight = WQ_DEPTH;

invariant "queue within its cap"
  CHECK_BANK -> forall q: queue_t do occupancy(q) <= QUEUE_CAP endforall;

liveness "bank drains"
  CHECK_BANK -> quiet_bank();

liveness "bridge drains"
  CHECK_BRIDGE -> quiet_bridge();
