-- Flow-table and context-table read-modify-write, cycle by cycle

-- The Makefile sets the constants of this block for each run.
const
  -- flow unit and delta unit rules
  FLOW_BYPASS: true;
  MERGE_AT_CAPTURE: true;
  MERGE_LATER_WRITES: true;
  SAME_ENTRY_FORWARD: true;
  SYN_FORWARD: true;
  IN_ORDER_ISSUE: true;
  ISSUE_GAP: 2;

  -- retransmission records in the carry state macros
  RECORDS: false;
  RECORD_MERGE_AT_CAPTURE: true;
  RECORD_MERGE_LATER: true;

  -- size of the run
  CAPACITY: 3;
  REVERSE_ENTRY: false;

  -- checks
  CHECK_DRAIN: false;

-- sizes
const
  SCAN_CYCLES: 3;
  NUM_ENTRIES: 3;
  NUM_VALUES: 2;

type
  -- context entries of row 2 (flow 8 dir 0, flow 8 dir 1, flow 9 dir 0)
  entry_t: 0..NUM_ENTRIES-1;
  -- flow-table entries of flow 8 (bank 0) and flow 9 (bank 1)
  flow_t: 0..1;
  value_t: 0..NUM_VALUES-1;
  index_t: 0..CAPACITY-1;
  count_t: 0..CAPACITY;
  row_t: array [entry_t] of value_t;

  -- Record rows of the two state macros, one for each direction, at the row
  -- that flows 8 and 9 share here as two flows with equal low index bits do.
  macro_t: 0..1;
  record_t: record
    valid: boolean;
    tag: flow_t;
    value: value_t;
  end;
  records_t: array [macro_t] of record_t;
  record_state_t: enum {REC_DUE, REC_ISSUED, REC_DONE, REC_USED};

  kind_t: enum {KIND_PLAIN, KIND_UPDATE, KIND_SYN};
  read_t: enum {READ_ISSUED, READ_DONE};
  final_t: enum {FINAL_WAIT, FINAL_READ, FINAL_DATA, FINAL_WRITE, FINAL_DONE};

  segment_t: record
    entry: entry_t;
    kind: kind_t;
    bound: boolean;
    last_seen: boolean;
    timer: 0..SCAN_CYCLES;
    scanned: boolean;
    read: read_t;
    kept: row_t;
    forward: boolean;
    source: index_t;
    start: value_t;
    finish: value_t;
    context_written: boolean;
    final: final_t;
    read_value: value_t;
    new_value: value_t;
    write: boolean;
    rec: record_state_t;
    rec_read: records_t;
    rec_kept: records_t;
    rec_pending: array [macro_t] of boolean;
    rec_data: records_t;
  end;

var
  segment: array [index_t] of segment_t;
  count: count_t;

  -- context macro, one row
  context_row: row_t;

  -- flow-table banks and the flow unit's write buffer
  flow_table: array [flow_t] of value_t;
  buffer_valid: boolean;
  buffer_flow: flow_t;
  buffer_value: value_t;
  since_issue: 0..3;

  -- record rows of the state macros
  record_row: records_t;

  -- checker state
  latest_context: row_t;
  latest_flow: array [flow_t] of value_t;
  latest_record: records_t;

function flow_of(e: entry_t): flow_t;
begin
  if e = 2 then return 1; else return 0; end;
end;

-- A SYN writes both directions of its flow.
function writes_entry(s: segment_t; e: entry_t): boolean;
begin
  return s.entry = e | (s.kind = KIND_SYN & flow_of(s.entry) = flow_of(e));
end;

function dir_of(e: entry_t): macro_t;
begin
  if e = 1 then return 1; else return 0; end;
end;

function holds(r: record_t; f: flow_t): boolean;
begin
  return r.valid & r.tag = f;
end;

function finish_for(s: segment_t; e: entry_t): value_t;
begin
  if s.kind = KIND_SYN then
    return 0;
  end;
  return s.finish;
end;

function forwards_to(s: segment_t; e: entry_t): boolean;
begin
  if s.entry = e then
    return SAME_ENTRY_FORWARD;
  end;
  return SYN_FORWARD & writes_entry(s, e);
end;

procedure remove_front();
begin
  for i: index_t do
    if i < CAPACITY - 1 then
      segment[i] := segment[i + 1];
      if i + 1 < count then
        if segment[i].forward & !isundefined(segment[i].source) then
          segment[i].source := segment[i].source - 1;
        end;
      end;
    end;
  end;
  undefine segment[CAPACITY - 1];
  count := count - 1;
end;

-- one clock cycle, with what the environment does in it as arguments
procedure cycle(first_beat: boolean; last_beat: boolean; entry: entry_t; kind: kind_t;
                needs_binding: boolean; respond: 0..CAPACITY);
var
  port_write: boolean;
  writer: index_t;
  found: boolean;
  write_data: row_t;
  sram_row: row_t;
  held_valid: boolean;
  held_flow: flow_t;
  held_value: value_t;
  issued: boolean;
  head: index_t;
  head_found: boolean;
  blocked: boolean;
  write_bank_busy: boolean;
  write_bank: flow_t;
  value: value_t;
  s: segment_t;
  record_read: boolean;
  record_write: array [macro_t] of boolean;
  record_data: records_t;
  record_writer: array [macro_t] of index_t;
  f: flow_t;
  d: macro_t;
  record_capture_write: boolean;
  record_from_other: boolean;
begin
  -- Record port of both state macros. The lookup a cycle after the first beat
  -- reads the row of both, and a record write waits for a cycle without it,
  -- in segment order for each macro.
  record_read := false;
  record_capture_write := false;
  record_from_other := false;
  for m: macro_t do
    record_write[m] := false;
  end;
  if RECORDS then
    for i: index_t do
      if i < count & segment[i].rec = REC_DUE then
        record_read := true;
      end;
    end;
    if !record_read then
      for m: macro_t do
        for i: index_t do
          if i < count & !record_write[m] & segment[i].rec_pending[m] then
            record_write[m] := true;
            record_writer[m] := i;
            record_data[m] := segment[i].rec_data[m];
          end;
        end;
        if record_write[m] then
          record_row[m] := record_data[m];
          segment[record_writer[m]].rec_pending[m] := false;
          undefine segment[record_writer[m]].rec_data[m];
        end;
      end;
    end;

    -- read data a cycle after the lookup, and kept copies taking the writes
    for i: index_t do
      if i < count then
        if segment[i].rec = REC_ISSUED then
          segment[i].rec_kept := segment[i].rec_read;
          undefine segment[i].rec_read;
          for m: macro_t do
            if record_write[m] then
              record_capture_write := true;
              if RECORD_MERGE_AT_CAPTURE then
                segment[i].rec_kept[m] := record_data[m];
              end;
            end;
          end;
          segment[i].rec := REC_DONE;
        elsif segment[i].rec = REC_DONE then
          for m: macro_t do
            if record_write[m] & RECORD_MERGE_LATER then
              segment[i].rec_kept[m] := record_data[m];
            end;
          end;
        end;
      end;
    end;

    -- lookup
    for i: index_t do
      if i < count & segment[i].rec = REC_DUE then
        segment[i].rec_read := record_row;
        segment[i].rec := REC_ISSUED;
      end;
    end;
  end;

  -- Both record covers are counted in every cycle of a run without records.
  cover "record: read data meets a write of its row" !RECORDS | record_capture_write;

  -- context port, where the first beat's read goes before the row write
  port_write := false;
  found := false;
  for i: index_t do
    if i < count & !found & !segment[i].context_written then
      found := true;
      if segment[i].scanned then
        if first_beat then
          cover "context: row write waits for a first beat's read" true;
        else
          port_write := true;
          writer := i;
        end;
      end;
    end;
  end;

  sram_row := context_row;
  if port_write then
    write_data := segment[writer].kept;
    for e: entry_t do
      if writes_entry(segment[writer], e) then
        write_data[e] := finish_for(segment[writer], e);
      else
        assert write_data[e] = context_row[e] "context: row write loses another entry's update";
      end;
    end;
  end;

  -- context read data, and kept rows taking the write
  for i: index_t do
    if i < count then
      if segment[i].read = READ_ISSUED then
        segment[i].kept := sram_row;
        if port_write then
          cover "context: read data meets a write of its row" write_data != sram_row;
          if MERGE_AT_CAPTURE then
            segment[i].kept := write_data;
          end;
        end;
        segment[i].read := READ_DONE;
        if !segment[i].forward then
          segment[i].start := segment[i].kept[segment[i].entry];
        end;
      elsif port_write then
        if MERGE_LATER_WRITES & !segment[i].context_written & i != writer then
          segment[i].kept := write_data;
        end;
      end;
    end;
  end;

  if port_write then
    context_row := write_data;
    segment[writer].context_written := true;
    undefine segment[writer].kept;
    undefine segment[writer].finish;
  end;

  -- finalize write-back into the bank and the write buffer
  held_valid := buffer_valid;
  if buffer_valid then
    held_flow := buffer_flow;
    held_value := buffer_value;
  end;
  write_bank_busy := false;
  for i: index_t do
    if i < count & segment[i].final = FINAL_WRITE then
      segment[i].final := FINAL_DONE;
      if segment[i].write then
        write_bank_busy := true;
        write_bank := flow_of(segment[i].entry);
        flow_table[write_bank] := segment[i].new_value;
        buffer_valid := true;
        buffer_flow := write_bank;
        buffer_value := segment[i].new_value;
      end;
      undefine segment[i].new_value;
      undefine segment[i].read_value;
      undefine segment[i].write;
    end;
  end;

  -- finalize read data, same-flow bypass and compute
  for i: index_t do
    if i < count & segment[i].final = FINAL_DATA then
      value := segment[i].read_value;
      if FLOW_BYPASS & held_valid then
        if held_flow = flow_of(segment[i].entry) then
          cover "flow: bypass supplies a value the bank read missed" value != held_value;
          value := held_value;
        end;
      end;
      assert value = latest_flow[flow_of(segment[i].entry)] "flow: read misses an earlier segment's update";
      for j: index_t do
        if j < i then
          assert segment[j].final = FINAL_DONE | segment[j].final = FINAL_WRITE "order: finalize out of segment order";
        end;
      end;

      switch segment[i].kind
      case KIND_PLAIN:
        segment[i].write := false;
      case KIND_UPDATE:
        segment[i].write := true;
        segment[i].new_value := (value + 1) % NUM_VALUES;
      case KIND_SYN:
        segment[i].write := true;
        segment[i].new_value := 0;
      end;
      if segment[i].write then
        latest_flow[flow_of(segment[i].entry)] := segment[i].new_value;
      end;

      -- The record rows come from the copy that the segment keeps, and its
      -- writes go to the record port.
      if RECORDS then
        assert segment[i].rec = REC_DONE "record: finalize before its record read";
        assert segment[i].rec_kept = latest_record "record: finalize uses a stale record";
        f := flow_of(segment[i].entry);
        d := dir_of(segment[i].entry);
        switch segment[i].kind
        case KIND_PLAIN:
          if holds(segment[i].rec_kept[d], f) then
            segment[i].rec_pending[d] := true;
            segment[i].rec_data[d] := segment[i].rec_kept[d];
            segment[i].rec_data[d].value := (segment[i].rec_kept[d].value + 1) % NUM_VALUES;
          end;
        case KIND_UPDATE:
          if segment[i].rec_kept[d].valid & segment[i].rec_kept[d].tag != f then
            record_from_other := true;
          end;
          segment[i].rec_pending[d] := true;
          segment[i].rec_data[d].valid := true;
          segment[i].rec_data[d].tag := f;
          if holds(segment[i].rec_kept[d], f) then
            segment[i].rec_data[d].value := (segment[i].rec_kept[d].value + 1) % NUM_VALUES;
          else
            segment[i].rec_data[d].value := 1;
          end;
        case KIND_SYN:
          for m: macro_t do
            if holds(segment[i].rec_kept[m], f) then
              segment[i].rec_pending[m] := true;
              undefine segment[i].rec_data[m];
              segment[i].rec_data[m].valid := false;
            end;
          end;
        end;
        for m: macro_t do
          if segment[i].rec_pending[m] then
            latest_record[m] := segment[i].rec_data[m];
          end;
        end;
        undefine segment[i].rec_kept;
        segment[i].rec := REC_USED;
      end;
      segment[i].final := FINAL_WRITE;
    end;
  end;

  for i: index_t do
    if i < count & segment[i].final = FINAL_READ then
      segment[i].final := FINAL_DATA;
    end;
  end;

  cover "record: taken from another flow" !RECORDS | record_from_other;

  -- finalize read at the head of the queue
  head_found := false;
  blocked := false;
  for i: index_t do
    if i < count & !head_found & !blocked & segment[i].final = FINAL_WAIT then
      if !segment[i].scanned then
        blocked := true;
      elsif segment[i].bound then
        head_found := true;
        head := i;
      else
        cover "flow: head waits for its binding with a later segment of its flow queued"
          exists j: index_t do j > i & j < count & segment[j].scanned
            & flow_of(segment[j].entry) = flow_of(segment[i].entry) end;
        if IN_ORDER_ISSUE then
          blocked := true;
        end;
      end;
    end;
  end;
  issued := false;
  if head_found & since_issue >= ISSUE_GAP then
    -- one port a bank, and the write goes first
    cover "flow: read waits for a write to its bank" write_bank_busy & write_bank = flow_of(segment[head].entry);
    if !(write_bank_busy & write_bank = flow_of(segment[head].entry)) then
      segment[head].final := FINAL_READ;
      segment[head].read_value := flow_table[flow_of(segment[head].entry)];
      undefine segment[head].bound;
      issued := true;
    end;
  end;
  if issued then
    since_issue := 1;
  elsif since_issue < 3 then
    since_issue := since_issue + 1;
  end;

  -- scanner
  for i: index_t do
    if i < count & segment[i].last_seen & !segment[i].scanned then
      if segment[i].timer + 1 = SCAN_CYCLES then
        segment[i].scanned := true;
        assert !isundefined(segment[i].start) "context: scanner starts without a state";
        assert segment[i].start = latest_context[segment[i].entry] "context: scanner starts from a stale state";
        if segment[i].kind = KIND_SYN then
          segment[i].finish := 0;
        else
          segment[i].finish := (segment[i].start + 1) % NUM_VALUES;
        end;
        for e: entry_t do
          if writes_entry(segment[i], e) then
            latest_context[e] := finish_for(segment[i], e);
          end;
        end;
        -- the scanner hands its end state to a successor that waits for it
        for j: index_t do
          if j < count & j > i then
            if segment[j].forward & !isundefined(segment[j].source) then
              if segment[j].source = i then
                segment[j].start := finish_for(segment[i], segment[j].entry);
                undefine segment[j].source;
              end;
            end;
          end;
        end;
        undefine segment[i].timer;
        undefine segment[i].start;
      else
        segment[i].timer := segment[i].timer + 1;
      end;
    end;
  end;

  -- binding response
  if respond < CAPACITY then
    segment[respond].bound := true;
  end;

  -- ingress
  if first_beat then
    undefine s;
    s.entry := entry;
    s.kind := kind;
    s.bound := !needs_binding;
    s.last_seen := false;
    s.scanned := false;
    s.read := READ_ISSUED;
    s.forward := false;
    for i: index_t do
      if i < count then
        if !segment[i].context_written & forwards_to(segment[i], entry) then
          cover "context: successor takes its state from the scanner" segment[i].entry = entry;
          -- hit trivially in runs without the reverse entry
          cover "context: SYN clears the other direction of a successor" !REVERSE_ENTRY | segment[i].entry != entry;
          s.forward := true;
          if segment[i].scanned then
            s.start := finish_for(segment[i], entry);
            undefine s.source;
          else
            s.source := i;
            undefine s.start;
          end;
        end;
      end;
    end;
    s.context_written := false;
    s.final := FINAL_WAIT;
    s.write := false;
    if RECORDS then
      s.rec := REC_DUE;
    else
      s.rec := REC_USED;
    end;
    for m: macro_t do
      s.rec_pending[m] := false;
    end;
    segment[count] := s;
    count := count + 1;
  end;
  if last_beat then
    segment[count - 1].last_seen := true;
    segment[count - 1].timer := 0;
  end;

  -- retire
  if count > 0 then
    if segment[0].context_written & segment[0].final = FINAL_DONE
       & !segment[0].rec_pending[0] & !segment[0].rec_pending[1] then
      remove_front();
    end;
  end;
end;

function open_segment(): boolean;
begin
  return count > 0 & !segment[count - 1].last_seen;
end;

function response_allowed(r: 0..CAPACITY): boolean;
begin
  if r = CAPACITY then
    return true;
  end;
  if r >= count then
    return false;
  end;
  return segment[r].final = FINAL_WAIT & !segment[r].bound;
end;

-- Each rule is one cycle with a first beat, a last beat or neither, and
-- perhaps one binding response.
ruleset entry: entry_t do
  ruleset kind: kind_t do
    ruleset needs_binding: boolean do
      ruleset respond: 0..CAPACITY do
        rule "first beat"
          !open_segment() & count < CAPACITY
          & (kind != KIND_SYN | (entry = 0 & !needs_binding))
          & (REVERSE_ENTRY | entry != 1)
          & response_allowed(respond)
        ==>
        begin
          cycle(true, false, entry, kind, needs_binding, respond);
        end;
      end;
    end;
  end;
end;

ruleset respond: 0..CAPACITY do
  rule "last beat"
    open_segment() & response_allowed(respond)
  ==>
  begin
    cycle(false, true, 0, KIND_PLAIN, false, respond);
  end;

  rule "no beat"
    response_allowed(respond)
  ==>
  begin
    cycle(false, false, 0, KIND_PLAIN, false, respond);
  end;
end;

startstate "reset"
begin
  undefine segment;
  count := 0;
  for e: entry_t do
    context_row[e] := 0;
    latest_context[e] := 0;
  end;
  for f: flow_t do
    flow_table[f] := 0;
    latest_flow[f] := 0;
  end;
  buffer_valid := false;
  undefine buffer_flow;
  undefine buffer_value;
  since_issue := 3;
  for m: macro_t do
    undefine record_row[m];
    record_row[m].valid := false;
    undefine latest_record[m];
    latest_record[m].valid := false;
  end;
end;

invariant "context: idle table holds every update"
  count = 0 -> context_row = latest_context;

invariant "flow: idle table holds every update"
  count = 0 -> flow_table = latest_flow;

invariant "record: idle rows hold every update"
  count = 0 -> record_row = latest_record;

invariant "context: at most one row write waits for the port"
  (exists i: index_t do i < count & segment[i].scanned & !segment[i].context_written
     & (exists j: index_t do j < count & j != i & segment[j].scanned & !segment[j].context_written end) end) = false;

liveness "drains"
  !CHECK_DRAIN | count = 0;
