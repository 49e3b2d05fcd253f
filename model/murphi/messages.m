-- Port and scheduler messages on one block

const
  PORTS: 2;
  DEPTH: 2;
  CREDIT_MAX: 1;
  READ_TAGS: 2;
  BUDGET: 2;
  VALUES: 4;
  CONTROL_DEPTH: 2;
  DRAM_DEPTH: 4;

type
  port_t: 0..PORTS-1;
  tag_t: 0..READ_TAGS-1;
  value_t: 0..VALUES;
  rank_t: 0..VALUES;
  budget_t: 0..BUDGET;
  credit_t: 0..CREDIT_MAX;

  wstate_t: enum {W_FREE, W_FILLED, W_QUEUED};
  rstate_t: enum {R_FREE, R_WAIT, R_QUEUED, R_ISSUED, R_FILLED};
  control_t: enum {CREDIT, STOP, GO};

  read_t: record
    state: rstate_t;
    value: value_t;
    expected: value_t;
    floor: rank_t;
  end;

  port_state_t: record
    budget: budget_t;
    wstate: wstate_t;
    wvalue: value_t;
    b_owed: boolean;
    b_value: value_t;
    reads: array [tag_t] of read_t;
    head: tag_t;
    tail: tag_t;
    credits: credit_t;
    stop_seen: boolean;
    ack: boolean;
    fetch: boolean;
  end;

  entry_t: record
    port: port_t;
    write: boolean;
    tag: tag_t;
    expected: value_t;
  end;

  command_t: record
    port: port_t;
    write: boolean;
    tag: tag_t;
    value: value_t;
    filled: boolean;
  end;

  returned_t: record
    port: port_t;
    tag: tag_t;
    value: value_t;
  end;

var
  ports: array [port_t] of port_state_t;

  -- scheduler queue, oldest first
  queue: array [0..DEPTH-1] of entry_t;
  used: 0..DEPTH;
  granted: array [port_t] of credit_t;
  stop: array [port_t] of boolean;
  ack_seen: array [port_t] of boolean;

  -- scheduler to port: credits and stop travel in one ordered stream
  control: array [port_t] of array [0..CONTROL_DEPTH-1] of control_t;
  control_used: array [port_t] of 0..CONTROL_DEPTH;

  -- DRAM commands in issue order, and read data in return order
  dram: array [0..DRAM_DEPTH-1] of command_t;
  dram_used: 0..DRAM_DEPTH;
  returns: array [0..DRAM_DEPTH-1] of returned_t;
  returns_used: 0..DRAM_DEPTH;
  memory: value_t;

  -- reference: written values, their rank in queue order, and the last write answered with B
  next_value: 1..VALUES+1;
  rank: array [1..VALUES] of rank_t;
  ranked: rank_t;
  latest: value_t;
  floor: rank_t;

function rank_of(v: value_t): rank_t;
begin
  if v = 0 then return 0; endif;
  return rank[v];
end;

function in_flight(p: port_t): 0..CONTROL_DEPTH;
var n: 0..CONTROL_DEPTH;
begin
  n := 0;
  for i: 0..CONTROL_DEPTH-1 do
    if i < control_used[p] then
      if control[p][i] = CREDIT then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function outstanding(): 0..DEPTH+PORTS*CREDIT_MAX;
var n: 0..DEPTH+PORTS*CREDIT_MAX;
begin
  n := used;
  for p: port_t do n := n + granted[p]; endfor;
  return n;
end;

function blocked(i: 0..DEPTH-1): boolean;
begin
  for j: 0..DEPTH-1 do
    if j < i & (queue[j].write | queue[i].write) then return true; endif;
  endfor;
  return false;
end;

procedure send_control(p: port_t; message: control_t);
begin
  assert control_used[p] < CONTROL_DEPTH "control stream overflow";
  control[p][control_used[p]] := message;
  control_used[p] := control_used[p] + 1;
end;

procedure enqueue(p: port_t; write: boolean; tag: tag_t; value: value_t);
begin
  assert !ack_seen[p] "request after stop_ack";
  assert used < DEPTH "queue overflow";
  assert granted[p] > 0 "request without a credit";
  queue[used].port := p;
  queue[used].write := write;
  queue[used].tag := tag;
  if write then
    undefine queue[used].expected;
    ranked := ranked + 1;
    rank[value] := ranked;
    latest := value;
  else
    queue[used].expected := latest;
  endif;
  used := used + 1;
  granted[p] := granted[p] - 1;
  ports[p].credits := ports[p].credits - 1;
end;

startstate
begin
  for p: port_t do
    ports[p].budget := 0;
    ports[p].wstate := W_FREE;
    undefine ports[p].wvalue;
    ports[p].b_owed := false;
    undefine ports[p].b_value;
    for t: tag_t do
      ports[p].reads[t].state := R_FREE;
      undefine ports[p].reads[t].value;
      undefine ports[p].reads[t].expected;
      undefine ports[p].reads[t].floor;
    endfor;
    ports[p].head := 0;
    ports[p].tail := 0;
    ports[p].credits := 0;
    ports[p].stop_seen := false;
    ports[p].ack := false;
    ports[p].fetch := false;
    granted[p] := 0;
    stop[p] := false;
    ack_seen[p] := false;
    for i: 0..CONTROL_DEPTH-1 do undefine control[p][i]; endfor;
    control_used[p] := 0;
  endfor;
  for i: 0..DEPTH-1 do undefine queue[i]; endfor;
  used := 0;
  for i: 0..DRAM_DEPTH-1 do undefine dram[i]; undefine returns[i]; endfor;
  dram_used := 0;
  returns_used := 0;
  memory := 0;
  next_value := 1;
  for v: 1..VALUES do undefine rank[v]; endfor;
  ranked := 0;
  latest := 0;
  floor := 0;
end;

ruleset p: port_t do

  -- client
  rule "AW and W"
    ports[p].budget < BUDGET & ports[p].wstate = W_FREE & !ports[p].b_owed
  ==>
  begin
    ports[p].budget := ports[p].budget + 1;
    ports[p].wstate := W_FILLED;
    ports[p].wvalue := next_value;
    next_value := next_value + 1;
  end;

  rule "AR"
    ports[p].budget < BUDGET & ports[p].reads[ports[p].tail].state = R_FREE
  ==>
  begin
    ports[p].budget := ports[p].budget + 1;
    ports[p].reads[ports[p].tail].state := R_WAIT;
    ports[p].reads[ports[p].tail].floor := floor;
    ports[p].tail := (ports[p].tail + 1) % READ_TAGS;
  end;

  -- port: requests go out only with a credit and before stop is seen
  rule "write request"
    ports[p].wstate = W_FILLED & ports[p].credits > 0 & !ports[p].stop_seen
  ==>
  begin
    enqueue(p, true, 0, ports[p].wvalue);
    ports[p].wstate := W_QUEUED;
    ports[p].b_owed := true;
    ports[p].b_value := ports[p].wvalue;
  end;

  ruleset t: tag_t do
  rule "read request"
    ports[p].reads[t].state = R_WAIT & ports[p].credits > 0 & !ports[p].stop_seen
    & (t = ports[p].head | ports[p].reads[ports[p].head].state != R_WAIT)
  ==>
  begin
    enqueue(p, false, t, 0);
    ports[p].reads[t].state := R_QUEUED;
    ports[p].reads[t].expected := queue[used - 1].expected;
  end;
  endruleset;

  -- B once the write's request is in the scheduler queue
  rule "B"
    ports[p].b_owed
  ==>
  begin
    assert ports[p].wstate != W_FILLED "B before the request";
    if rank[ports[p].b_value] > floor then floor := rank[ports[p].b_value]; endif;
    ports[p].b_owed := false;
    undefine ports[p].b_value;
  end;

  rule "control message"
    control_used[p] > 0
  ==>
  begin
    switch control[p][0]
    case CREDIT:
      assert ports[p].credits < CREDIT_MAX "credit beyond the limit";
      ports[p].credits := ports[p].credits + 1;
    case STOP:
      ports[p].stop_seen := true;
    case GO:
      ports[p].stop_seen := false;
    endswitch;
    for i: 0..CONTROL_DEPTH-2 do
      if i + 1 < control_used[p] then control[p][i] := control[p][i + 1]; endif;
    endfor;
    control_used[p] := control_used[p] - 1;
    undefine control[p][control_used[p]];
  end;

  rule "stop_ack rises"
    ports[p].stop_seen & !ports[p].ack
  ==>
  begin
    ports[p].ack := true;
    ports[p].credits := 0;
  end;

  rule "stop_ack falls"
    !ports[p].stop_seen & ports[p].ack
  ==>
  begin
    ports[p].ack := false;
  end;

  -- the write data fetch reads the buffer and frees it
  rule "write data"
    ports[p].fetch
  ==>
  var found: boolean;
  begin
    assert ports[p].wstate = W_QUEUED "fetch of an empty write buffer";
    found := false;
    for i: 0..DRAM_DEPTH-1 do
      if !found & i < dram_used then
        if dram[i].write & dram[i].port = p & !dram[i].filled then
          dram[i].value := ports[p].wvalue;
          dram[i].filled := true;
          found := true;
        endif;
      endif;
    endfor;
    assert found "write data without a WR";
    ports[p].fetch := false;
    ports[p].wstate := W_FREE;
    undefine ports[p].wvalue;
  end;

  -- R in AR order
  rule "R"
    ports[p].reads[ports[p].head].state = R_FILLED
  ==>
  var read: read_t;
  begin
    read := ports[p].reads[ports[p].head];
    assert read.value = read.expected "read returns the wrong write";
    assert rank_of(read.value) >= read.floor "read misses a write already answered with B";
    ports[p].reads[ports[p].head].state := R_FREE;
    undefine ports[p].reads[ports[p].head].value;
    undefine ports[p].reads[ports[p].head].expected;
    undefine ports[p].reads[ports[p].head].floor;
    ports[p].head := (ports[p].head + 1) % READ_TAGS;
  end;

  -- scheduler
  rule "credit"
    !stop[p] & !ack_seen[p] & granted[p] < CREDIT_MAX & outstanding() < DEPTH
  ==>
  begin
    granted[p] := granted[p] + 1;
    send_control(p, CREDIT);
  end;

  -- only port 1 is dropped; stop and its release follow each other in one stream
  rule "stop"
    p = 1 & !stop[p] & !ack_seen[p]
  ==>
  begin
    stop[p] := true;
    send_control(p, STOP);
  end;

  rule "stop_ack seen"
    ports[p].ack != ack_seen[p]
  ==>
  begin
    ack_seen[p] := ports[p].ack;
    if ack_seen[p] then granted[p] := 0; endif;
  end;

  rule "release"
    stop[p] & ack_seen[p]
  ==>
  begin
    stop[p] := false;
    send_control(p, GO);
  end;

endruleset;

-- the scheduler issues any queued request that no older request of the block holds back
ruleset i: 0..DEPTH-1 do
rule "issue"
  i < used & !blocked(i) & dram_used < DRAM_DEPTH
==>
var entry: entry_t;
begin
  entry := queue[i];
  for j: 0..DEPTH-2 do
    if j >= i & j + 1 < used then queue[j] := queue[j + 1]; endif;
  endfor;
  used := used - 1;
  undefine queue[used];

  dram[dram_used].port := entry.port;
  dram[dram_used].write := entry.write;
  dram[dram_used].tag := entry.tag;
  undefine dram[dram_used].value;
  dram[dram_used].filled := false;
  dram_used := dram_used + 1;
  if entry.write then
    assert !ports[entry.port].fetch "second fetch in flight";
    ports[entry.port].fetch := true;
  else
    assert ports[entry.port].reads[entry.tag].state = R_QUEUED "read issued for a tag not queued";
    ports[entry.port].reads[entry.tag].state := R_ISSUED;
  endif;
end;
endruleset;

-- the DRAM takes commands in order; a WR waits for its data, as its latency guarantees
rule "DRAM"
  dram_used > 0 & (!dram[0].write | dram[0].filled) & returns_used < DRAM_DEPTH
==>
begin
  if dram[0].write then
    memory := dram[0].value;
  else
    returns[returns_used].port := dram[0].port;
    returns[returns_used].tag := dram[0].tag;
    returns[returns_used].value := memory;
    returns_used := returns_used + 1;
  endif;
  for j: 0..DRAM_DEPTH-2 do
    if j + 1 < dram_used then dram[j] := dram[j + 1]; endif;
  endfor;
  dram_used := dram_used - 1;
  undefine dram[dram_used];
end;

-- the top steers read data to the port at the head of its return FIFO
rule "read data"
  returns_used > 0
==>
var r: returned_t;
begin
  r := returns[0];
  assert ports[r.port].reads[r.tag].state = R_ISSUED "read data for a tag not issued";
  ports[r.port].reads[r.tag].state := R_FILLED;
  ports[r.port].reads[r.tag].value := r.value;
  for j: 0..DRAM_DEPTH-2 do
    if j + 1 < returns_used then returns[j] := returns[j + 1]; endif;
  endfor;
  returns_used := returns_used - 1;
  undefine returns[returns_used];
end;

invariant "queue entries and credits fit the queue"
  outstanding() <= DEPTH;

invariant "a port holds no credit the scheduler does not count"
  forall p: port_t do ports[p].credits + in_flight(p) <= granted[p] endforall;

liveness "every transfer completes"
  forall p: port_t do
    ports[p].budget = BUDGET & ports[p].wstate = W_FREE & !ports[p].b_owed
    & ports[p].head = ports[p].tail & ports[p].reads[ports[p].head].state = R_FREE
  endforall;
