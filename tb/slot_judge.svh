// Attribution of DFI commands, slot judge and order checks

typedef class read_column;

class judge_request;
  int serial = 0;
  int port = 0;
  bit write = 0;
  int bank = 0;
  int row = 0;
  int col = 0;
  block_t key;
  int t_accept = 0;
  int t_base = 0;
  int t_avail = 0;
  int order = 0;
  // position among its port's reads or writes, earliest and sure arrival at the queue
  int index = 0;
  int t_data = 0;
  int t_arrive_first = 0;
  bit arrive_seen = 0;
  bit removed = 0;
  int t_response = 0;
  int t_first_cmd = 0;
  int t_column = 0;
  int block_index = 0;
  axi_txn txn;
  // the RD16 the judge gives to a read, and its data seen at the port's R pins
  read_column column;
  bit data_seen = 0;
  int t_seen = 0;
endclass

// One RD16 on the pins. Reads of one block by several ports are told apart
// only later, by the port whose R pins return the block first.
class read_column;
  int at = 0;
  int t_data = 0;
  block_t key;
  judge_request served;
  bit [NUM_PORTS-1:0] ports = 0;
  bit confirmed = 0;
endclass

class slot_record;
  int owner = 0;
  int first = 0;
  int last = 0;
  int frame = 0;
  int slot = 0;
  bit served = 0;
  bit chance = 0;
  bit chance_throttled = 0;
  string detail;
endclass

class slot_judge;
  bench_config cfg;
  dram_model dram;

  typedef struct {
    int        start;
    bit [63:0] slot_map;
    int        slot_cycles;
  } epoch_t;
  epoch_t epochs [$];
  bit running = 0;

  // pending requests: by block, by bank, waiting at the port and in the queue
  judge_request by_key [block_t][$];
  bit uncertain [block_t];
  // RD16 of each block not yet settled by the R pins, reads seen at R whose
  // RD16 is not yet certain, and counts of RD16 moved and reads never settled
  read_column read_columns [block_t][$];
  judge_request unsettled [block_t][$];
  int reads_open = 0;
  int reads_moved = 0;
  judge_request by_bank [BANKS][$];
  judge_request waiting_reads [NUM_PORTS][$];
  judge_request waiting_writes [NUM_PORTS][$];
  judge_request queued [NUM_PORTS][$];
  int pending_count [NUM_PORTS] = '{default: 0};
  int serial_next = 0;
  int port_last_base [NUM_PORTS] = '{default: 0};

  // The port's send order, run in queue arrival cycles (a request sent with the
  // handshake in cycle a arrives in cycle a + 6). A write block becomes ready at
  // a time that the pins do not show, and a shared read's credit may belong to
  // either port, so every choice is kept as a state. A request counts as queued
  // only once it has arrived in every state.
  typedef struct {
    int reads;
    int writes;
    bit write_ready;
    bit last_read;
    int extra;
  } send_state_t;
  send_state_t send_states [NUM_PORTS][$];
  bit send_known [NUM_PORTS] = '{default: 0};
  int read_count [NUM_PORTS] = '{default: 0};
  int write_count [NUM_PORTS] = '{default: 0};
  int read_first [NUM_PORTS] = '{default: 0};
  int write_first [NUM_PORTS] = '{default: 0};
  int credit_base [NUM_PORTS] = '{default: 0};
  int credit_times [NUM_PORTS][$];
  // A credit that may be this port's or another's, with the RD16 that gave it
  // for a read. Once the R pins settle whose that RD16 was, a credit not yet
  // offered to the states becomes certain or is dropped, and one offered as
  // extra bounds the extra of the states.
  typedef struct {
    int         at;
    read_column column;
  } doubtful_credit_t;
  doubtful_credit_t credit_doubtful [NUM_PORTS][$];
  read_column doubts_offered [NUM_PORTS][$];
  int extra_offered [NUM_PORTS] = '{default: 0};
  int extra_least [NUM_PORTS] = '{default: 0};
  int extra_refused [NUM_PORTS] = '{default: 0};
  // last cycle in which the port's credits were counted afresh
  int fresh_time [NUM_PORTS] = '{default: 0};
  int reads_needed [NUM_PORTS] = '{default: 0};
  int writes_needed [NUM_PORTS] = '{default: 0};
  int write_deadlines [NUM_PORTS][$];
  int write_deadline_counts [NUM_PORTS][$];
  int blocks_returned [NUM_PORTS] = '{default: 0};
  int return_times [NUM_PORTS][$];
  int return_blocks [NUM_PORTS][$];
  int send_unknown_episodes = 0;
  localparam int SEND_STATES_MAX = 256;
  // a port holds at most its own queue entries or CREDIT_MAX requests in the scheduler, the smaller
  localparam int PORT_ENTRIES = (CREDIT_MAX < QUEUE_DEPTH / NUM_PORTS) ? CREDIT_MAX : QUEUE_DEPTH / NUM_PORTS;
  dram_view actual;
  dram_view port_view [NUM_PORTS];
  bit [NUM_PORTS-1:0] last_user [BANKS] = '{default: 0};
  read_column last_read [BANKS];
  // Blocks on which a WR16 was given to one of several ports' requests. The
  // pins do not say which port was served, so the ports of the requests left
  // on the block may be swapped. Reads keep their doubt in read_columns.
  bit swappable [block_t];

  // slot records waiting for the update windows around them
  slot_record current;
  bit current_open = 0;
  slot_record finished [$];
  localparam int EVALUATE_LAG = 320;
  int slots_judged = 0;
  int slots_lost = 0;
  int slots_excused = 0;
  int slots_served = 0;
  bit report_lost = 1;
  bit owner_priority_check = 1;
  bit must_reported = 0;

  // read commands in DFI order, for the read data meter
  read_column read_order [$];

  // degraded mode, told by the test once STATUS shows it
  bit degraded = 0;
  int degraded_from = 0;
  int degraded_to = 0;
  bit [NUM_PORTS-1:0] dropped = 0;
  bit [NUM_PORTS-1:0] throttled = 0;
  int frame_column [NUM_PORTS] = '{default: 0};
  // column commands that no other port's request could have been served by
  int frame_column_sure [NUM_PORTS] = '{default: 0};
  int frame_first = 0;
  typedef struct {
    int                 at;
    bit [NUM_PORTS-1:0] users;
    bit                 column;
    int                 column_port;
    dram_cmd_e          kind;
    bit                 shared;
    int                 frame_first;
  } command_note_t;
  command_note_t notes [$];
  typedef struct {
    int                 at;
    bit [BANKS-1:0]     open_banks;
    bit [NUM_PORTS-1:0] users [BANKS];
    read_column         reads [BANKS];
  } boundary_note_t;
  boundary_note_t boundaries [$];
  // banks open at the degraded boundary whose last RD16 waits for its R data
  typedef struct {
    int                 at;
    int                 bank;
    bit [NUM_PORTS-1:0] users;
    read_column         read;
  } open_row_t;
  open_row_t open_rows [$];
  int throttle_history [$];
  int throttle_history_frame [$];

  // last precharge of each bank and the last ACT, RD16 or WR16 to it, for
  // telling the precharge that refresh issues before a REFpb
  int bank_precharge_at [BANKS];
  int bank_used_at [BANKS];
  int private_refreshes = 0;
  // the last precharge of each bank may be a queued request's, and how many
  // such precharges the private refresh check left out
  bit bank_precharge_requested [BANKS];
  int refresh_precharges_not_judged = 0;
  // A bank map write reaches the core within its register transfer, which
  // the checks below allow for.
  localparam int BANK_MAP_SETTLE = 400;

  // A column command on the pins in cycle c returns its credit, and the
  // request sent with it can arrive from c + 8 (Gyrolite-DMC interface,
  // section Scheduling).
  localparam int CREDIT_RETURN = 8;
  // A read return buffer block is free at the latest in the cycle of its last
  // R transfer r, and a read that waited for it can arrive from r + 5
  // (Gyrolite-DMC interface, section Ready and stall behaviour).
  localparam int RETURN_SPACE = 5;
  // read return buffer of a port, in blocks
  localparam int RETURN_BLOCKS = 32;

  function new(bench_config cfg, dram_model dram);
    this.cfg = cfg;
    this.dram = dram;
    actual = new();
    foreach (port_view[p]) port_view[p] = new();
    reset();
  endfunction

  function void reset();
    epochs.delete();
    running = 0;
    by_key.delete();
    uncertain.delete();
    read_columns.delete();
    foreach (unsettled[key]) reads_open += unsettled[key].size();
    unsettled.delete();
    for (int b = 0; b < BANKS; b++) by_bank[b].delete();
    for (int p = 0; p < NUM_PORTS; p++) begin
      waiting_reads[p].delete();
      waiting_writes[p].delete();
      queued[p].delete();
      pending_count[p] = 0;
      read_count[p] = 0;
      write_count[p] = 0;
      read_first[p] = 0;
      write_first[p] = 0;
      credit_base[p] = PORT_ENTRIES;
      credit_times[p].delete();
      credit_doubtful[p].delete();
      restart_extra(p);
      fresh_time[p] = NEVER;
      reads_needed[p] = 0;
      writes_needed[p] = 0;
      write_deadlines[p].delete();
      write_deadline_counts[p].delete();
      blocks_returned[p] = 0;
      return_times[p].delete();
      return_blocks[p].delete();
      send_states[p].delete();
      begin
        send_state_t first;
        first.reads = 0;
        first.writes = 0;
        first.write_ready = 0;
        first.last_read = 0;
        first.extra = 0;
        send_states[p].push_back(first);
      end
      send_known[p] = 1;
    end
    actual.clear();
    foreach (port_view[p]) port_view[p].clear();
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_last_base[p] = NEVER;
    end
    for (int b = 0; b < BANKS; b++) begin
      last_user[b] = 0;
      last_read[b] = null;
    end
    open_rows.delete();
    swappable.delete();
    current_open = 0;
    finished.delete();
    read_order.delete();
    degraded = 0;
    degraded_to = FOREVER;
    notes.delete();
    boundaries.delete();
    frame_first = NEVER;
    for (int b = 0; b < BANKS; b++) begin
      bank_precharge_at[b] = NEVER;
      bank_used_at[b] = NEVER;
      bank_precharge_requested[b] = 0;
    end
  endfunction

  // frame 0 starts: the reset table is active
  function void start(int first_cycle);
    epoch_t epoch;
    epoch.start = first_cycle;
    epoch.slot_map = 0;
    epoch.slot_cycles = 16;
    epochs.push_back(epoch);
    running = 1;
    frame_first = first_cycle;
  endfunction

  // slot geometry at cycle t
  function bit slot_at(int t, output int kind, output int port, output int slot, output int first, output int last, output int frame_start);
    int index = -1;
    int offset;
    int frame_length;
    int entry;
    foreach (epochs[i]) begin
      if (epochs[i].start <= t) index = i;
    end
    if (index < 0) return 0;
    frame_length = 16 * epochs[index].slot_cycles;
    offset = t - epochs[index].start;
    frame_start = epochs[index].start + (offset / frame_length) * frame_length;
    slot = (offset % frame_length) / epochs[index].slot_cycles;
    first = frame_start + slot * epochs[index].slot_cycles;
    last = first + epochs[index].slot_cycles - 1;
    entry = epochs[index].slot_map[4*slot +: 4];
    kind = entry[3:2];
    port = entry[1:0];
    return 1;
  endfunction

  function int next_boundary(int t);
    int kind, port, slot, first, last, frame_start;
    int index = -1;
    if (!slot_at(t, kind, port, slot, first, last, frame_start)) return FOREVER;
    foreach (epochs[i]) begin
      if (epochs[i].start <= t) index = i;
    end
    return frame_start + 16 * epochs[index].slot_cycles;
  endfunction

  // kind of the slot at t, -1 before frame 0
  function int kind_at(int t);
    int kind, port, slot, first, last, frame_start;
    if (!slot_at(t, kind, port, slot, first, last, frame_start)) return -1;
    return kind;
  endfunction

  // owner of the reserved slot at t, or -1
  function int owner_at(int t);
    int kind, port, slot, first, last, frame_start;
    if (!slot_at(t, kind, port, slot, first, last, frame_start)) return -1;
    return (kind == SLOT_RESERVED) ? port : -1;
  endfunction

  // an accepted commit seen by the scheduler no later than cycle t
  function void commit(bit [63:0] slot_map, int slot_cycles, int t);
    int first_boundary = next_boundary(t);
    int active_from = next_boundary(first_boundary);
    epoch_t epoch;
    while (epochs.size() > 0 && epochs[epochs.size() - 1].start >= active_from) void'(epochs.pop_back());
    epoch.start = active_from;
    epoch.slot_map = slot_map;
    epoch.slot_cycles = slot_cycles;
    epochs.push_back(epoch);
    bench_log::info("judge", $sformatf("table 0x%016h, %0d-cycle slots, next at %0d, active from %0d", slot_map, slot_cycles, first_boundary, active_from));
  endfunction

  function int last_boundary(int t);
    int kind, port, slot, first, last, frame_start;
    if (!slot_at(t, kind, port, slot, first, last, frame_start)) return NEVER;
    return frame_start;
  endfunction

  function bit boundary_between(int first, int last);
    return next_boundary(first - 1) <= last;
  endfunction

  // requests entering at the AXI pins
  function judge_request add(axi_txn txn, int block_index, int t);
    judge_request request = new();
    block_t key = txn.block(block_index);
    request.serial = serial_next++;
    request.port = txn.port;
    request.write = txn.write;
    request.key = key;
    request.bank = key_bank(key);
    request.row = key_row(key);
    request.col = key_col(key);
    request.t_accept = t;
    request.t_first_cmd = NEVER;
    request.t_column = NEVER;
    request.t_response = NEVER;
    request.block_index = block_index;
    request.txn = txn;
    request.t_avail = FOREVER;
    request.t_data = FOREVER;
    if (txn.write) begin
      request.t_base = FOREVER;
      request.order = 8 * (t + PIN_DELAY + block_index) + txn.port;
      request.index = write_count[txn.port]++;
      request.t_arrive_first = FOREVER;
    end else begin
      request.index = read_count[txn.port]++;
      request.t_base = t + PIN_DELAY + block_index;
      if (request.t_base <= port_last_base[txn.port]) request.t_base = port_last_base[txn.port] + 1;
      port_last_base[txn.port] = request.t_base;
      request.order = 8 * request.t_base + txn.port;
      request.t_arrive_first = request.t_base;
    end
    if (dram.trace_on && key == dram.trace_key) bench_log::info("trace", $sformatf("cycle %0d judge adds %s block %0d, base %0d order %0d", t, txn.text(), block_index, request.t_base, request.order));
    by_key[key].push_back(request);
    by_bank[request.bank].push_back(request);
    if (txn.write) waiting_writes[txn.port].push_back(request);
    else waiting_reads[txn.port].push_back(request);
    pending_count[txn.port]++;
    txn.requests.push_back(request);
    return request;
  endfunction

  // both beats of a write block are in: an estimate of its arrival order
  function void write_block_in(axi_txn txn, int block_index, int t);
    foreach (txn.requests[i]) begin
      if (txn.requests[i].block_index == block_index) begin
        txn.requests[i].order = 8 * (t + PIN_DELAY) + txn.port;
        // one cycle ahead of the AR path, as the pins do not show the W path
        txn.requests[i].t_data = t + PIN_DELAY - 1;
        if (!txn.requests[i].arrive_seen) txn.requests[i].t_arrive_first = txn.requests[i].t_data;
      end
    end
  endfunction

  // B valid: every block of the write is in the queue
  function void write_response(axi_txn txn, int t);
    int last_index = -1;
    foreach (txn.requests[i]) begin
      txn.requests[i].t_response = t;
      if (txn.requests[i].t_base == FOREVER) txn.requests[i].t_base = t + PIN_DELAY - 2;
      if (txn.requests[i].index > last_index) last_index = txn.requests[i].index;
    end
    if (last_index >= 0) begin
      write_deadlines[txn.port].push_back(t + PIN_DELAY - 2);
      write_deadline_counts[txn.port].push_back(last_index + 1);
    end
  endfunction

  // every beat of a read is on R: its return space is free again
  function void read_returned(axi_txn txn, int t);
    return_times[txn.port].push_back(t);
    return_blocks[txn.port].push_back(txn.requests.size());
  endfunction

  // the send order can no longer be followed until the port is empty
  function void lose_send_order(int p, int t, string why);
    if (!send_known[p]) return;
    send_known[p] = 0;
    send_states[p].delete();
    send_unknown_episodes++;
    bench_log::info("judge", $sformatf("cycle %0d: send order of port %0d unknown (%s), its waiting requests count as maybe queued", t, p, why));
  endfunction

  // the states start again with no doubtful credit taken
  function void restart_extra(int p);
    doubts_offered[p].delete();
    extra_offered[p] = 0;
    extra_least[p] = 0;
    extra_refused[p] = 0;
  endfunction

  // every state that the counts allow, a wider set than the port can be in
  function void reseed_sends(int p, int t);
    send_state_t state;
    send_states[p].delete();
    restart_extra(p);
    for (int reads = dram_view::max2(reads_needed[p], read_first[p]); reads <= read_count[p]; reads++) begin
      for (int writes = dram_view::max2(writes_needed[p], write_first[p]); writes <= write_count[p]; writes++) begin
        if (reads + writes > credit_base[p] + credit_doubtful[p].size()) continue;
        for (int code = 0; code < 4; code++) begin
          state.reads = reads;
          state.writes = writes;
          state.write_ready = code[0];
          state.last_read = code[1];
          state.extra = 0;
          if (state.write_ready && writes >= write_count[p]) continue;
          send_states[p].push_back(state);
        end
      end
    end
    if (send_states[p].size() == 0 || send_states[p].size() > SEND_STATES_MAX) begin
      send_states[p].delete();
      return;
    end
    send_known[p] = 1;
  endfunction

  function void add_send_state(int p, send_state_t state, ref send_state_t states [$]);
    foreach (states[i]) if (states[i] == state) return;
    states.push_back(state);
  endfunction

  // one arrival cycle of the port's send order
  function void step_sends(int p, int t);
    send_state_t next [$];
    int reads_least;
    int writes_least;
    int doubtful = 0;

    // credits freed by column commands
    while (credit_times[p].size() != 0 && credit_times[p][0] <= t) begin
      void'(credit_times[p].pop_front());
      credit_base[p]++;
    end
    while (credit_doubtful[p].size() != 0 && credit_doubtful[p][0].at <= t) begin
      doubtful_credit_t credit = credit_doubtful[p].pop_front();
      read_column column = credit.column;
      if (column != null && column.confirmed) begin
        if (column.served.port == p) credit_base[p]++;
      end else begin
        doubtful++;
        extra_offered[p]++;
        if (column != null) doubts_offered[p].push_back(column);
      end
    end
    // return space, counted free once it surely is; a port that sent sooner loses its order
    while (return_times[p].size() != 0 && return_times[p][0] <= t - RETURN_SPACE) begin
      void'(return_times[p].pop_front());
      blocks_returned[p] += return_blocks[p].pop_front();
    end
    while (write_deadlines[p].size() != 0 && write_deadlines[p][0] <= t) begin
      void'(write_deadlines[p].pop_front());
      if (write_deadline_counts[p][0] > writes_needed[p]) writes_needed[p] = write_deadline_counts[p][0];
      void'(write_deadline_counts[p].pop_front());
    end

    // start afresh once the port has nothing left
    if (!send_known[p]) begin
      if (pending_count[p] != 0 || (degraded_at(t) && (dropped[p] || throttled[p]))) return;
      waiting_reads[p].delete();
      waiting_writes[p].delete();
      read_first[p] = read_count[p];
      write_first[p] = write_count[p];
      credit_base[p] = PORT_ENTRIES + read_count[p] + write_count[p] - credit_times[p].size() - credit_doubtful[p].size();
      reads_needed[p] = read_count[p];
      writes_needed[p] = write_count[p];
      for (int last = 0; last < 2; last++) begin
        send_state_t fresh;
        fresh.reads = read_count[p];
        fresh.writes = write_count[p];
        fresh.write_ready = 0;
        fresh.last_read = last;
        fresh.extra = 0;
        send_states[p].push_back(fresh);
      end
      restart_extra(p);
      fresh_time[p] = t;
      send_known[p] = 1;
      return;
    end
    if (degraded_at(t) && (dropped[p] || throttled[p])) begin
      lose_send_order(p, t, "stopped or throttled");
      return;
    end

    foreach (send_states[p][i]) begin
      send_state_t base = send_states[p][i];
      for (int credit_choice = 0; credit_choice <= doubtful; credit_choice++) begin
        for (int ready_choice = 0; ready_choice < 2; ready_choice++) begin
          send_state_t state = base;
          int credits;
          bit read_go;
          bit write_go;
          bit read_grant;
          state.extra += credit_choice;
          if (ready_choice == 1) begin
            if (state.write_ready || state.writes >= write_count[p]) continue;
            if (waiting_writes[p][state.writes - write_first[p]].t_data > t) continue;
            state.write_ready = 1;
          end
          credits = credit_base[p] + state.extra - state.reads - state.writes;
          read_go = 0;
          if (credits > 0 && state.reads < read_count[p]) begin
            judge_request head = waiting_reads[p][state.reads - read_first[p]];
            if (head.t_base <= t) begin
              if (state.reads - RETURN_BLOCKS >= blocks_returned[p]) begin
                lose_send_order(p, t, "read return buffer full");
                return;
              end
              read_go = 1;
            end
          end
          write_go = credits > 0 && state.write_ready;
          read_grant = read_go && (!write_go || !state.last_read);
          if (read_grant) begin
            judge_request sent = waiting_reads[p][state.reads - read_first[p]];
            if (!sent.arrive_seen) sent.t_arrive_first = t;
            sent.arrive_seen = 1;
            state.reads++;
            state.last_read = 1;
          end else if (write_go) begin
            judge_request sent = waiting_writes[p][state.writes - write_first[p]];
            if (!sent.arrive_seen) sent.t_arrive_first = t;
            sent.arrive_seen = 1;
            state.writes++;
            state.last_read = 0;
            state.write_ready = 0;
          end
          if (state.reads < reads_needed[p] || state.writes < writes_needed[p]) continue;
          if (state.extra < extra_least[p] || state.extra > extra_offered[p] - extra_refused[p]) continue;
          add_send_state(p, state, next);
        end
      end
    end
    if (next.size() == 0) begin
      lose_send_order(p, t, "no send order fits the pins");
      reseed_sends(p, t);
      return;
    end
    if (next.size() > SEND_STATES_MAX) begin
      lose_send_order(p, t, "too many send orders");
      return;
    end
    send_states[p] = next;

    // requests that have arrived in every state
    reads_least = read_count[p];
    writes_least = write_count[p];
    foreach (next[i]) begin
      if (next[i].reads < reads_least) reads_least = next[i].reads;
      if (next[i].writes < writes_least) writes_least = next[i].writes;
    end
    while (read_first[p] < reads_least) begin
      judge_request request = waiting_reads[p].pop_front();
      read_first[p]++;
      arrive(request, t);
    end
    while (write_first[p] < writes_least) begin
      judge_request request = waiting_writes[p].pop_front();
      write_first[p]++;
      arrive(request, t);
    end
  endfunction

  // the request is in the queue in every state from cycle t
  function void arrive(judge_request request, int t);
    request.t_avail = t;
    if (request.removed) return;
    queued[request.port].push_back(request);
  endfunction

  // a column command shows that the port had sent the request
  function void column_seen(judge_request request, int t, bit doubtful, read_column column);
    int p = request.port;
    if (doubtful) begin
      doubtful_credit_t credit;
      credit.at = t + CREDIT_RETURN;
      credit.column = column;
      credit_doubtful[p].push_back(credit);
      return;
    end
    credit_times[p].push_back(t + CREDIT_RETURN);
    sent_before(request);
  endfunction

  function void sent_before(judge_request request);
    int p = request.port;
    // another read of the port on the block may have been the one served
    begin
      int lowest = request.index;
      foreach (by_key[request.key][i]) begin
        judge_request other = by_key[request.key][i];
        if (other.port == p && other.write == request.write && other.index < lowest) lowest = other.index;
      end
      if (request.write) begin
        if (lowest + 1 > writes_needed[p]) writes_needed[p] = lowest + 1;
      end else begin
        if (lowest + 1 > reads_needed[p]) reads_needed[p] = lowest + 1;
      end
    end
  endfunction

  function void admit(int t);
    for (int p = 0; p < NUM_PORTS; p++) step_sends(p, t);
  endfunction

  function void remove(judge_request request);
    judge_request same [$] = by_key[request.key];
    foreach (same[i]) begin
      if (same[i] == request) begin
        same.delete(i);
        break;
      end
    end
    if (same.size() == 0) begin
      by_key.delete(request.key);
      swappable.delete(request.key);
    end else begin
      by_key[request.key] = same;
    end
    foreach (by_bank[request.bank][i]) begin
      if (by_bank[request.bank][i] == request) begin
        by_bank[request.bank].delete(i);
        break;
      end
    end
    if (request.t_avail != FOREVER) begin
      foreach (queued[request.port][i]) begin
        if (queued[request.port][i] == request) begin
          queued[request.port].delete(i);
          break;
        end
      end
    end
    request.removed = 1;
    pending_count[request.port]--;
  endfunction

  // Ports whose reads of the block an unsettled RD16 may have served, when
  // more than one. With no read of the block left, none is left in truth
  // either, whoever the RD16 served.
  function bit [NUM_PORTS-1:0] read_doubt(block_t key);
    bit [NUM_PORTS-1:0] ports = 0;
    bit reads_left = 0;
    if (!read_columns.exists(key) || !by_key.exists(key)) return 0;
    foreach (by_key[key][i]) if (!by_key[key][i].write) reads_left = 1;
    if (!reads_left) return 0;
    foreach (read_columns[key][i]) begin
      if ($countones(read_columns[key][i].ports) > 1) ports |= read_columns[key][i].ports;
    end
    return ports;
  endfunction

  function void confirm(read_column column);
    column.confirmed = 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      foreach (doubts_offered[p][i]) begin
        if (doubts_offered[p][i] != column) continue;
        doubts_offered[p].delete(i);
        if (column.served.port == p) extra_least[p]++;
        else extra_refused[p]++;
        break;
      end
    end
    if (!read_columns.exists(column.key)) return;
    foreach (read_columns[column.key][i]) begin
      if (read_columns[column.key][i] == column) begin
        read_columns[column.key].delete(i);
        break;
      end
    end
    if (read_columns[column.key].size() == 0) read_columns.delete(column.key);
  endfunction

  // a read given back to the pending requests
  function void reinstate(judge_request request);
    request.removed = 0;
    request.column = null;
    request.t_column = NEVER;
    by_key[request.key].push_back(request);
    by_bank[request.bank].push_back(request);
    if (request.t_avail != FOREVER) queued[request.port].push_back(request);
    pending_count[request.port]++;
  endfunction

  // The R pins of read r's port show its block's data in cycle u. The data
  // left the DFI pins before u, so it came from a RD16 of the block whose data
  // did, issued once r could be queued, that could serve r's port and that is
  // not already settled for another read.
  function void read_seen(judge_request r, int u);
    if (r.data_seen) return;
    r.data_seen = 1;
    r.t_seen = u;
    unsettled[r.key].push_back(r);
    settle_block(r.key);
  endfunction

  // settle the block's reads until none settles further
  function void settle_block(block_t key);
    bit changed = 1;
    while (changed && unsettled.exists(key)) begin
      changed = 0;
      foreach (unsettled[key][i]) begin
        if (settle(unsettled[key][i])) begin
          unsettled[key].delete(i);
          changed = 1;
          break;
        end
      end
      if (unsettled.exists(key) && unsettled[key].size() == 0) unsettled.delete(key);
    end
  endfunction

  // 1 once the port of the RD16 of read r is certain
  function bit settle(judge_request r);
    read_column sources [$];
    bit own_fits = 0;
    bit own_port_only = 1;
    if (read_columns.exists(r.key)) begin
      foreach (read_columns[r.key][i]) begin
        read_column column = read_columns[r.key][i];
        if (column.t_data >= r.t_seen || column.at < r.t_accept + PIN_DELAY || !column.ports[r.port]) continue;
        sources.push_back(column);
        if (column == r.column) own_fits = 1;
        if (column.ports != (1 << r.port)) own_port_only = 0;
      end
    end
    if (sources.size() == 0) begin
      bench_log::fail($sformatf("port %0d: R data of block 0x%07h in cycle %0d with no RD16 of the block left for it (%s)", r.port, r.key, r.t_seen, r.txn.text()));
      return 1;
    end
    if (sources.size() == 1) begin
      give(r, sources[0], 1);
      confirm(sources[0]);
      return 1;
    end

    // several RD16 fit: r was served by one of them, which stays in doubt
    // unless all of them could serve only r's port
    if (!own_fits) begin
      for (int i = sources.size() - 1; i >= 0; i--) begin
        if (!sources[i].served.data_seen) begin
          give(r, sources[i], 0);
          break;
        end
      end
    end
    return own_port_only;
  endfunction

  // a doubtful credit of port p that one RD16 gave is now given by another
  function void retarget(int p, read_column from_column, read_column to_column);
    foreach (credit_doubtful[p][i]) begin
      if (credit_doubtful[p][i].column == from_column) credit_doubtful[p][i].column = to_column;
    end
    foreach (doubts_offered[p][i]) begin
      if (doubts_offered[p][i] == from_column) doubts_offered[p][i] = to_column;
    end
  endfunction

  // a credit that the judge did not see, in time order
  function void credit_late(int p, int at, int t);
    if (at <= t) begin
      credit_base[p]++;
      return;
    end
    foreach (credit_times[p][i]) begin
      if (credit_times[p][i] > at) begin
        credit_times[p].insert(i, at);
        return;
      end
    end
    credit_times[p].push_back(at);
  endfunction

  // RD16 column served r; the read that the judge gave it to takes r's place
  function void give(judge_request r, read_column column, bit sure);
    read_column own = r.column;
    judge_request other = column.served;
    if (other == r) return;
    if (dram.trace_on && r.key == dram.trace_key) bench_log::info("trace", $sformatf("cycle %0d R data of %s: the RD16 of cycle %0d was port %0d's, not port %0d's",
      r.t_seen, r.txn.text(), column.at, r.port, other.port));
    column.served = r;
    r.column = column;
    if (other.port != r.port) reads_moved++;
    if (own != null) begin
      own.served = other;
      other.column = own;
      // each port keeps its one doubtful credit, now for the other RD16
      if (other.port != r.port) begin
        retarget(other.port, column, own);
        retarget(r.port, own, column);
      end
    end else begin
      if (by_key.exists(r.key)) sent_before(r);
      r.t_column = column.at;
      first_command(r, column.at);
      remove(r);
      reinstate(other);

      // Move the credit to r's port. A port counted afresh since counted it
      // as returned, and the credit of a guess stays doubtful.
      if (sure && other.port != r.port) begin
        credit_late(r.port, column.at + CREDIT_RETURN, r.t_seen);
        if (fresh_time[other.port] >= column.at + CREDIT_RETURN) credit_base[other.port]--;
      end
    end
  endfunction

  // r must go before q on their block
  function bit blocks(judge_request r, judge_request q);
    if (r == q || r.key != q.key) return 0;
    if (!(r.write || q.write)) return 0;
    if (r.port == q.port && r.write && q.write) return r.t_accept < q.t_accept;
    if (surely_before(r, q)) return 1;
    if (surely_before(q, r)) return 0;
    return r.order < q.order;
  endfunction

  // r reached the queue before q in every send order that fits the pins
  function bit surely_before(judge_request r, judge_request q);
    if (r.write && r.t_response != NEVER && r.t_response < q.t_accept) return 1;
    if (r.t_avail == FOREVER) return 0;
    if (r.t_avail < q.t_arrive_first) return 1;
    return r.t_avail == q.t_arrive_first && r.port < q.port;
  endfunction

  // the order of two requests on one block that the pins leave open
  function bit order_open(judge_request r, judge_request q);
    if (r == q || !(r.write || q.write)) return 0;
    if (r.port == q.port && r.write && q.write) return 0;
    return !surely_before(r, q) && !surely_before(q, r);
  endfunction

  function bit block_order_open(block_t key);
    judge_request same [$];
    if (!by_key.exists(key)) return 0;
    same = by_key[key];
    for (int i = 0; i < same.size(); i++) begin
      for (int j = i + 1; j < same.size(); j++) begin
        if (order_open(same[i], same[j])) return 1;
      end
    end
    return 0;
  endfunction

  // q waits for a request whose response came before q was accepted
  function bit certainly_blocked(judge_request q, judge_request same [$]);
    foreach (same[i]) begin
      judge_request other = same[i];
      if (other == q || !(other.write || q.write)) continue;
      if (other.write && other.t_response != NEVER && other.t_response < q.t_accept) return 1;
      if (other.write && q.write && other.port == q.port && other.t_accept < q.t_accept) return 1;
    end
    return 0;
  endfunction

  // Follow q's blockers to one that no request on the block holds back. The
  // order estimate only breaks ties, because a blocker that surely reached
  // the queue first can have a later estimate than q.
  function judge_request root_blocker(judge_request q);
    judge_request root = q;
    judge_request same [$] = by_key[q.key];
    if (same.size() == 1) return q;
    for (int step = 0; step < same.size(); step++) begin
      judge_request next = null;
      foreach (same[i]) begin
        if (!blocks(same[i], root)) continue;
        if (next == null || blocks(same[i], next) || (!blocks(next, same[i]) && same[i].order < next.order)) next = same[i];
      end
      if (next == null) break;
      root = next;
    end
    return root;
  endfunction

  // gap g of the slot deadline rule for one kind of command
  function int deadline_gap(dram_cmd_e kind);
    case (kind)
      DRAM_ACT: return dram_view::max2(cfg.trrd, 2);
      DRAM_RD: return dram_view::max2(cfg.trtw, cfg.tccd_l);
      DRAM_WR: return dram_view::max2(cfg.twtr, cfg.tccd_l);
      default: return 1;
    endcase
  endfunction

  // deadline of one kind in the reserved slot of owner that ends in cycle last
  function int slot_deadline(dram_cmd_e kind, int owner, int last);
    for (int u = last + 1; u <= last + 512; u++) begin
      int kind_slot, port, slot, first, slot_last, frame_start;
      if (!slot_at(u, kind_slot, port, slot, first, slot_last, frame_start)) break;
      if (kind_slot == SLOT_RESERVED && port != owner) return (slot_last - deadline_gap(kind) < last) ? slot_last - deadline_gap(kind) : last;
      u = slot_last;
    end
    return last;
  endfunction

  // would the guard of another owner's slot hold back a command of port self at t
  function bit guard_holds(dram_cmd_e kind, int bank, int t, int self, dram_view history);
    int window = cfg.trc + cfg.trp;
    int horizon;
    dram_view added = history.copy();
    dram_cmd_t probe;
    dram_cmd_e probe_kinds [3] = '{DRAM_ACT, DRAM_RD, DRAM_WR};

    if (kind == DRAM_REF) window = cfg.trfcpb;
    horizon = dram_view::max2(t + window, t + 128);

    // a change of slot length ahead: the guard may see slots earlier than they are
    foreach (epochs[i]) begin
      if (i > 0 && epochs[i].start > t && epochs[i].start <= horizon + 256 && epochs[i].slot_cycles != epochs[i-1].slot_cycles) return 1;
    end

    probe.at = t;
    probe.kind = kind;
    probe.bank = bank;
    probe.row = 0;
    probe.col = 0;
    added.apply(probe);

    for (int u = t; u <= horizon; u++) begin
      int kind_slot, owner, slot, first, last, frame_start;
      if (!slot_at(u, kind_slot, owner, slot, first, last, frame_start)) break;
      if (kind_slot == SLOT_RESERVED && owner != self) begin
        int deadline;
        int without;
        int with_command;

        // bank part on the other owner's private banks
        if (cfg.private_owner(bank) == owner && first <= t + window) return 1;

        // bus part: the owner's next ACT, RD16 and WR16 to each bank group, then PREpb or REFpb
        foreach (probe_kinds[k]) begin
          deadline = slot_deadline(probe_kinds[k], owner, last);
          for (int group = 0; group < 4; group++) begin
            int other_bank = 4 * group + ((4 * group == bank) ? 1 : 0);
            without = dram_view::max2(t + 1, history.bus_ready(probe_kinds[k], other_bank, cfg));
            with_command = dram_view::max2(t + 1, added.bus_ready(probe_kinds[k], other_bank, cfg));
            if (without <= deadline && with_command > deadline) return 1;
          end
        end
        deadline = slot_deadline(DRAM_PRE, owner, last);
        without = dram_view::max2(t + 1, history.bus_ready(DRAM_PRE, bank, cfg));
        with_command = dram_view::max2(t + 1, added.bus_ready(DRAM_PRE, bank, cfg));
        if (without <= deadline && with_command > deadline) return 1;
      end
      u = last;
    end
    return 0;
  endfunction

  function bit throttle_spent(int port);
    if (!throttled[port]) return 0;
    return frame_column[port] >= cfg.throttle_limit(port);
  endfunction

  // a chance of O at t in O's view; 1 plain, 2 only through a spent throttled port
  function int chance(int owner, judge_request request, int t, output string detail);
    judge_request root;
    dram_view bank_view;
    dram_cmd_e kind;
    int ready_bank;
    int ready_bus;

    // a blocker that may still wait in its port, or an open order on the block, is no sure chance
    if (block_order_open(request.key)) return 0;
    root = root_blocker(request);
    if (root != request && root.t_avail > t) return 0;
    bank_view = (cfg.private_owner(root.bank) == owner) ? port_view[owner] : actual;
    kind = bank_view.next_kind(root.bank, root.row, root.write);
    ready_bank = bank_view.bank_ready(kind, root.bank, cfg);
    ready_bus = port_view[owner].bus_ready(kind, root.bank, cfg);
    if (t < ready_bank || t < ready_bus) return 0;
    if (guard_holds(kind, root.bank, t, owner, port_view[owner])) return 0;
    detail = $sformatf("%s bank %0d row %0d for %s of port %0d (accepted %0d)", cmd_name(kind), root.bank, root.row,
      request.write ? "write" : "read", request.port, request.t_accept);
    if (root.port != owner && throttle_spent(root.port)) return 2;
    return 1;
  endfunction

  // an eligible command of O by the actual DRAM timing, which the arbiter must take
  function bit must_issue(int owner, int t, output string detail);
    judge_request only;
    if (pending_count[owner] != 1 || queued[owner].size() != 1) return 0;
    only = queued[owner][0];
    if (only.write || only.t_avail > t) return 0;
    if (block_order_open(only.key)) return 0;
    if (t < epochs[0].start + 3) return 0;
    if (dram.ctrl_open) return 0;
    if (cfg.ctrlupd != 0 && (t - epochs[0].start) % cfg.ctrlupd < 300) return 0;
    begin
      judge_request root = root_blocker(only);
      dram_cmd_e kind = actual.next_kind(root.bank, root.row, root.write);
      if (root != only) return 0;
      if (t < actual.ready_time(kind, root.bank, cfg)) return 0;
      if (kind == DRAM_ACT && t < actual.t_ref[root.bank] + cfg.trfcpb) return 0;
      if (guard_holds(kind, root.bank, t, owner, actual)) return 0;
      if (dram.update_overlaps(t - 8, t + 2)) return 0;
      detail = $sformatf("%s bank %0d row %0d of port %0d (block 0x%07h, accepted %0d)", cmd_name(kind), root.bank, root.row, owner, root.key, only.t_accept);
    end
    return 1;
  endfunction

  // ports that a command serves
  // set when another port also had a request that the column command could have served
  bit shared_column;
  // set when the command may serve a port other than the one attributed
  bit swapped_maybe;
  // ports whose requests the column command could have served
  bit [NUM_PORTS-1:0] column_ports;
  // the record of a RD16
  read_column column_made;

  function bit [NUM_PORTS-1:0] attribute(dram_cmd_t cmd, int t, int slot_owner, output judge_request served, output bit found);
    bit [NUM_PORTS-1:0] users = 0;
    served = null;
    found = 0;
    shared_column = 0;
    swapped_maybe = 0;
    column_ports = 0;
    column_made = null;
    case (cmd.kind)
      DRAM_RD, DRAM_WR: begin
        block_t key = make_block(cmd.bank, actual.open_row[cmd.bank], cmd.col);
        bit write = (cmd.kind == DRAM_WR);
        bit ambiguous;
        judge_request same [$];
        if (by_key.exists(key)) same = by_key[key];
        // prefer requests that no certainly older request on the block holds back
        for (int pass = 0; pass < 2 && !found; pass++) begin
          foreach (same[i]) begin
            if (same[i].write != write) continue;
            if (pass == 0 && certainly_blocked(same[i], same)) continue;
            if (!found) begin
              served = same[i];
              found = 1;
            end
            else if (!write && same[i].port == slot_owner && served.port != slot_owner) served = same[i];
            else if (!write && served.port == slot_owner && same[i].port != slot_owner) continue;
            else if (write && same[i].port == served.port) begin
              if (same[i].t_accept < served.t_accept) served = same[i];
            end else if (same[i].order < served.order) served = same[i];
          end
        end
        if (!found) begin
          bench_log::fail($sformatf("%s bank %0d row %0d col %0d with no request for the block", cmd_name(cmd.kind), cmd.bank, actual.open_row[cmd.bank], cmd.col));
          return 0;
        end
        users[served.port] = 1;
        foreach (same[i]) begin
          if (same[i].write == write && same[i].port != served.port) shared_column = 1;
        end

        // an earlier RD16 given to one of several ports may have served another
        begin
          bit [NUM_PORTS-1:0] doubt = read_doubt(key);
          if (!write && doubt != 0) shared_column = 1;
          if (!write) column_ports = doubt;
          swapped_maybe = doubt != 0;
        end
        if (dram.trace_on && key == dram.trace_key) bench_log::info("trace", $sformatf("cycle %0d judge gives %s to %s (accepted %0d, response %0d), %0d pending on the block",
          t, cmd_name(cmd.kind), served.txn.text(), served.t_accept, served.t_response, same.size()));

        // a guess between ports leaves the ports of the block's other requests in doubt
        foreach (same[i]) if (same[i].write == write) column_ports[same[i].port] = 1;
        swapped_maybe = swapped_maybe || shared_column || swappable.exists(key);
        if (shared_column && write) swappable[key] = 1;
        if (!write) begin
          column_made = new();
          column_made.at = t;
          column_made.t_data = FOREVER;
          column_made.key = key;
          column_made.served = served;
          column_made.ports = column_ports;
          served.column = column_made;
          read_columns[key].push_back(column_made);
        end

        // with writes of several ports pending on the block the pins do not say whose WR16 this was
        begin
          bit [NUM_PORTS-1:0] writers = 0;
          foreach (same[i]) if (same[i].write) writers[same[i].port] = 1;
          if (write && $countones(writers) > 1) uncertain[key] = 1;
          ambiguous = $countones(writers) > 1 || uncertain.exists(key);
          if (write && $countones(writers) == 1 && writers[served.port]) begin
            int writes = 0;
            foreach (same[i]) if (same[i].write) writes++;
            if (writes == 1) uncertain.delete(key);
          end
        end
        foreach (same[i]) begin
          judge_request other = same[i];
          if (other == served) continue;
          if (!(other.write || served.write)) continue;
          if (blocks(served, other)) users[other.port] = 1;
          if (ambiguous) continue;
          if (other.write && other.t_response != NEVER && other.t_response < served.t_accept) begin
            bench_log::fail($sformatf("%s of port %0d passed an older write of port %0d to block 0x%07h", cmd_name(cmd.kind), served.port, other.port, key));
          end
          if (other.write && served.write && other.port == served.port && other.t_accept < served.t_accept) begin
            bench_log::fail($sformatf("WR16 of port %0d to block 0x%07h out of AW order", served.port, key));
          end
        end
        first_command(served, t);
        served.t_column = t;
        column_seen(served, t, shared_column, column_made);
        remove(served);
      end
      DRAM_ACT: begin
        foreach (by_bank[cmd.bank][i]) begin
          judge_request request = by_bank[cmd.bank][i];
          if (request.row == cmd.row) begin
            users[request.port] = 1;
            if (swappable.exists(request.key) || read_doubt(request.key) != 0) swapped_maybe = 1;
            first_command(request, t);
          end
        end
        if (users == 0) bench_log::fail($sformatf("ACT bank %0d row %0d with no request for the row", cmd.bank, cmd.row));
      end
      DRAM_PRE, DRAM_PREA: begin
        for (int b = 0; b < BANKS; b++) begin
          bit [NUM_PORTS-1:0] bank_users = 0;
          if (cmd.kind == DRAM_PRE && b != cmd.bank) continue;
          if (!actual.open_bank[b]) continue;
          foreach (by_bank[b][i]) begin
            judge_request request = by_bank[b][i];
            if (request.row != actual.open_row[b]) begin
              bank_users[request.port] = 1;
              first_command(request, t);
            end
          end
          if (bank_users == 0 && cfg.private_owner(b) >= 0) bank_users[cfg.private_owner(b)] = 1;
          users |= bank_users;
        end
        if (cmd.kind == DRAM_PRE && !actual.open_bank[cmd.bank] && cfg.private_owner(cmd.bank) >= 0) users[cfg.private_owner(cmd.bank)] = 1;
      end
      DRAM_REF: begin
        if (cfg.private_owner(cmd.bank) >= 0) users[cfg.private_owner(cmd.bank)] = 1;
      end
      default: ;
    endcase
    return users;
  endfunction

  function void first_command(judge_request request, int t);
    if (request.t_first_cmd != NEVER) return;
    request.t_first_cmd = t;
    if (request.block_index == 0 && request.txn.t_first_cmd == NEVER) request.txn.t_first_cmd = t;
  endfunction

  // judge cycle t once every command with its time is posted
  function void process(int t);
    int kind, owner, slot, first, last, frame_start;
    bit in_slot;
    string detail;
    bit must;
    string must_detail;
    bit [NUM_PORTS-1:0] cycle_users = 0;
    bit cycle_command = 0;

    if (!running) begin
      if (dram.ready && dram.frame_start <= t) start(dram.frame_start);
      else begin
        apply_commands(t, -1, cycle_users, cycle_command);
        return;
      end
    end

    in_slot = slot_at(t, kind, owner, slot, first, last, frame_start);

    // frame boundary
    if (in_slot && t == frame_start) frame_boundary(t);

    admit(t);

    // open a reserved slot
    if (in_slot && kind == SLOT_RESERVED && t == first) begin
      must_reported = 0;
      current = new();
      current_open = 1;
      current.owner = owner;
      current.first = first;
      current.last = last;
      current.slot = slot;
      current.frame = (frame_start - epochs[0].start);
    end
    if (current_open) begin
      if (t > current.last) current_open = 0;
    end

    // chances of the owner in this cycle
    must = 0;
    if (current_open && t >= epochs[0].start + 3) begin
      if (!current.served) foreach (queued[current.owner][i]) begin
        judge_request request = queued[current.owner][i];
        int found;
        if (request.t_avail > t) continue;
        found = chance(current.owner, request, t, detail);
        if (found == 1 && !current.chance) begin
          current.chance = 1;
          current.detail = $sformatf("%s could issue in cycle %0d", detail, t);
        end
        if (found == 2) current.chance_throttled = 1;
      end
    end
    if (current_open) begin
      if (owner_priority_check) must = must_issue(current.owner, t, must_detail);
    end

    apply_commands(t, (current_open) ? current.owner : -1, cycle_users, cycle_command);

    if (current_open) begin
      if (cycle_users[current.owner]) current.served = 1;
      if (must && !cycle_users[current.owner] && !must_reported) begin
        must_reported = 1;
        bench_log::fail($sformatf("reserved slot of port %0d at %0d-%0d: its eligible %s was not issued in cycle %0d", current.owner, current.first, current.last, must_detail, t));
      end

      // close the slot and judge it once later update windows are known
      if (t == current.last) begin
        finished.push_back(current);
        current_open = 0;
      end
    end
    while (finished.size() != 0) begin
      if (finished[0].last + EVALUATE_LAG > t) break;
      evaluate(finished.pop_front());
    end
  endfunction

  function void apply_commands(int t, int slot_owner, inout bit [NUM_PORTS-1:0] cycle_users, inout bit cycle_command);
    while (dram.posted.size() != 0 && dram.posted[0].at <= t) begin
      dram_cmd_t cmd = dram.posted.pop_front();
      judge_request served;
      bit found;
      bit [NUM_PORTS-1:0] users = attribute(cmd, t, slot_owner, served, found);
      command_note_t note;
      cycle_users |= users;
      cycle_command = 1;
      if (cmd.kind == DRAM_PRE) bank_precharge_requested[cmd.bank] = request_may_precharge(cmd.bank, cmd.at);
      actual.apply(cmd);
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (users[p]) port_view[p].apply(cmd);
      end
      // a user that the pins cannot tell is left unknown (0)
      if (cmd.kind == DRAM_ACT) last_user[cmd.bank] = swapped_maybe ? '0 : users;
      if (cmd.kind == DRAM_ACT || found) last_read[cmd.bank] = column_made;
      if (found) begin
        last_user[cmd.bank] = 0;
        last_user[cmd.bank][served.port] = 1;
        if (shared_column) last_user[cmd.bank] = column_ports;
        else if (swapped_maybe) last_user[cmd.bank] = 0;
        frame_column[served.port]++;
        if (!swapped_maybe) frame_column_sure[served.port]++;
        if (cmd.kind == DRAM_RD) read_order.push_back(column_made);
      end
      check_private_refresh(cmd);
      note.at = cmd.at;
      note.users = users;
      note.column = found;
      note.kind = cmd.kind;
      note.shared = swapped_maybe;
      note.column_port = found ? served.port : -1;
      note.frame_first = frame_first;
      notes.push_back(note);
      if (notes.size() > 16384) void'(notes.pop_front());
    end
  endfunction

  function void frame_boundary(int t);
    boundary_note_t note;
    for (int p = 0; p < NUM_PORTS; p++) begin
      throttle_history.push_back(frame_column_sure[p]);
      frame_column[p] = 0;
      frame_column_sure[p] = 0;
    end
    throttle_history_frame.push_back(frame_first);
    while (throttle_history_frame.size() > 64) begin
      void'(throttle_history_frame.pop_front());
      for (int p = 0; p < NUM_PORTS; p++) void'(throttle_history.pop_front());
    end
    frame_first = t;
    note.at = t;
    for (int b = 0; b < BANKS; b++) begin
      note.open_banks[b] = actual.open_bank[b];
      note.users[b] = last_user[b];
      note.reads[b] = last_read[b];
    end
    boundaries.push_back(note);
    if (boundaries.size() > 16) void'(boundaries.pop_front());
  endfunction

  // degraded mode took effect at the boundary `from`
  function void enter_degraded(int from, bit [NUM_PORTS-1:0] drop_ports, bit [NUM_PORTS-1:0] throttle_ports);
    degraded = 1;
    degraded_from = from;
    degraded_to = FOREVER;
    set_actions(drop_ports, throttle_ports);
    drop_ports = dropped;
    throttle_ports = throttled;
    bench_log::info("judge", $sformatf("degraded mode from the frame boundary at %0d, ports 0x%0h dropped, 0x%0h throttled", from, drop_ports, throttle_ports));
    open_rows.delete();
    foreach (boundaries[i]) begin
      if (boundaries[i].at != from) continue;
      for (int b = 0; b < BANKS; b++) begin
        open_row_t row;
        if (!boundaries[i].open_banks[b]) continue;
        row.at = from;
        row.bank = b;
        row.users = boundaries[i].users[b];
        row.read = boundaries[i].reads[b];
        // judged once the R pins have shown whose RD16 it was
        if (row.read != null && !row.read.confirmed) open_rows.push_back(row);
        else check_open_row(row);
      end
    end
  endfunction

  // Could a queued request's row miss explain a precharge of the private bank
  // in cycle t? Such a request is pending for another row than the open one,
  // may have reached the queue, and its port may precharge the bank at t. A
  // port other than the owner may do so in the owner's slot once the slot is
  // served, and only when no further slot of the owner starts within
  // tRC + tRP. A dropped port precharges nothing in degraded mode.
  function bit request_may_precharge(int bank, int t);
    int owner = cfg.private_owner(bank);
    bit others_allowed;
    if (owner < 0 || !actual.open_bank[bank] || owner_at(t) != owner) return 0;

    // find whether the owner's slot holds back the other ports
    others_allowed = current_open && current.owner == owner && current.served && t <= current.last;
    if (others_allowed) begin
      for (int u = current.last + 1; u <= t + cfg.trc + cfg.trp; u++) begin
        int kind_slot, port, slot, first, last, frame_start;
        if (!slot_at(u, kind_slot, port, slot, first, last, frame_start)) break;
        if (kind_slot == SLOT_RESERVED && port == owner) others_allowed = 0;
        u = last;
      end
    end

    // look for a row miss that may be queued
    foreach (by_bank[bank][i]) begin
      judge_request request = by_bank[bank][i];
      if (request.row == actual.open_row[bank] || request.t_arrive_first > t) continue;
      if (degraded_at(t) && dropped[request.port]) continue;
      if (request.port == owner || others_allowed) return 1;
    end
    return 0;
  endfunction

  // A REFpb of a bank private to O, and the precharge that refresh issued
  // before it, must not fall in a slot reserved for O. A precharge counts as
  // refresh's when the REFpb follows it within tRP + 4 with nothing to the
  // bank between, and it came sooner than IDLE_CLOSE after the bank's last
  // ACT, RD16 or WR16, so that it cannot be a close-on-idle precharge. A
  // precharge that a queued request's row miss can explain is not judged,
  // because the pins do not tell the two apart. Such precharges are counted.
  function void check_private_refresh(dram_cmd_t cmd);
    int owner;
    if (cmd.kind == DRAM_PRE) bank_precharge_at[cmd.bank] = cmd.at;
    if (cmd.kind inside {DRAM_ACT, DRAM_RD, DRAM_WR}) begin
      bank_used_at[cmd.bank] = cmd.at;
      bank_precharge_at[cmd.bank] = NEVER;
    end
    if (cmd.kind != DRAM_REF) return;
    owner = cfg.private_owner(cmd.bank);
    if (owner < 0 || cmd.at < cfg.bank_map_at + BANK_MAP_SETTLE) return;
    private_refreshes++;
    if (owner_at(cmd.at) == owner) begin
      bench_log::fail($sformatf("REFpb of bank %0d in cycle %0d, in a slot reserved for port %0d, the bank's owner", cmd.bank, cmd.at, owner));
    end
    if (bank_precharge_at[cmd.bank] != NEVER && cmd.at - bank_precharge_at[cmd.bank] <= cfg.trp + 4
        && bank_precharge_at[cmd.bank] - bank_used_at[cmd.bank] < cfg.idle_close && owner_at(bank_precharge_at[cmd.bank]) == owner) begin
      if (bank_precharge_requested[cmd.bank]) begin
        refresh_precharges_not_judged++;
        bench_log::info("judge", $sformatf("precharge of bank %0d in cycle %0d (REFpb in %0d), in a slot reserved for port %0d, not judged: a queued request's row miss can explain it",
          cmd.bank, bank_precharge_at[cmd.bank], cmd.at, owner));
      end else begin
        bench_log::fail($sformatf("refresh precharge of bank %0d in cycle %0d (REFpb in %0d), in a slot reserved for port %0d, the bank's owner",
          cmd.bank, bank_precharge_at[cmd.bank], cmd.at, owner));
      end
    end
    bank_precharge_at[cmd.bank] = NEVER;
  endfunction

  // a row left open at the degraded boundary by a dropped or throttled port
  function void check_open_row(open_row_t row);
    bit [NUM_PORTS-1:0] users = row.users;
    if (row.read != null && row.read.confirmed) begin
      users = 0;
      users[row.read.served.port] = 1;
    end
    if (users != 0 && (users & ~(dropped | throttled)) == 0) begin
      bench_log::fail($sformatf("bank %0d still open for port(s) 0x%0h when degraded mode took effect at %0d", row.bank, users, row.at));
    end
  endfunction

  function void check_open_rows();
    foreach (open_rows[i]) check_open_row(open_rows[i]);
    open_rows.delete();
  endfunction

  // commands of dropped ports and bursts of throttled ports in [degraded_from, upto)
  function void check_degraded_period(int upto);
    foreach (notes[i]) begin
      if (notes[i].at < degraded_from || notes[i].at >= upto) continue;
      // a precharge is only attributed by the rows that requests need, which a port may hold back
      if (notes[i].kind == DRAM_PRE || notes[i].kind == DRAM_PREA || notes[i].shared) continue;
      if (notes[i].users != 0 && (notes[i].users & ~dropped) == 0) begin
        bench_log::fail($sformatf("%s in cycle %0d for dropped port(s) 0x%0h in degraded mode", cmd_name(notes[i].kind), notes[i].at, notes[i].users));
      end
    end
    foreach (throttle_history_frame[f]) begin
      if (throttle_history_frame[f] < degraded_from || throttle_history_frame[f] >= upto) continue;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (throttled[p] && throttle_history[NUM_PORTS * f + p] > cfg.throttle_limit(p)) begin
          bench_log::fail($sformatf("throttled port %0d issued %0d bursts in the frame from %0d, limit %0d", p, throttle_history[NUM_PORTS * f + p], throttle_history_frame[f], cfg.throttle_limit(p)));
        end
      end
    end
  endfunction

  function void leave_degraded(int at);
    if (!degraded || degraded_to != FOREVER) return;
    degraded_to = at;
    check_open_rows();
    check_degraded_period(at);
  endfunction

  function bit degraded_at(int t);
    return degraded && t >= degraded_from && t < degraded_to;
  endfunction

  function void evaluate(slot_record record);
    bit lost;
    slots_judged++;
    if (dram.update_overlaps(record.first, record.last)) begin
      slots_excused++;
      return;
    end
    if (record.served) begin
      slots_served++;
      return;
    end
    lost = record.chance || (record.chance_throttled && !degraded_at(record.first));
    if (lost) begin
      slots_lost++;
      if (report_lost) bench_log::fail($sformatf("reserved slot lost: port %0d, cycles %0d-%0d: %s", record.owner, record.first, record.last,
        record.chance ? record.detail : "a request behind a throttled port could issue"));
    end
  endfunction

  // judge every slot still open at the end of a run
  function void flush();
    check_open_rows();
    if (degraded && degraded_to == FOREVER) check_degraded_period(bench_log::now - 2);
    while (finished.size() != 0) evaluate(finished.pop_front());
    if (send_unknown_episodes != 0) bench_log::info("judge", $sformatf("send order of a port unknown %0d times", send_unknown_episodes));
    foreach (unsettled[key]) reads_open += unsettled[key].size();
    if (reads_moved != 0) bench_log::info("judge", $sformatf("%0d RD16 given to another port once its R pins showed the data", reads_moved));
    if (reads_open != 0) bench_log::info("judge", $sformatf("%0d reads whose RD16 the R pins left open among several", reads_open));
    bench_log::info("judge", $sformatf("%0d REFpb of private banks checked, %0d precharges before them not judged (a queued request's row miss can explain them)",
      private_refreshes, refresh_precharges_not_judged));
  endfunction

  function int pending_of(int port);
    return pending_count[port];
  endfunction

  // a port throttled to 0 bursts a frame counts as dropped
  function void set_actions(bit [NUM_PORTS-1:0] drop_ports, bit [NUM_PORTS-1:0] throttle_ports);
    dropped = drop_ports;
    throttled = throttle_ports;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (throttled[p] && cfg.throttle_limit(p) == 0) begin
        throttled[p] = 0;
        dropped[p] = 1;
      end
    end
  endfunction
endclass
