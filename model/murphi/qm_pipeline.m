-- Enqueue and dequeue pipeline, one rule firing per core cycle

const
  -- 0 holds the request and serves it from the next free, 1 drops it,
  -- 2 grants a page that is still in use
  EMPTY_BITMAP: 0;

  -- true reloads the next head page every cycle while it is not valid,
  -- false takes it once at the head crossing
  HEAD_RELOAD: true;

  -- true writes an odd slot with the tail page as its row-mate, false with
  -- an empty row-mate
  ROW_WITH_MATE: true;

  -- true keeps one pending bit per queue behind a per-bank arbiter, false
  -- pushes each request into a per-bank queue of REQUEST_QUEUE entries
  PENDING_BITS: true;
  REQUEST_QUEUE: 1;

  -- true lets a bank take any number of cycles to grant, false grants in
  -- the cycle after the request
  SLOW_GRANTS: true;

const
  NUM_QUEUES: 1;
  NUM_BANKS: 2;
  NUM_PORTS: 2;
  NUM_SLOTS: 6;
  PAGE_ENTRIES: 2;
  ROW_ENTRIES: 1;
  POS_RANGE: 12;

  -- Fewer pages than the worst-case demand, so that a request meets an
  -- empty bitmap often. Dequeues alone can always drain the queues.
  PAGES_PER_BANK: 2;

  -- Queue 0 is deep enough for its head to fetch from the page table when
  -- DEEP_CAP is 5. Both caps stay below (NUM_SLOTS - 2) * PAGE_ENTRIES, as a
  -- limit register may set them.
  DEEP_CAP: 5;
  SHALLOW_CAP: 2;

  -- A page is two reads long here against four in the design, so the
  -- page-table latency shrinks from three cycles to one to keep its margin.
  PT_LATENCY: 1;

  -- visible-tail register written at the end of s+3
  LAG_STAGES: 3;

type
  queue_t: 0..NUM_QUEUES-1;
  bank_t: 0..NUM_BANKS-1;
  page_t: 0..PAGES_PER_BANK-1;
  slot_t: 0..NUM_SLOTS-1;
  pos_t: 0..POS_RANGE-1;
  count_t: 0..POS_RANGE-1;
  row_t: 0..(NUM_SLOTS/2)-1;
  half_t: 0..1;
  lag_t: 0..NUM_PORTS;
  port_t: 0..NUM_PORTS-1;
  input_t: 0..NUM_QUEUES;

  queue_state_t: record
    -- tail state
    tail: pos_t;
    tail_page: page_t;
    next_page: page_t;
    next_valid: boolean;
    pending: boolean;
    issued: boolean;

    -- head state
    head: pos_t;
    head_page: page_t;
    next_head_page: page_t;
    next_head_valid: boolean;
    pt_timer: 0..PT_LATENCY;
    pt_data: page_t;

    -- tail updates on their way to the visible tail
    lag: array [0..LAG_STAGES-1] of lag_t;
  end;

  write_entry_t: record
    valid: boolean;
    slot: slot_t;
    page: page_t;
  end;

  bank_state_t: record
    busy: boolean;
    held: boolean;
    queue: queue_t;
    fifo_count: 0..REQUEST_QUEUE;
    fifo: array [0..REQUEST_QUEUE-1] of queue_t;
    bitmap: array [page_t] of boolean;
    free_page: page_t;
  end;

var
  qs: array [queue_t] of queue_state_t;
  bank: array [bank_t] of bank_state_t;

  -- page table by queue parity, one row per slot pair, no write mask
  table: array [queue_t] of array [row_t] of array [half_t] of page_t;
  table_write: array [queue_t] of write_entry_t;

  -- head entry of each skid buffer, 0 when empty, else queue + 1
  port: array [port_t] of input_t;

  -- page that each slot owns, for the checks only
  slot_page: array [queue_t] of array [slot_t] of page_t;

function cap_of(q: queue_t): count_t;
begin
  if q = 0 then
    return DEEP_CAP;
  endif;
  return SHALLOW_CAP;
end;

function slot_of(p: pos_t): slot_t;
begin
  return (p / PAGE_ENTRIES) % NUM_SLOTS;
end;

function offset_of(p: pos_t): 0..PAGE_ENTRIES-1;
begin
  return p % PAGE_ENTRIES;
end;

function add_pos(p: pos_t; n: count_t): pos_t;
begin
  return (p + n) % POS_RANGE;
end;

function distance(a: pos_t; b: pos_t): count_t;
begin
  return (b + POS_RANGE - a) % POS_RANGE;
end;

function slot_distance(a: slot_t; b: slot_t): slot_t;
begin
  return (b + NUM_SLOTS - a) % NUM_SLOTS;
end;

function bank_of(q: queue_t; s: slot_t): bank_t;
begin
  return (q + s) % NUM_BANKS;
end;

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % NUM_SLOTS;
end;

function visible(x: queue_state_t): pos_t;
var n: count_t;
begin
  n := 0;
  for i := 0 to LAG_STAGES-1 do
    n := n + x.lag[i];
  endfor;
  return (x.tail + POS_RANGE - n) % POS_RANGE;
end;

procedure check_page(q: queue_t; s: slot_t; p: page_t; what: 0..1);
begin
  if isundefined(slot_page[q][s]) then
    if what = 0 then
      error "write to a slot that owns no page";
    else
      error "read of a slot that owns no page";
    endif;
  endif;
  if slot_page[q][s] != p then
    if what = 0 then
      error "write to a page that its slot does not own";
    else
      error "read of a page that its slot does not own";
    endif;
  endif;
end;

procedure request_page(var b: bank_state_t; q: queue_t);
begin
  if b.fifo_count = REQUEST_QUEUE then
    error "allocation request queue overflow";
  endif;
  b.fifo[b.fifo_count] := q;
  b.fifo_count := b.fifo_count + 1;
end;

-- Moving a queue two slots back keeps every bank and every slot pair, so
-- each queue is kept with its head in slot 0 or 1.
procedure rotate(q: queue_t);
var pages: array [slot_t] of page_t;
    rows: array [row_t] of array [half_t] of page_t;
begin
  pages := slot_page[q];
  rows := table[q];
  for s: slot_t do
    if isundefined(pages[(s + 2) % NUM_SLOTS]) then
      undefine slot_page[q][s];
    else
      slot_page[q][s] := pages[(s + 2) % NUM_SLOTS];
    endif;
  endfor;
  for r: row_t do
    for x: half_t do
      if isundefined(rows[(r + 1) % (NUM_SLOTS / 2)][x]) then
        undefine table[q][r][x];
      else
        table[q][r][x] := rows[(r + 1) % (NUM_SLOTS / 2)][x];
      endif;
    endfor;
  endfor;
  if table_write[q].valid then
    table_write[q].slot := (table_write[q].slot + NUM_SLOTS - 2) % NUM_SLOTS;
  endif;
  qs[q].head := (qs[q].head + POS_RANGE - 2 * PAGE_ENTRIES) % POS_RANGE;
  qs[q].tail := (qs[q].tail + POS_RANGE - 2 * PAGE_ENTRIES) % POS_RANGE;
end;

-- Table entries of slots that own no page are never read again before they
-- are written, so they are dropped from the state.
procedure forget_dead_state();
begin
  for q: queue_t do
    for s: slot_t do
      if isundefined(slot_page[q][s]) then
        undefine table[q][s / 2][s % 2];
      endif;
    endfor;
    if !qs[q].next_head_valid then
      undefine qs[q].next_head_page;
    endif;
    if qs[q].pt_timer = 0 then
      undefine qs[q].pt_data;
    endif;
    while slot_of(qs[q].head) >= 2 do
      rotate(q);
    endwhile;
  endfor;
end;

function quiet(): boolean;
begin
  for q: queue_t do
    if qs[q].head != qs[q].tail | qs[q].pending | qs[q].issued
       | !qs[q].next_valid | !qs[q].next_head_valid | qs[q].pt_timer != 0
       | table_write[q].valid then
      return false;
    endif;
    for i := 0 to LAG_STAGES-1 do
      if qs[q].lag[i] != 0 then return false; endif;
    endfor;
  endfor;
  for b: bank_t do
    if bank[b].busy | bank[b].fifo_count != 0 | !isundefined(bank[b].free_page) then
      return false;
    endif;
  endfor;
  for i: port_t do
    if port[i] != 0 then return false; endif;
  endfor;
  return true;
end;

-- Whether the current set goes ahead, so that the rule below only offers
-- new skid-buffer entries to ports that can take one.
function set_goes(): boolean;
var want: array [queue_t] of count_t;
    t: pos_t;
begin
  for x: queue_t do
    want[x] := 0;
  endfor;
  for i: port_t do
    if port[i] != 0 then
      want[port[i] - 1] := want[port[i] - 1] + 1;
    endif;
  endfor;
  for x: queue_t do
    if want[x] > 0 then
      t := add_pos(qs[x].tail, want[x]);
      if distance(qs[x].head, qs[x].tail) + want[x] > cap_of(x) then
        return false;
      endif;
      if slot_of(t) != slot_of(qs[x].tail) & !qs[x].next_valid then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function arbiter_choice(): boolean;
var n: 0..NUM_QUEUES;
begin
  if !PENDING_BITS then
    return false;
  endif;
  for y: bank_t do
    n := 0;
    for x: queue_t do
      if qs[x].pending & !qs[x].issued & !bank[y].busy
         & bank_of(x, next_slot(slot_of(qs[x].tail))) = y then
        n := n + 1;
      endif;
    endfor;
    if n > 1 then
      return true;
    endif;
  endfor;
  return false;
end;

function ownership_ok(): boolean;
var n: array [bank_t] of array [page_t] of 0..20;
begin
  for b: bank_t do
    for p: page_t do
      n[b][p] := 0;
      if bank[b].bitmap[p] then n[b][p] := 1; endif;
    endfor;
    if !isundefined(bank[b].free_page) then
      n[b][bank[b].free_page] := n[b][bank[b].free_page] + 1;
    endif;
  endfor;
  for q: queue_t do
    if table_write[q].valid then
      n[bank_of(q, table_write[q].slot)][table_write[q].page] :=
        n[bank_of(q, table_write[q].slot)][table_write[q].page] + 1;
    endif;
    for s: slot_t do
      if !isundefined(slot_page[q][s]) then
        n[bank_of(q, s)][slot_page[q][s]] := n[bank_of(q, s)][slot_page[q][s]] + 1;
      endif;
    endfor;
  endfor;
  for b: bank_t do
    for p: page_t do
      if n[b][p] != 1 then return false; endif;
    endfor;
  endfor;
  return true;
end;

startstate
begin
  undefine qs;
  undefine bank;
  undefine table;
  undefine slot_page;
  for b: bank_t do
    bank[b].busy := false;
    bank[b].held := false;
    bank[b].fifo_count := 0;
    for p: page_t do
      bank[b].bitmap[p] := true;
    endfor;
  endfor;

  -- Queue q owns its slot-0 page, and its slot-1 page is pending.
  for q: queue_t do
    for x: queue_t do
      if x < q & bank_of(x, 0) = bank_of(q, 0) then
        error "start state assumes one queue per bank";
      endif;
    endfor;
    bank[bank_of(q, 0)].bitmap[0] := false;
    slot_page[q][0] := 0;
    qs[q].tail := 0;
    qs[q].tail_page := 0;
    qs[q].next_valid := false;
    qs[q].pending := true;
    qs[q].issued := false;
    qs[q].head := 0;
    qs[q].head_page := 0;
    qs[q].next_head_valid := false;
    qs[q].pt_timer := 0;
    for i := 0 to LAG_STAGES-1 do
      qs[q].lag[i] := 0;
    endfor;
    table_write[q].valid := false;
    if !PENDING_BITS then
      request_page(bank[bank_of(q, 1)], q);
    endif;
  endfor;
  for i: port_t do
    port[i] := 0;
  endfor;
end;

ruleset request: input_t; first: queue_t; fill0: input_t; fill1: input_t; wait: boolean do
  rule "cycle"
    (arbiter_choice() | first = 0)
    & (!wait | SLOW_GRANTS & exists y: bank_t do bank[y].busy endexists)
    & ((set_goes() | port[0] = 0) | fill0 = 0)
    & ((set_goes() | port[1] = 0) | fill1 = 0)
  ==>
  var old: array [queue_t] of queue_state_t;
      old_bank: array [bank_t] of bank_state_t;
      old_write: array [queue_t] of write_entry_t;
      table_read: array [queue_t] of boolean;
      q: queue_t;
      h: pos_t;
      n: count_t;
      d: slot_t;
      s: slot_t;
      b: bank_t;
      p: page_t;
      found: boolean;
      want: array [queue_t] of count_t;
      go: boolean;
      t: pos_t;
      pick: queue_t;
      any: boolean;
      used: boolean;
      crossed: array [queue_t] of boolean;
  begin
    old := qs;
    old_bank := bank;
    old_write := table_write;
    for x: queue_t do
      table_read[x] := false;
      crossed[x] := false;
    endfor;

    -- page-table read data returns
    for x: queue_t do
      if old[x].pt_timer = 1 then
        qs[x].next_head_page := old[x].pt_data;
        qs[x].next_head_valid := true;
        qs[x].pt_timer := 0;
      elsif old[x].pt_timer > 1 then
        qs[x].pt_timer := old[x].pt_timer - 1;
      endif;
    endfor;

    -- bitmap: one grant and one free a cycle
    for y: bank_t do
      undefine bank[y].free_page;
      used := false;
      if old_bank[y].busy & !wait then
        q := old_bank[y].queue;
        found := false;
        for x: page_t do
          if !found & old_bank[y].bitmap[x] then
            p := x;
            found := true;
          endif;
        endfor;

        -- A held request takes a page freed in the same cycle.
        if !found & EMPTY_BITMAP = 0 & !isundefined(old_bank[y].free_page) then
          p := old_bank[y].free_page;
          used := true;
          found := true;
        endif;
        if !found & EMPTY_BITMAP = 2 then
          p := 0;
          found := true;
        endif;

        if found then
          if table_write[q].valid then
            error "grant while the page-table write of the queue is full";
          endif;
          bank[y].bitmap[p] := false;
          table_write[q].valid := true;
          table_write[q].slot := next_slot(slot_of(old[q].tail));
          table_write[q].page := p;
          bank[y].busy := false;
          bank[y].held := false;
          undefine bank[y].queue;
        elsif EMPTY_BITMAP = 0 then
          bank[y].held := true;
        else
          bank[y].busy := false;
          undefine bank[y].queue;
        endif;
      endif;
      if !isundefined(old_bank[y].free_page) & !used then
        if old_bank[y].bitmap[old_bank[y].free_page] then
          error "free of a page that is already free";
        endif;
        bank[y].bitmap[old_bank[y].free_page] := true;
      endif;
    endfor;

    -- head stage
    if request != 0 then
      q := request - 1;
      h := old[q].head;
      n := distance(h, visible(old[q]));
      if n > ROW_ENTRIES - (h % ROW_ENTRIES) then
        n := ROW_ENTRIES - (h % ROW_ENTRIES);
      endif;
      if n > 0 then
        check_page(q, slot_of(h), old[q].head_page, 1);
        qs[q].head := add_pos(h, n);

        -- The read that consumes the last offset moves the head on and
        -- frees the page behind it.
        if offset_of(h) + n = PAGE_ENTRIES then
          crossed[q] := true;
          if !old[q].next_head_valid then
            error "head crossed before its next page was valid";
          endif;
          b := bank_of(q, slot_of(h));
          bank[b].free_page := old[q].head_page;
          undefine slot_page[q][slot_of(h)];
          qs[q].head_page := old[q].next_head_page;
          qs[q].next_head_valid := false;
          undefine qs[q].next_head_page;

          -- fetch the page of the slot after the new head slot
          s := next_slot(slot_of(h));
          d := slot_distance(s, slot_of(old[q].tail));
          if d = 0 then
            if old[q].next_valid | !HEAD_RELOAD then
              qs[q].next_head_page := old[q].next_page;
              qs[q].next_head_valid := true;
            endif;
          elsif d = 1 then
            qs[q].next_head_page := old[q].tail_page;
            qs[q].next_head_valid := true;
          else
            s := next_slot(s);
            table_read[q] := true;
            if isundefined(table[q][s / 2][s % 2]) then
              error "page-table read of an empty entry";
            endif;
            qs[q].pt_data := table[q][s / 2][s % 2];
            qs[q].pt_timer := PT_LATENCY;
          endif;
        endif;
      endif;
    endif;

    -- Reload from the tail state every cycle while the next head page is
    -- not valid and no page-table read is on its way.
    if HEAD_RELOAD then
      for x: queue_t do
        if !old[x].next_head_valid & old[x].pt_timer = 0 & !crossed[x] then
          d := slot_distance(slot_of(old[x].head), slot_of(old[x].tail));
          if d = 0 then
            if old[x].next_valid then
              qs[x].next_head_page := old[x].next_page;
              qs[x].next_head_valid := true;
            endif;
          elsif d = 1 then
            qs[x].next_head_page := old[x].tail_page;
            qs[x].next_head_valid := true;
          else
            error "reload found the tail two slots ahead";
          endif;
        endif;
      endfor;
    endif;

    -- page-table write, after any read of the same macro in this cycle
    for x: queue_t do
      if old_write[x].valid & !table_read[x] then
        s := old_write[x].slot;
        if !isundefined(slot_page[x][s]) then
          error "preallocation for a slot that still owns a page";
        endif;
        if s % 2 = 0 then
          table[x][s / 2][0] := old_write[x].page;
          undefine table[x][s / 2][1];
        else
          if ROW_WITH_MATE then
            table[x][s / 2][0] := old[x].tail_page;
          else
            undefine table[x][s / 2][0];
          endif;
          table[x][s / 2][1] := old_write[x].page;
        endif;
        slot_page[x][s] := old_write[x].page;
        qs[x].next_page := old_write[x].page;
        qs[x].next_valid := true;
        qs[x].pending := false;
        qs[x].issued := false;
        table_write[x].valid := false;
        undefine table_write[x].slot;
        undefine table_write[x].page;
      endif;
    endfor;

    -- per-bank arbiter, or the request queue that it replaces
    for y: bank_t do
      if PENDING_BITS then
        if !old_bank[y].busy then
          any := false;
          for x: queue_t do
            if old[x].pending & !old[x].issued
               & bank_of(x, next_slot(slot_of(old[x].tail))) = y then
              if !any | x = first then
                pick := x;
              endif;
              any := true;
            endif;
          endfor;
          if any then
            bank[y].busy := true;
            bank[y].held := false;
            bank[y].queue := pick;
            qs[pick].issued := true;
          endif;
        endif;
      elsif !old_bank[y].busy & old_bank[y].fifo_count > 0 then
        bank[y].busy := true;
        bank[y].held := false;
        bank[y].queue := old_bank[y].fifo[0];
        for i: 0..REQUEST_QUEUE-1 do
          if i < REQUEST_QUEUE-1 then
            bank[y].fifo[i] := old_bank[y].fifo[i+1];
          else
            undefine bank[y].fifo[i];
          endif;
        endfor;
        bank[y].fifo_count := old_bank[y].fifo_count - 1;
      endif;
    endfor;

    -- enqueue scheduler: the whole set goes ahead or the whole set waits
    for x: queue_t do
      want[x] := 0;
    endfor;
    for i: port_t do
      if port[i] != 0 then
        want[port[i] - 1] := want[port[i] - 1] + 1;
      endif;
    endfor;
    go := true;
    for x: queue_t do
      if want[x] > 0 then
        t := add_pos(old[x].tail, want[x]);
        if distance(old[x].head, old[x].tail) + want[x] > cap_of(x) then
          go := false;
        endif;
        if slot_of(t) != slot_of(old[x].tail) & !old[x].next_valid then
          go := false;
        endif;
      endif;
    endfor;

    for x: queue_t do
      if go & want[x] > 0 then
        t := old[x].tail;
        for i := 1 to NUM_PORTS do
          if i <= want[x] then
            if slot_of(t) = slot_of(old[x].tail) then
              check_page(x, slot_of(t), old[x].tail_page, 0);
            else
              check_page(x, slot_of(t), old[x].next_page, 0);
            endif;
            t := add_pos(t, 1);
          endif;
        endfor;
        qs[x].tail := t;

        -- A tail crossing moves to the next page and asks for the one after.
        if slot_of(t) != slot_of(old[x].tail) then
          qs[x].tail_page := old[x].next_page;
          qs[x].next_valid := false;
          qs[x].pending := true;
          if !PENDING_BITS then
            request_page(bank[bank_of(x, next_slot(slot_of(t)))], x);
          endif;
        endif;
      endif;
    endfor;

    -- tail updates move one stage towards the visible tail
    for x: queue_t do
      for i := LAG_STAGES-1 to 1 by -1 do
        qs[x].lag[i] := old[x].lag[i-1];
      endfor;
      if go then
        qs[x].lag[0] := want[x];
      else
        qs[x].lag[0] := 0;
      endif;
    endfor;

    -- skid buffers take new entries
    if go | port[0] = 0 then
      port[0] := fill0;
    endif;
    if go | port[1] = 0 then
      port[1] := fill1;
    endif;

    forget_dead_state();
  end;
endruleset;

invariant "every page has exactly one holder"
  ownership_ok();

invariant "queue within its cap"
  forall q: queue_t do distance(qs[q].head, qs[q].tail) <= cap_of(q) endforall;

liveness "pipeline drains"
  quiet();
