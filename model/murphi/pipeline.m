-- Scheduler pipeline, cycle by cycle

const
  QUEUE: 3;
  SLOTS: 2;
  SLOT_CYCLES: 2;
  FRAME: 4;
  TRCD: 2;
  TRAS: 3;
  TRP: 2;
  TWTR: 3;
  THROTTLE_LIMIT: 1;
  NO_TABLE: 2;

type
  -- H owns the reserved slot, T is throttled and D dropped in degraded mode
  port_t: enum {H, T, D};
  row_t: 0..1;
  index_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  cycle_t: 0..FRAME-1;
  -- index of H's reserved slot in a table
  table_t: 0..SLOTS-1;
  pending_t: 0..NO_TABLE;
  mode_t: enum {NORMAL, CHANGING, DEGRADED, RETURNING};
  kind_t: enum {NONE, ACT, RD, WR, PRE};
  wait_t: 0..TWTR;

  entry_t: record
    port: port_t;
    write: boolean;
    row: row_t;
    fresh: boolean;
    draining: boolean;
  end;

var
  -- request queue, entries 0..used-1 valid and oldest first
  queue: array [index_t] of entry_t;
  used: count_t;

  -- the one bank, with two rows
  open: boolean;
  open_row: row_t;
  opener: port_t;
  rcd: 0..TRCD;
  ras: 0..TRAS;
  rp: 0..TRP;

  -- bus timers, and the same timers as H's own commands leave them
  wtr: 0..TWTR;
  bus: 0..2;
  view_wtr: 0..TWTR;
  view_bus: 0..2;

  -- slot table copies
  cycle: cycle_t;
  active: table_t;
  next: table_t;
  pending: pending_t;

  -- degraded mode
  mode: mode_t;
  d_stop: boolean;
  d_grace: boolean;
  return_requested: boolean;
  throttle_used: 0..THROTTLE_LIMIT;

  -- what the environment has done in this cycle
  arrived: boolean;
  software: boolean;

  -- lost-slot judge for the running slot
  chance: boolean;
  served: boolean;

-- bank and bus timing

function next_kind(row: row_t; write: boolean): kind_t;
begin
  if open then
    if open_row = row then
      if write then return WR; else return RD; endif;
    endif;
    return PRE;
  endif;
  return ACT;
end;

function bank_wait(kind: kind_t): wait_t;
begin
  switch kind
  case ACT: return rp;
  case RD, WR: return rcd;
  case PRE: return ras;
  else return 0;
  endswitch;
end;

function bus_wait(kind: kind_t; b: 0..2; w: wait_t): wait_t;
begin
  if kind = RD & w > b then return w; endif;
  return b;
end;

function ready(kind: kind_t): boolean;
begin
  return bank_wait(kind) = 0 & bus_wait(kind, bus, wtr) = 0;
end;

-- earliest later cycle for a wait, as an offset from now
function later(wait: wait_t): wait_t;
begin
  if wait < 1 then return 1; endif;
  return wait;
end;

-- the bank's wait for a request's next command after a command c of another port
function bank_wait_after(c: kind_t; c_row: row_t; row: row_t): wait_t;
var o: boolean; orow: row_t; w_ras: wait_t;
begin
  o := open;
  orow := 0;
  if open then orow := open_row; endif;
  w_ras := ras;
  if c = ACT then o := true; orow := c_row; w_ras := TRAS; endif;
  if c = PRE then o := false; endif;
  if o & orow = row then
    if c = ACT then return TRCD; endif;
    return rcd;
  endif;
  if o then return w_ras; endif;
  if c = PRE then return TRP; endif;
  return rp;
end;

-- slot table

function reserved_now(): boolean;
begin
  return cycle / SLOT_CYCLES = active;
end;

function slot_last_cycle(): boolean;
begin
  return cycle % SLOT_CYCLES = SLOT_CYCLES - 1;
end;

-- same-block order

function blocked(i: index_t): boolean;
begin
  for j: index_t do
    if j < i & queue[j].row = queue[i].row & (queue[j].write | queue[i].write) then
      return true;
    endif;
  endfor;
  return false;
end;

-- the oldest queued request of i's block
function root(i: index_t): index_t;
begin
  for j: index_t do
    if j <= i & queue[j].row = queue[i].row then
      return j;
    endif;
  endfor;
  return i;
end;

function owner_root(i: index_t): boolean;
begin
  for j: index_t do
    if j < used & queue[j].port = H & blocked(j) & root(j) = i then
      return true;
    endif;
  endfor;
  return false;
end;

function may_issue(i: index_t): boolean;
begin
  if queue[i].fresh | blocked(i) then return false; endif;
  if queue[i].port = T then
    if mode = CHANGING then return queue[i].draining; endif;
    if mode = DEGRADED | mode = RETURNING then return throttle_used < THROTTLE_LIMIT; endif;
  endif;
  return true;
end;

-- the slot guard: would command c in this cycle push H out of a slot it can still use

function harms_slot(c: kind_t; c_row: row_t; deadline: 0..FRAME*2): boolean;
var before: wait_t; after: wait_t; effect: wait_t;
begin
  -- bus timing of each kind H could issue next
  for kind: kind_t do
    if kind != NONE then
      before := later(bus_wait(kind, bus, wtr));
      effect := 1;
      if c = ACT then effect := 2; endif;
      if c = WR & kind = RD then effect := TWTR; endif;
      after := before;
      if effect > before then after := effect; endif;
      if before <= deadline & after > deadline then return true; endif;
    endif;
  endfor;

  -- the bank, for each row that H's queued requests need
  for i: index_t do
    if i < used then
      -- opening the row H needs only helps it
      if queue[i].port = H & !(c = ACT & c_row = queue[i].row) then
        before := later(bank_wait(next_kind(queue[i].row, queue[i].write)));
        after := later(bank_wait_after(c, c_row, queue[i].row));
        if before <= deadline & after > deadline then return true; endif;
      endif;
    endif;
  endfor;
  return false;
end;

function guard_allows(c: kind_t; c_row: row_t): boolean;
var start: 0..FRAME*2;
begin
  -- the running slot, unless H has used it
  if reserved_now() & !served then
    if harms_slot(c, c_row, active * SLOT_CYCLES + SLOT_CYCLES - 1 - cycle) then return false; endif;
  endif;

  -- slots still to come, read from the next table past the frame boundary
  if active * SLOT_CYCLES > cycle then
    if harms_slot(c, c_row, active * SLOT_CYCLES + SLOT_CYCLES - 1 - cycle) then return false; endif;
  endif;
  start := FRAME + next * SLOT_CYCLES;
  return !harms_slot(c, c_row, start + SLOT_CYCLES - 1 - cycle);
end;

-- H's chance in this cycle, judged by H's own bus timing and the real bank

function owner_chance(): boolean;
var r: index_t; k: kind_t;
begin
  for i: index_t do
    if i < used then
      if queue[i].port = H & !queue[i].fresh then
        r := i;
        if blocked(i) then r := root(i); endif;
        if !(queue[r].port = T & (mode = DEGRADED | mode = RETURNING) & throttle_used >= THROTTLE_LIMIT) then
          k := next_kind(queue[i].row, queue[r].write);
          if bank_wait(k) = 0 & bus_wait(k, view_bus, view_wtr) = 0 then
            return true;
          endif;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function drain_complete(): boolean;
begin
  if !d_stop then return false; endif;
  for i: index_t do
    if i < used then
      if queue[i].port = D | queue[i].draining then return false; endif;
    endif;
  endfor;
  if open then
    if opener = T | opener = D then return false; endif;
  endif;
  return true;
end;

-- state updates

procedure remove(i: index_t);
begin
  for j: index_t do
    if j >= i & j + 1 < used then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  used := used - 1;
  undefine queue[used];
end;

procedure apply(kind: kind_t; row: row_t; port: port_t; by_h: boolean);
begin
  switch kind
  case ACT:
    open := true;
    open_row := row;
    opener := port;
    rcd := TRCD;
    ras := TRAS;
    bus := 2;
  case RD:
    opener := port;
  case WR:
    wtr := TWTR;
    opener := port;
  case PRE:
    open := false;
    undefine open_row;
    undefine opener;
    rp := TRP;
  else
  endswitch;

  if by_h then
    if kind = ACT then view_bus := 2; endif;
    if kind = WR then view_wtr := TWTR; endif;
    served := true;
  endif;
end;

procedure issue(i: index_t; by_h: boolean);
var kind: kind_t;
begin
  kind := next_kind(queue[i].row, queue[i].write);
  assert !blocked(i) "same-block order";
  assert !((mode = DEGRADED | mode = RETURNING) & queue[i].port = D) "dropped port issued";
  apply(kind, queue[i].row, queue[i].port, by_h);
  if kind = RD | kind = WR then
    if queue[i].port = T & (mode = DEGRADED | mode = RETURNING) then
      assert throttle_used < THROTTLE_LIMIT "throttle limit";
      throttle_used := throttle_used + 1;
    endif;
    remove(i);
  endif;
end;

-- group 0: H and the roots of H's blocked requests in H's slot; 1: LO ports; 2: H
function group_member(i: index_t; group: 0..2): boolean;
begin
  switch group
  case 0: return queue[i].port = H | owner_root(i);
  case 1: return queue[i].port != H;
  else return queue[i].port = H;
  endswitch;
end;

-- try one group, row hits first, then oldest
procedure try_group(group: 0..2; var done: boolean);
var kind: kind_t; by_h: boolean;
begin
  for pass: 0..1 do
    for i: index_t do
      if !done & i < used then
        if group_member(i, group) & may_issue(i) then
          kind := next_kind(queue[i].row, queue[i].write);
          by_h := group = 0 | queue[i].port = H;
          if (pass = 0) = (kind = RD | kind = WR) & ready(kind) then
            if by_h | guard_allows(kind, queue[i].row) then
              issue(i, by_h);
              done := true;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure select();
var done: boolean; needed: boolean; r: index_t;
begin
  done := false;
  if bus > 0 then return; endif;

  -- a throttled root that holds back a draining or HI request joins the drain
  if mode = CHANGING then
    for i: index_t do
      if i < used then
        if blocked(i) & (queue[i].port != T | queue[i].draining) then
          r := root(i);
          if queue[r].port = T then queue[r].draining := true; endif;
        endif;
      endif;
    endfor;
  endif;

  if reserved_now() then try_group(0, done); endif;
  if mode = DEGRADED | mode = RETURNING then
    try_group(2, done);
    try_group(1, done);
  else
    try_group(1, done);
    try_group(2, done);
  endif;

  -- close a row that a dropped or throttled port opened
  if !done & mode = CHANGING & open then
    if (opener = T | opener = D) & ready(PRE) then
      needed := false;
      for i: index_t do
        if i < used then
          if queue[i].row = open_row & (queue[i].port != T | queue[i].draining) then needed := true; endif;
        endif;
      endfor;
      if !needed & guard_allows(PRE, open_row) then
        apply(PRE, open_row, T, false);
      endif;
    endif;
  endif;
end;

procedure tick();
begin
  if rcd > 0 then rcd := rcd - 1; endif;
  if ras > 0 then ras := ras - 1; endif;
  if rp > 0 then rp := rp - 1; endif;
  if wtr > 0 then wtr := wtr - 1; endif;
  if bus > 0 then bus := bus - 1; endif;
  if view_wtr > 0 then view_wtr := view_wtr - 1; endif;
  if view_bus > 0 then view_bus := view_bus - 1; endif;
end;

procedure frame_boundary();
begin
  if mode = CHANGING & drain_complete() then
    if return_requested then
      mode := RETURNING;
      return_requested := false;
    else
      mode := DEGRADED;
    endif;
  elsif mode = RETURNING then
    mode := NORMAL;
    d_stop := false;
  endif;
  active := next;
  if pending != NO_TABLE then
    next := pending;
    pending := NO_TABLE;
  endif;
  throttle_used := 0;
end;

startstate
begin
  for i: index_t do undefine queue[i]; endfor;
  used := 0;
  open := false;
  undefine open_row;
  undefine opener;
  rcd := 0;
  ras := 0;
  rp := 0;
  wtr := 0;
  bus := 0;
  view_wtr := 0;
  view_bus := 0;
  cycle := 0;
  active := 0;
  next := 0;
  pending := NO_TABLE;
  mode := NORMAL;
  d_stop := false;
  d_grace := false;
  return_requested := false;
  throttle_used := 0;
  arrived := false;
  software := false;
  chance := false;
  served := false;
end;

-- one request a cycle: H reads, T writes, D reads or writes; one entry is kept for H
function h_queued(): boolean;
begin
  for i: index_t do
    if i < used then
      if queue[i].port = H then return true; endif;
    endif;
  endfor;
  return false;
end;

ruleset port: port_t; write: boolean; row: row_t do
rule "request"
  !arrived & used < QUEUE & (port = H | h_queued() | used < QUEUE - 1)
  & (port != H | !write) & (port != T | write)
  & (port != D | !d_stop | d_grace)
==>
begin
  queue[used].port := port;
  queue[used].write := write;
  queue[used].row := row;
  queue[used].fresh := true;
  queue[used].draining := false;
  used := used + 1;
  arrived := true;
end;
endruleset;

rule "degraded request"
  !software & (mode = NORMAL | mode = RETURNING)
==>
begin
  if mode = NORMAL then
    mode := CHANGING;
    d_stop := true;
    d_grace := true;
  else
    mode := DEGRADED;
  endif;
  software := true;
end;

rule "normal request"
  !software & (mode = CHANGING | mode = DEGRADED) & !return_requested
==>
begin
  if mode = DEGRADED then mode := RETURNING; else return_requested := true; endif;
  software := true;
end;

ruleset table: table_t do
rule "commit"
  !software & pending = NO_TABLE
==>
begin
  pending := table;
  software := true;
end;
endruleset;

rule "cycle" true
==>
begin
  -- judge H's chance before this cycle's command, then select
  if reserved_now() & owner_chance() then chance := true; endif;
  select();
  if reserved_now() & slot_last_cycle() then
    assert !(chance & !served) "reserved slot lost";
  endif;
  if slot_last_cycle() then
    chance := false;
    served := false;
  endif;

  -- move to the next cycle
  for i: index_t do
    if i < used then queue[i].fresh := false; endif;
  endfor;
  d_grace := false;
  arrived := false;
  software := false;
  cycle := (cycle + 1) % FRAME;
  tick();
  if cycle = 0 then frame_boundary(); endif;
end;

liveness "mode change completes" mode != CHANGING;
liveness "queue drains" used = 0;
