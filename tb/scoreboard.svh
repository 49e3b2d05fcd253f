// Reference memory with the order rules at the AXI pins

class write_record;
  bit [511:0] data = 0;
  bit [63:0]  mask;
  int         t_start;
  int         t_end;
  int         port;
endclass

class scoreboard;
  bit [511:0] base [block_t];
  write_record log [block_t][$];
  int reads_checked = 0;
  int horizon = 0;
  bit trace_on = 0;
  block_t trace_key;
  int oldest_read = 0;

  function void clear();
    base.delete();
    log.delete();
  endfunction

  function bit [511:0] base_block(block_t key);
    if (base.exists(key)) return base[key];
    return {init_pattern(key, 1), init_pattern(key, 0)};
  endfunction

  function write_record add_write(block_t key, bit [511:0] data, bit [63:0] mask, int t_start, int port);
    write_record record = new();
    record.data = data;
    record.mask = mask;
    record.t_start = t_start;
    record.t_end = FOREVER;
    record.port = port;
    log[key].push_back(record);
    prune(key, horizon);
    return record;
  endfunction

  // w is ordered before v whatever the scheduler did
  static function bit ordered(write_record w, write_record v);
    if (w.t_end < v.t_start) return 1;
    if (w.port == v.port && w.t_start < v.t_start) return 1;
    return 0;
  endfunction

  // check one returned beat; t_accept is the AR transfer, t_beat the R transfer
  function bit check_beat(block_t key, bit beat, bit [AXI_DATA_W-1:0] data, int t_accept, int t_beat, output string detail);
    bit [511:0] fallback = base_block(key);
    write_record records [$];
    bit ok = 1;
    reads_checked++;
    if (log.exists(key)) records = log[key];
    for (int i = 0; i < AXI_STRB_W; i++) begin
      int byte_index = 32 * beat + i;
      bit [7:0] seen = data[8*i +: 8];
      bit match = 0;
      bit any_before = 0;
      foreach (records[w]) begin
        write_record record = records[w];
        if (!record.mask[byte_index]) continue;
        if (record.t_start > t_beat) continue;
        if (record.t_end < t_accept) begin
          // settled before the read: only the last of them counts
          bit superseded = 0;
          foreach (records[v]) begin
            if (v != w && records[v].mask[byte_index] && records[v].t_end < t_accept && ordered(record, records[v])) superseded = 1;
          end
          if (superseded) continue;
          any_before = 1;
        end
        if (record.data[8*byte_index +: 8] == seen) match = 1;
      end
      if (!any_before && fallback[8*byte_index +: 8] == seen) match = 1;
      if (!match) begin
        bit [7:0] expected = fallback[8*byte_index +: 8];
        foreach (records[w]) begin
          if (records[w].mask[byte_index] && records[w].t_end < t_accept) expected = records[w].data[8*byte_index +: 8];
        end
        detail = $sformatf("block 0x%07h beat %0d byte %0d: read 0x%02h, expected 0x%02h (%0d writes logged)",
          key, beat, i, seen, expected, records.size());
        ok = 0;
        break;
      end
    end
    return ok;
  endfunction

  // fold writes that no outstanding read can still see apart
  function void prune(block_t key, int horizon);
    write_record records [$];
    write_record keep [$];
    write_record settled [$];
    bit [511:0] block;
    if (!log.exists(key) || log[key].size() < 8) return;
    records = log[key];
    foreach (records[i]) begin
      if (records[i].t_end < horizon) settled.push_back(records[i]);
      else keep.push_back(records[i]);
    end
    for (int i = 1; i < settled.size(); i++) begin
      for (int j = i; j > 0; j--) begin
        if (settled[j].t_start < settled[j-1].t_start) begin
          write_record swap = settled[j];
          settled[j] = settled[j-1];
          settled[j-1] = swap;
        end
      end
    end
    for (int i = 1; i < settled.size(); i++) begin
      if (!ordered(settled[i-1], settled[i])) return;
    end
    foreach (keep[i]) begin
      foreach (settled[s]) begin
        if (!ordered(settled[s], keep[i])) return;
      end
    end
    block = base_block(key);
    foreach (settled[s]) begin
      for (int b = 0; b < 64; b++) begin
        if (settled[s].mask[b]) block[8*b +: 8] = settled[s].data[8*b +: 8];
      end
    end
    base[key] = block;
    log[key] = keep;
  endfunction
endclass
