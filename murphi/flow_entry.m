-- Flow entry and carry rules for one flow, seen through its messages

-- The Makefile sets the constants of this block for each run.
const
  -- revision and initial sequence numbers
  REVISION: 1;
  ISN_FIRST: 0;
  ISN_LAST: 15;

  -- engine rules
  CHANGE_ZERO_TERM: true;
  RESCAN_BEFORE_BOUNDARY: true;
  RESENT_AFTER_BOUNDARY_PLAIN: true;
  TWO_BOUNDARIES: false;
  RESEND_MOVES_NEXT_SEQ: true;

  -- retransmission record: held from the flow's first record event, and lost
  -- to another flow at any time or only while nothing is in flight
  RECORDS: false;
  RECORD_EVICTION: false;
  QUIET_EVICTION: false;

  -- sender behaviour, where the rules are known to fail
  ONE_EDIT_IN_FLIGHT: true;
  WHOLE_LINE_RESEND: true;
  STALE_RESEND: true;
  GO_BACK_N: false;

  -- checks
  CHECK_NUMBERS: true;
  CHECK_SYNACK_ACK: true;
  CHECK_ACK_HELD: true;
  CHECK_PROGRESS: true;

-- sizes
const
  SEQ_SPACE: 16;
  HALF: 8;
  DELTA_MIN: -2;
  DELTA_MAX: 1;
  CHANGE_MIN: -1;
  CHANGE_MAX: 1;
  CHANNEL: 2;
  MAX_OUT: 4;
  MAX_RESEND: 3;
  NUM_SEGS: 3;
  NUM_LINES: 3;
  DATA_LEN: 5;
  FIN_OFFSET: 5;
  NUM_BYTES: 11;

type
  seq_t: 0..SEQ_SPACE-1;
  offset_t: 0..DATA_LEN+1;
  seg_index_t: 0..NUM_SEGS;
  line_t: 0..NUM_LINES-1;
  line_count_t: 0..NUM_LINES;
  byte_t: 0..NUM_BYTES-1;
  out_count_t: 0..MAX_OUT;
  delta_t: DELTA_MIN..DELTA_MAX;
  change_t: CHANGE_MIN..CHANGE_MAX;

  tx_state_t: enum {TX_CLOSED, TX_SYN_SENT, TX_OPEN, TX_FIN_SENT, TX_DONE, TX_RESET};
  rx_state_t: enum {RX_LISTEN, RX_SYN_RCVD, RX_OPEN, RX_LAST_ACK, RX_CLOSED, RX_RESET};
  context_t: enum {CTX_LINE_START, CTX_MID_LINE, CTX_SLOT};
  owner_t: enum {OWNER_NONE, OWNER_FLOW, OWNER_OTHER};

  -- sender to receiver, after the engine
  segment_t: record
    kind: enum {SEG_SYN, SEG_DATA, SEG_FIN, SEG_RST};
    seq: seq_t;
    len: out_count_t;
    data: array [0..MAX_OUT-1] of byte_t;
    ack_fin: boolean;
  end;

  -- receiver to sender, before the engine
  reply_kind_t: enum {REPLY_SYN_ACK, REPLY_ACK, REPLY_FIN_ACK};
  reply_t: record
    kind: reply_kind_t;
    ack: seq_t;
  end;

var
  -- stream script and the edits of its two field lines
  change_first: change_t;
  change_last: change_t;
  isn: seq_t;

  -- sender
  tx_state: tx_state_t;
  tx_una: offset_t;
  tx_next: seg_index_t;

  -- engine, direction 0 half of the flow entry
  boundary: seq_t;
  delta_after: delta_t;
  change: change_t;
  older_boundary: seq_t;
  older_change: change_t;
  context: context_t;
  slot_owner: owner_t;
  slot_start: seq_t;
  slot_end: seq_t;
  next_seq: seq_t;
  record_valid: boolean;

  -- channels
  to_rx: array [0..CHANNEL-1] of segment_t;
  to_rx_count: 0..CHANNEL;
  to_tx: array [0..CHANNEL-1] of reply_t;
  to_tx_count: 0..CHANNEL;

  -- receiver
  rx_state: rx_state_t;
  rx_next: seq_t;
  rx_line: line_count_t;
  rx_edited: boolean;
  rx_index: 0..MAX_OUT-1;

  -- checker state
  first_number: array [byte_t] of seq_t;
  number_byte: array [seq_t] of byte_t;
  edited_line: array [line_t] of boolean;
  spliced: boolean;

-- stream script
-- Offsets 0-1 are a field line, 2 a plain line, 3-4 a field line.
-- Segments are [0,2), [2,4) and [4,5), so the last line is carried.
function line_of(o: offset_t): line_t;
begin
  if o <= 1 then return 0; elsif o = 2 then return 1; else return 2; end;
end;

function line_first(l: line_t): offset_t;
begin
  if l = 0 then return 0; elsif l = 1 then return 2; else return 3; end;
end;

function line_end(l: line_t): offset_t;
begin
  if l = 0 then return 2; elsif l = 1 then return 3; else return 5; end;
end;

function is_field(l: line_t): boolean;
begin
  return l != 1;
end;

function line_change(l: line_t): change_t;
begin
  if l = 0 then return change_first; elsif l = 2 then return change_last; else return 0; end;
end;

function edited_len(l: line_t): out_count_t;
begin
  return line_end(l) - line_first(l) + line_change(l);
end;

function edit_byte(l: line_t; i: 0..MAX_OUT-1): byte_t;
begin
  if l = 0 then return 5 + i; else return 8 + i; end;
end;

function seg_start(k: seg_index_t): offset_t;
begin
  if k = 0 then return 0; elsif k = 1 then return 2; elsif k = 2 then return 4; else return DATA_LEN; end;
end;

function seg_end(k: seg_index_t): offset_t;
begin
  if k = 0 then return 2; elsif k = 1 then return 4; else return 5; end;
end;

-- sequence arithmetic
function seq_add(s: seq_t; k: -16..16): seq_t;
begin
  return (s + k + 2 * SEQ_SPACE) % SEQ_SPACE;
end;

function seq_of(o: offset_t): seq_t;
begin
  return seq_add(isn, o + 1);
end;

-- Distance of s after isn + 1, with numbers before it folded to the top.
function offset_raw(s: seq_t): 0..SEQ_SPACE-1;
begin
  return (s - isn - 1 + 2 * SEQ_SPACE) % SEQ_SPACE;
end;

-- The boundary compare is built as in the RTL, from a kept compare of the low
-- bits and a top-bit select that A0 makes unsigned and B1 makes serial.
function seq_ge(s: seq_t; b: seq_t): boolean;
var
  top_differs: boolean;
  low_ge: boolean;
begin
  top_differs := (s / HALF) != (b / HALF);
  low_ge := (s % HALF) >= (b % HALF);
  if REVISION = 0 then
    if top_differs then
      return s / HALF = 1;
    else
      return low_ge;
    end;
  else
    return top_differs != low_ge;
  end;
end;

function serial_ge(s: seq_t; b: seq_t): boolean;
begin
  return (s - b + 2 * SEQ_SPACE) % SEQ_SPACE < HALF;
end;

function after(s: seq_t): boolean;
begin
  return (CHANGE_ZERO_TERM & change = 0) | seq_ge(s, boundary);
end;

-- Without a record the engine has only the flow entry, and applies the rules
-- of the one-boundary entry.
function has_record(): boolean;
begin
  return !RECORDS | record_valid;
end;

-- Delta of a number that is not after the boundary. With two boundaries a
-- number before the older one also takes off the older change.
function delta_before(s: seq_t): -4..4;
begin
  -- The runs with one boundary count every such number as a hit.
  cover "delta: number before the older boundary"
    !TWO_BOUNDARIES | (older_change != 0 & !seq_ge(s, older_boundary));
  if TWO_BOUNDARIES & older_change != 0 & !seq_ge(s, older_boundary) then
    return delta_after - change - older_change;
  end;
  return delta_after - change;
end;

-- checker for the receiver's stream
function held_offset(): offset_t;
begin
  if rx_line = NUM_LINES then
    if rx_state = RX_LAST_ACK | rx_state = RX_CLOSED then
      return FIN_OFFSET + 1;
    end;
    return DATA_LEN;
  end;
  if rx_index = 0 then
    return line_first(rx_line);
  end;
  if rx_edited then
    return line_first(rx_line);
  end;
  return line_first(rx_line) + rx_index;
end;

procedure receiver_take(b: byte_t);
var
  expected: byte_t;
  len: out_count_t;
begin
  assert rx_line < NUM_LINES "data: receiver took a byte past the end of the stream";
  if rx_index = 0 then
    if b = line_first(rx_line) then
      rx_edited := false;
    elsif is_field(rx_line) & b = edit_byte(rx_line, 0) then
      rx_edited := true;
    else
      error "data: receiver took a byte the engine did not mean to put there";
    end;
  else
    if rx_edited then
      expected := edit_byte(rx_line, rx_index);
    else
      expected := line_first(rx_line) + rx_index;
    end;
    assert b = expected "data: receiver took a byte the engine did not mean to put there";
  end;

  if rx_edited then
    len := edited_len(rx_line);
  else
    len := line_end(rx_line) - line_first(rx_line);
  end;
  if rx_index + 1 = len then
    rx_line := rx_line + 1;
    rx_index := 0;
    undefine rx_edited;
  else
    rx_index := rx_index + 1;
  end;
end;

-- channels
procedure send_to_rx(m: segment_t);
begin
  assert to_rx_count < CHANNEL "model: receiver channel full";
  to_rx[to_rx_count] := m;
  to_rx_count := to_rx_count + 1;
end;

procedure pop_to_rx();
begin
  for i: 0..CHANNEL-2 do
    to_rx[i] := to_rx[i + 1];
  end;
  undefine to_rx[CHANNEL - 1];
  to_rx_count := to_rx_count - 1;
end;

procedure send_to_tx(kind: reply_kind_t; ack: seq_t);
begin
  -- a full channel loses the reply
  if to_tx_count < CHANNEL then
    to_tx[to_tx_count].kind := kind;
    to_tx[to_tx_count].ack := ack;
    to_tx_count := to_tx_count + 1;
  end;
end;

procedure pop_to_tx();
begin
  for i: 0..CHANNEL-2 do
    to_tx[i] := to_tx[i + 1];
  end;
  undefine to_tx[CHANNEL - 1];
  to_tx_count := to_tx_count - 1;
end;

-- carry slot pool, shared with the other flows
procedure free_slot();
begin
  assert slot_owner = OWNER_FLOW "slot: freed by a flow that does not own it";
  assert context = CTX_SLOT "slot: freed while the context entry does not point to it";
  slot_owner := OWNER_NONE;
  undefine slot_start;
  undefine slot_end;
end;

-- engine, segments of direction 0
procedure engine_syn();
begin
  if RECORDS then
    record_valid := false;
    undefine next_seq;
  elsif RESENT_AFTER_BOUNDARY_PLAIN then
    next_seq := seq_add(isn, 1);
  end;
  boundary := 0;
  delta_after := 0;
  change := 0;
  older_change := 0;
  undefine older_boundary;
  if context = CTX_SLOT then
    free_slot();
  end;
  context := CTX_LINE_START;
end;

procedure engine_release();
begin
  if context = CTX_SLOT then
    cover "carry: slot freed by FIN or RST" true;
    free_slot();
  end;
  context := CTX_LINE_START;
end;

function translate_seq(s: seq_t): seq_t;
begin
  if after(s) then
    return seq_add(s, delta_after);
  else
    return seq_add(s, delta_before(s));
  end;
end;

procedure engine_data(first: offset_t; count: 0..MAX_RESEND);
var
  s: seq_t;
  payload_first: offset_t;
  payload_end: offset_t;
  line_start_known: boolean;
  no_trim: boolean;
  resent: boolean;
  plain: boolean;
  known: boolean;
  is_after: boolean;
  total: -2..2;
  edits_on: boolean;
  edit: array [line_t] of boolean;
  trim: boolean;
  trim_at: offset_t;
  mid_line: boolean;
  last_line: line_t;
  l: line_t;
  shift: -4..4;
  m: segment_t;
  n: out_count_t;
  t: seq_t;
  held: boolean;
  event: boolean;
begin
  s := seq_of(first);
  payload_first := first;
  payload_end := first + count;
  no_trim := false;
  line_start_known := context = CTX_LINE_START;
  held := has_record();
  resent := RESENT_AFTER_BOUNDARY_PLAIN & held & !serial_ge(s, next_seq);

  -- A new segment that starts inside a line, drops a slot, is trimmed, cannot
  -- be trimmed, overflows or records an edit takes the record.
  event := context = CTX_MID_LINE;

  -- carry slot
  if context = CTX_SLOT then
    if s = slot_end then
      cover "carry: tail taken by the next segment" true;
      payload_first := offset_raw(slot_start);
      s := slot_start;
      spliced := true;
    else
      cover "carry: slot dropped by another segment" true;
      no_trim := true;
      event := true;
    end;
    free_slot();
    context := CTX_LINE_START;
    line_start_known := true;
  end;

  is_after := after(s);
  if RESCAN_BEFORE_BOUNDARY & held & !is_after then
    line_start_known := true;
  end;

  -- Data resent after the boundary passed unchanged the first time, so it is
  -- neither edited nor trimmed now.
  plain := resent & is_after;
  if plain then
    no_trim := true;
  end;

  -- scan
  for i: line_t do
    edit[i] := false;
  end;
  known := false;
  total := 0;
  for p: 0..DATA_LEN-1 do
    if p >= payload_first & p < payload_end then
      l := line_of(p);
      if p = line_first(l) then
        known := (p != payload_first) | line_start_known;
      elsif p = payload_first then
        known := false;
      end;
      if p + 1 = line_end(l) & is_field(l) & known & !plain then
        edit[l] := true;
        total := total + line_change(l);
      end;
    end;
  end;

  -- segment end inside a line
  trim := false;
  mid_line := false;
  last_line := line_of(payload_end - 1);
  if payload_end != line_end(last_line) then
    if is_field(last_line) & known & line_first(last_line) >= payload_first
       & !no_trim & slot_owner = OWNER_NONE then
      trim := true;
      trim_at := line_first(last_line);
      event := true;
    else
      cover "carry: no free slot" is_field(last_line) & known & !no_trim & slot_owner = OWNER_OTHER;
      if is_field(last_line) & known & !no_trim & slot_owner = OWNER_OTHER then
        event := true;
      end;
      mid_line := true;
    end;
  end;

  -- finalize
  edits_on := true;
  if is_after then
    shift := delta_after;
  else
    shift := delta_before(s);
  end;
  if total != 0 then
    if is_after then
      if delta_after + total >= DELTA_MIN & delta_after + total <= DELTA_MAX
         & total >= CHANGE_MIN & total <= CHANGE_MAX then
        if TWO_BOUNDARIES & change != 0 then
          older_boundary := boundary;
          older_change := change;
        end;
        boundary := seq_add(s, 1);
        delta_after := delta_after + total;
        change := total;
        event := true;
        for i: line_t do
          if edit[i] then
            edited_line[i] := true;
          end;
        end;
      else
        cover "delta: change not made, delta would overflow" true;
        edits_on := false;
        event := true;
      end;
    else
      cover "delta: retransmission before the boundary edited" true;
    end;
  end;

  -- output segment
  undefine m;
  m.kind := SEG_DATA;
  m.seq := seq_add(s, shift);
  m.ack_fin := false;
  n := 0;
  for p: 0..DATA_LEN-1 do
    if p >= payload_first & p < payload_end & !(trim & p >= trim_at) then
      l := line_of(p);
      if edit[l] & edits_on then
        if p = line_first(l) then
          for i: 0..MAX_OUT-1 do
            if i < edited_len(l) then
              m.data[n] := edit_byte(l, i);
              n := n + 1;
            end;
          end;
        end;
      else
        m.data[n] := p;
        n := n + 1;
      end;
    end;
  end;
  m.len := n;

  -- checker for numbers, one a byte and one byte a number
  for i: 0..MAX_OUT-1 do
    if i < n then
      t := seq_add(m.seq, i);
      if isundefined(first_number[m.data[i]]) then
        first_number[m.data[i]] := t;
      else
        assert !CHECK_NUMBERS | first_number[m.data[i]] = t "data: retransmitted byte moved to another number";
      end;
      if isundefined(number_byte[t]) then
        number_byte[t] := m.data[i];
      else
        assert !CHECK_NUMBERS | number_byte[t] = m.data[i] "data: two different bytes sent at one number";
      end;
    end;
  end;

  -- record taken
  cover "record: taken by a flow without one" !RECORDS | (!resent & event & !held);
  if RECORDS & !resent & event then
    record_valid := true;
  end;

  -- next_seq is the end of every byte that went out, so a held tail is not
  -- taken as sent, and a resend that sends a byte for the first time moves it
  if RESENT_AFTER_BOUNDARY_PLAIN & has_record() then
    if trim then
      t := seq_of(trim_at);
    else
      t := seq_of(payload_end);
    end;
    if !resent | (RESEND_MOVES_NEXT_SEQ & !serial_ge(next_seq, t)) then
      next_seq := t;
    end;
  end;

  -- context entry
  if trim then
    slot_owner := OWNER_FLOW;
    slot_start := seq_of(trim_at);
    slot_end := seq_of(payload_end);
    context := CTX_SLOT;
  elsif mid_line then
    context := CTX_MID_LINE;
  else
    context := CTX_LINE_START;
  end;

  send_to_rx(m);
end;

procedure engine_pure_ack(offset: offset_t; ack_fin: boolean);
var
  m: segment_t;
begin
  -- A segment without payload leaves the context entry and the slot alone.
  undefine m;
  m.kind := SEG_DATA;
  m.seq := translate_seq(seq_of(offset));
  m.len := 0;
  m.ack_fin := ack_fin;
  send_to_rx(m);
end;

-- engine, acknowledgments of direction 0 carried by direction 1
function translate_ack(a: seq_t): seq_t;
var
  before_value: seq_t;
begin
  before_value := seq_add(a, change - delta_after);
  if (CHANGE_ZERO_TERM & change = 0) | seq_ge(before_value, boundary) then
    return seq_add(a, -delta_after);
  end;
  cover "ack: acknowledgment before the older boundary"
    !TWO_BOUNDARIES | (older_change != 0
                       & !seq_ge(seq_add(a, change + older_change - delta_after), older_boundary));
  if TWO_BOUNDARIES & older_change != 0
     & !seq_ge(seq_add(a, change + older_change - delta_after), older_boundary) then
    return seq_add(a, change + older_change - delta_after);
  else
    return seq_add(a, change - delta_after);
  end;
end;

-- sender rules
function max_offset(a: offset_t; b: offset_t): offset_t;
begin
  if a > b then return a; else return b; end;
end;

function edited_unacked(): boolean;
var
  found: boolean;
begin
  found := false;
  for l: line_t do
    if edited_line[l] & tx_una < line_end(l) then
      found := true;
    end;
  end;
  return found;
end;

function ends_field(k: seg_index_t): boolean;
var
  found: boolean;
begin
  found := false;
  for l: line_t do
    if is_field(l) & line_end(l) > seg_start(k) & line_end(l) <= seg_end(k) then
      found := true;
    end;
  end;
  return found;
end;

-- Data at or before an edit that is not the latest one.
function stale(first: offset_t): boolean;
var
  count: 0..NUM_LINES;
begin
  count := 0;
  for l: line_t do
    if edited_line[l] & line_first(l) >= first then
      count := count + 1;
    end;
  end;
  return count >= 2;
end;

function resend_allowed(first: offset_t; last_end: offset_t): boolean;
begin
  if GO_BACK_N & first != tx_una then
    return false;
  end;
  if !STALE_RESEND & stale(first) then
    return false;
  end;
  -- after a splice the sender resends the carried line whole
  if WHOLE_LINE_RESEND & spliced & first < line_end(2) & last_end > line_first(2)
     & (first > line_first(2) | last_end < line_end(2)) then
    return false;
  end;
  return true;
end;

rule "sender opens"
  tx_state = TX_CLOSED & to_rx_count < CHANNEL
==>
var
  m: segment_t;
begin
  engine_syn();
  undefine m;
  m.kind := SEG_SYN;
  m.seq := isn;
  m.len := 0;
  m.ack_fin := false;
  send_to_rx(m);
  tx_state := TX_SYN_SENT;
end;

rule "sender resends SYN"
  tx_state = TX_SYN_SENT & to_rx_count < CHANNEL
==>
var
  m: segment_t;
begin
  engine_syn();
  undefine m;
  m.kind := SEG_SYN;
  m.seq := isn;
  m.len := 0;
  m.ack_fin := false;
  send_to_rx(m);
end;

rule "sender sends next segment"
  tx_state = TX_OPEN & tx_next < NUM_SEGS & to_rx_count < CHANNEL
  & !(ONE_EDIT_IN_FLIGHT & ends_field(tx_next) & edited_unacked())
==>
begin
  engine_data(seg_start(tx_next), seg_end(tx_next) - seg_start(tx_next));
  tx_next := tx_next + 1;
end;

ruleset k: 0..NUM_SEGS-1 do
  rule "sender resends a segment"
    (tx_state = TX_OPEN | tx_state = TX_FIN_SENT) & k < tx_next & tx_una < seg_end(k)
    & to_rx_count < CHANNEL
    & resend_allowed(max_offset(tx_una, seg_start(k)), seg_end(k))
  ==>
  var
    first: offset_t;
  begin
    first := max_offset(tx_una, seg_start(k));
    engine_data(first, seg_end(k) - first);
  end;

  rule "sender resends a segment with the next one"
    (tx_state = TX_OPEN | tx_state = TX_FIN_SENT) & k + 1 < tx_next & tx_una < seg_end(k)
    & seg_end(k + 1) - max_offset(tx_una, seg_start(k)) <= MAX_RESEND
    & to_rx_count < CHANNEL
    & resend_allowed(max_offset(tx_una, seg_start(k)), seg_end(k + 1))
  ==>
  var
    first: offset_t;
  begin
    first := max_offset(tx_una, seg_start(k));
    engine_data(first, seg_end(k + 1) - first);
  end;
end;

rule "sender sends FIN"
  tx_state = TX_OPEN & tx_next = NUM_SEGS & to_rx_count < CHANNEL
==>
var
  m: segment_t;
begin
  undefine m;
  m.kind := SEG_FIN;
  m.seq := translate_seq(seq_of(FIN_OFFSET));
  m.len := 0;
  m.ack_fin := false;
  engine_release();
  send_to_rx(m);
  tx_state := TX_FIN_SENT;
end;

rule "sender resends FIN"
  tx_state = TX_FIN_SENT & tx_una <= FIN_OFFSET & to_rx_count < CHANNEL
==>
var
  m: segment_t;
begin
  undefine m;
  m.kind := SEG_FIN;
  m.seq := translate_seq(seq_of(FIN_OFFSET));
  m.len := 0;
  m.ack_fin := false;
  engine_release();
  send_to_rx(m);
end;

rule "sender resets"
  (tx_state = TX_OPEN | tx_state = TX_FIN_SENT) & to_rx_count < CHANNEL
==>
var
  m: segment_t;
  o: offset_t;
begin
  if tx_state = TX_FIN_SENT then
    o := FIN_OFFSET + 1;
  else
    o := seg_start(tx_next);
  end;
  undefine m;
  m.kind := SEG_RST;
  m.seq := translate_seq(seq_of(o));
  m.len := 0;
  m.ack_fin := false;
  engine_release();
  send_to_rx(m);
  tx_state := TX_RESET;
  undefine tx_una;
  undefine tx_next;
end;

-- replies pass the engine, which translates their ack, and reach the sender
rule "sender takes a reply"
  to_tx_count > 0
==>
var
  a: seq_t;
  o: 0..SEQ_SPACE-1;
begin
  a := translate_ack(to_tx[0].ack);
  o := offset_raw(a);

  switch to_tx[0].kind
  case REPLY_SYN_ACK:
    if tx_state = TX_SYN_SENT then
      assert o = 0 "message: SYN-ACK in SYN-SENT does not acknowledge the SYN";
      tx_state := TX_OPEN;
      tx_una := 0;
      tx_next := 0;
      if to_rx_count < CHANNEL then
        engine_pure_ack(0, false);
      end;
    elsif tx_state = TX_OPEN | tx_state = TX_FIN_SENT then
      -- A late SYN-ACK fails the host's sequence test, which answers with an ACK
      -- and ignores the acknowledgment number.
      cover "ack: late SYN-ACK after an edit" change != 0;
      assert !CHECK_SYNACK_ACK | o = 0 "ack: late SYN-ACK carries a translated ack other than the SYN's";
      if to_rx_count < CHANNEL then
        engine_pure_ack(tx_una, false);
      end;
    elsif tx_state != TX_DONE & tx_state != TX_RESET then
      error "message: SYN-ACK in an unexpected sender state";
    end;

  case REPLY_ACK:
    if tx_state = TX_OPEN | tx_state = TX_FIN_SENT then
      if o <= FIN_OFFSET + 1 then
        if tx_state = TX_OPEN then
          assert o <= seg_start(tx_next) "ack: acknowledgment of data not yet sent";
        end;
        assert !CHECK_ACK_HELD | o <= held_offset() "ack: acknowledgment of bytes the receiver does not hold";
        if o > tx_una then
          tx_una := o;
        end;
      else
        -- an old acknowledgment, folded to the top
        assert o >= SEQ_SPACE - 4 "ack: acknowledgment far outside the window";
      end;
    elsif tx_state = TX_SYN_SENT | tx_state = TX_CLOSED then
      error "message: ACK before the connection is open";
    end;

  case REPLY_FIN_ACK:
    if tx_state = TX_FIN_SENT | tx_state = TX_DONE then
      assert o = FIN_OFFSET + 1 "message: FIN-ACK that does not acknowledge the FIN";
      tx_una := FIN_OFFSET + 1;
      tx_state := TX_DONE;
      if to_rx_count < CHANNEL then
        engine_pure_ack(FIN_OFFSET + 1, true);
      end;
    elsif tx_state != TX_RESET then
      error "message: FIN-ACK before the sender's FIN";
    end;
  end;

  pop_to_tx();
end;

-- receiver rules
rule "receiver takes a segment"
  to_rx_count > 0
==>
var
  m: segment_t;
  ahead: 0..SEQ_SPACE-1;
  skip: 0..SEQ_SPACE-1;
begin
  m := to_rx[0];
  pop_to_rx();

  if rx_state = RX_CLOSED | rx_state = RX_RESET then
    return;
  end;

  if m.kind = SEG_SYN then
    if rx_state = RX_LISTEN then
      rx_state := RX_SYN_RCVD;
      rx_next := seq_add(m.seq, 1);
    elsif rx_state = RX_SYN_RCVD then
      assert seq_add(m.seq, 1) = rx_next "message: second SYN with another number";
    else
      error "message: SYN on an open connection";
    end;
    send_to_tx(REPLY_SYN_ACK, rx_next);
    return;
  end;

  if rx_state = RX_LISTEN then
    error "message: segment before the SYN";
  end;

  if m.kind = SEG_RST then
    cover "connection: reset reached the receiver" true;
    rx_state := RX_RESET;
    undefine rx_next;
    return;
  end;

  -- every segment after the SYN carries ACK
  if rx_state = RX_SYN_RCVD then
    rx_state := RX_OPEN;
  end;

  if rx_state = RX_LAST_ACK then
    if m.ack_fin then
      cover "connection: closed with every byte delivered" true;
      rx_state := RX_CLOSED;
      undefine rx_next;
    elsif m.kind = SEG_FIN | m.len > 0 then
      send_to_tx(REPLY_FIN_ACK, rx_next);
    end;
    return;
  end;

  ahead := (m.seq - rx_next + 2 * SEQ_SPACE) % SEQ_SPACE;
  if m.kind = SEG_FIN then
    if ahead = 0 then
      assert rx_line = NUM_LINES "data: FIN taken with bytes of the stream missing";
      rx_next := seq_add(rx_next, 1);
      rx_state := RX_LAST_ACK;
      send_to_tx(REPLY_FIN_ACK, rx_next);
    else
      send_to_tx(REPLY_ACK, rx_next);
    end;
    return;
  end;

  if m.len = 0 then
    return;
  end;

  -- take the bytes from rx_next on; a gap or a copy gets a duplicate ACK
  if ahead = 0 | (ahead >= HALF & ahead + m.len > SEQ_SPACE) then
    skip := (SEQ_SPACE - ahead) % SEQ_SPACE;
    for i: 0..MAX_OUT-1 do
      if i >= skip & i < m.len then
        receiver_take(m.data[i]);
        rx_next := seq_add(rx_next, 1);
      end;
    end;
  end;
  send_to_tx(REPLY_ACK, rx_next);
end;

rule "receiver resends SYN-ACK"
  rx_state = RX_SYN_RCVD
==>
begin
  send_to_tx(REPLY_SYN_ACK, rx_next);
end;

rule "receiver resends FIN"
  rx_state = RX_LAST_ACK
==>
begin
  send_to_tx(REPLY_FIN_ACK, rx_next);
end;

-- loss
ruleset i: 0..CHANNEL-1 do
  rule "segment lost"
    i < to_rx_count
  ==>
  begin
    for j: 0..CHANNEL-2 do
      if j >= i then
        to_rx[j] := to_rx[j + 1];
      end;
    end;
    undefine to_rx[CHANNEL - 1];
    to_rx_count := to_rx_count - 1;
  end;

  rule "reply lost"
    i < to_tx_count
  ==>
  begin
    for j: 0..CHANNEL-2 do
      if j >= i then
        to_tx[j] := to_tx[j + 1];
      end;
    end;
    undefine to_tx[CHANNEL - 1];
    to_tx_count := to_tx_count - 1;
  end;
end;

-- other flows and the age
rule "another flow takes the slot"
  slot_owner = OWNER_NONE
==>
begin
  slot_owner := OWNER_OTHER;
end;

rule "another flow frees the slot"
  slot_owner = OWNER_OTHER
==>
begin
  slot_owner := OWNER_NONE;
end;

rule "slot ages out"
  slot_owner = OWNER_FLOW
==>
begin
  cover "carry: slot aged out" true;
  free_slot();
  context := CTX_MID_LINE;
end;

-- Nothing is in flight and the receiver holds every byte that was sent.
function quiet(): boolean;
begin
  return to_rx_count = 0 & to_tx_count = 0 & tx_state = TX_OPEN & rx_state = RX_OPEN
         & tx_una = seg_start(tx_next) & held_offset() = tx_una;
end;

rule "another flow takes the record"
  RECORDS & RECORD_EVICTION & record_valid & (!QUIET_EVICTION | quiet())
==>
begin
  record_valid := false;
  older_change := 0;
  undefine older_boundary;
  undefine next_seq;
end;

ruleset first: 0..1 do
  ruleset last: 0..1 do
    ruleset start: ISN_FIRST..ISN_LAST do
      startstate "connection"
      begin
        change_first := 2 * first - 1;
        change_last := 2 * last - 1;
        isn := start;
        tx_state := TX_CLOSED;
        undefine tx_una;
        undefine tx_next;
        boundary := 0;
        delta_after := 0;
        change := 0;
        older_change := 0;
        undefine older_boundary;
        context := CTX_LINE_START;
        slot_owner := OWNER_NONE;
        undefine slot_start;
        undefine slot_end;
        undefine next_seq;
        record_valid := false;
        undefine to_rx;
        to_rx_count := 0;
        undefine to_tx;
        to_tx_count := 0;
        rx_state := RX_LISTEN;
        undefine rx_next;
        rx_line := 0;
        undefine rx_edited;
        rx_index := 0;
        undefine first_number;
        undefine number_byte;
        for l: line_t do
          edited_line[l] := false;
        end;
        spliced := false;
      end;
    end;
  end;
end;

invariant "slot: context entry and owner agree"
  (context = CTX_SLOT) = (slot_owner = OWNER_FLOW);

invariant "record: an older boundary only with a record"
  !RECORDS | record_valid | older_change = 0;

invariant "slot: range of one tail"
  slot_owner = OWNER_FLOW -> seq_add(slot_start, 1) = slot_end;

liveness "progress"
  !CHECK_PROGRESS | (tx_state = TX_DONE & rx_state = RX_CLOSED) | tx_state = TX_RESET;
