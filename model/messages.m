-- Reassembly of one context, as messages between the write path, valid store, scanner and drain

const
  LINE_BYTES : 2;
  RING : 8;
  ROW_BYTES : 4;
  STREAM : 11;
  SEGMENT_MAX : 2;
  WRITE_DEPTH : 2;
  DRAIN_DEPTH : 1;

  -- 1 queues a row read for every valid write into the head's row
  HEAD_ROW_FIX : 1;

  -- 1 allows a late duplicate to rewrite a byte that was drained since its window test
  LATE_DUPLICATE_RULE : 1;

  -- nonzero builds a known-bad variant (see the Makefile)
  FAULT : 0;

type
  seq_t : 0..STREAM;
  byte_t : 0..STREAM-1;
  position_t : 0..RING-1;
  offset_t : 0..ROW_BYTES-1;
  lap_t : 0..(STREAM-1)/RING;
  bit_t : 0..1;
  row_t : 0..(STREAM-1)/ROW_BYTES;
  length_t : 1..SEGMENT_MAX;

  -- kept bytes [first, last)
  range_t : record
    first : seq_t;
    last : seq_t;
  end;

  write_t : record
    first : seq_t;
    last : seq_t;
    at_head : boolean;
  end;

var
  -- context state
  drain_done : seq_t;
  drain_pick : seq_t;
  head : seq_t;

  -- storage
  bank : array [position_t] of lap_t;
  valid : array [position_t] of bit_t;

  -- write path
  write_count : 0..WRITE_DEPTH;
  writes : array [0..WRITE_DEPTH-1] of write_t;

  -- scanner
  mask_full : boolean;
  mask : range_t;
  scan_queued : boolean;
  scan_busy : boolean;
  scan_written : boolean;
  scan_row : row_t;
  scan_bits : array [offset_t] of bit_t;

  -- drain reads issued, oldest first
  read_count : 0..DRAIN_DEPTH;
  reads : array [0..DRAIN_DEPTH-1] of range_t;

  -- bytes written at least once, for the checks only
  received : array [byte_t] of boolean;

function lap(s : byte_t) : lap_t;
begin
  return s / RING;
end;

function parity(s : byte_t) : bit_t;
begin
  return (s / RING) % 2;
end;

function position(s : byte_t) : position_t;
begin
  return s % RING;
end;

function ring_row(s : byte_t) : 0..RING/ROW_BYTES-1;
begin
  return (s % RING) / ROW_BYTES;
end;

-- The sender sends only segments that hold a missing byte of the window, so
-- duplicates are those still in flight when their copy is sent.
function missing(first : byte_t; last : seq_t) : boolean;
begin
  return exists s : byte_t do s >= first & s < last & s >= drain_done & s < drain_done + RING & !received[s] end;
end;

-- A lane may take byte s when s is inside the window of completed drain reads.
-- With the late-duplicate rule it may also rewrite byte s after s was drained,
-- provided the position still holds s (no byte of the next lap has landed).
procedure check_ownership(s : byte_t);
begin
  if s >= drain_done & s < drain_done + RING then
    return;
  endif;
  if LATE_DUPLICATE_RULE = 1 & s < drain_done & !isundefined(bank[position(s)]) then
    if bank[position(s)] = lap(s) & received[s] then
      return;
    endif;
  endif;
  error "ownership: lane written outside its lap's window";
end;

-- sender, with the lookup, window test, trim and test against the live head
ruleset start : byte_t; length : length_t do
  rule "segment"
    write_count < WRITE_DEPTH & start + length <= STREAM & start + length > drain_done & start + 1 >= drain_done & start < drain_done + RING & missing(start, start + length)
  ==>
  var
    first : seq_t;
    last : seq_t;
    window_base : seq_t;
  begin
    window_base := drain_done;
    if FAULT = 1 then
      window_base := drain_pick;
    endif;

    first := start;
    if first < window_base then
      first := window_base;
    endif;
    last := start + length;
    if last > window_base + RING then
      last := window_base + RING;
    endif;

    if first < last then
      writes[write_count].first := first;
      writes[write_count].last := last;
      writes[write_count].at_head := first <= head & head < last;
      write_count := write_count + 1;
    endif;
  end;
end;

-- bank write (first and last line merged) and valid write, oldest first
rule "bank and valid write"
  write_count > 0 & (!writes[0].at_head | !mask_full)
==>
var
  line_first : seq_t;
  line_last : 0..STREAM+LINE_BYTES;
begin
  for s : byte_t do
    if s >= writes[0].first & s < writes[0].last then
      check_ownership(s);
      bank[position(s)] := lap(s);
      valid[position(s)] := parity(s);
      received[s] := true;
      if scan_busy & ring_row(s) = scan_row % (RING / ROW_BYTES) then
        scan_written := true;
      endif;
      if HEAD_ROW_FIX = 1 & head < STREAM then
        if ring_row(s) = ring_row(head) then
          scan_queued := true;
        endif;
      endif;
    endif;
  endfor;

  -- whole first and last line, trimmed lanes included
  if FAULT = 2 then
    line_first := writes[0].first - writes[0].first % LINE_BYTES;
    line_last := writes[0].last + (LINE_BYTES - writes[0].last % LINE_BYTES) % LINE_BYTES;
    for s : byte_t do
      if s >= line_first & s < line_last & (s < writes[0].first | s >= writes[0].last) then
        check_ownership(s);
        bank[position(s)] := lap(s);
      endif;
    endfor;
  endif;

  if writes[0].at_head then
    mask.first := writes[0].first;
    mask.last := writes[0].last;
    mask_full := true;
  endif;

  for i : 0..WRITE_DEPTH-2 do
    writes[i] := writes[i + 1];
  endfor;
  undefine writes[WRITE_DEPTH - 1];
  write_count := write_count - 1;
end;

-- head update from a write mask
rule "head from write mask"
  mask_full
==>
begin
  if head < mask.first then
    error "write mask ahead of the head";
  endif;
  if head < mask.last then
    head := mask.last;
    if head < STREAM then
      scan_queued := true;
    endif;
  endif;
  mask_full := false;
  undefine mask;
end;

-- row read of the head's row
rule "row read"
  scan_queued & !scan_busy & head < STREAM
==>
begin
  scan_row := head / ROW_BYTES;
  for o : offset_t do
    scan_bits[o] := valid[ring_row(head) * ROW_BYTES + o];
  endfor;
  scan_busy := true;
  scan_queued := false;
  scan_written := false;
end;

-- head update from the row, dropped when the head's row or lap has moved
rule "head from row"
  scan_busy
==>
var
  next : seq_t;
  row_end : 0..STREAM+ROW_BYTES;
begin
  if head / ROW_BYTES = scan_row | (FAULT = 3 & head < STREAM) then
    next := head;
    row_end := (head / ROW_BYTES + 1) * ROW_BYTES;
    while next < row_end & next < STREAM & (scan_bits[next % ROW_BYTES] = parity(next) | (FAULT = 4 & scan_bits[next % ROW_BYTES] = 0)) do
      next := next + 1;
    endwhile;
    head := next;
    if next = row_end then
      scan_queued := true;
    endif;
  endif;

  if scan_written then
    scan_queued := true;
  endif;

  scan_busy := false;
  scan_written := false;
  undefine scan_row;
  undefine scan_bits;
end;

-- drain pick, two lines at most
rule "drain pick"
  drain_pick < head & read_count < DRAIN_DEPTH
==>
var
  last : seq_t;
begin
  if drain_pick - drain_pick % LINE_BYTES + 2 * LINE_BYTES < head then
    last := drain_pick - drain_pick % LINE_BYTES + 2 * LINE_BYTES;
  else
    last := head;
  endif;
  reads[read_count].first := drain_pick;
  if FAULT = 5 then
    reads[read_count].first := drain_pick - drain_pick % LINE_BYTES;
  endif;
  reads[read_count].last := last;
  read_count := read_count + 1;
  drain_pick := last;
end;

-- drain bank read completes, oldest first
rule "drain read"
  read_count > 0
==>
begin
  if reads[0].first != drain_done then
    error "order: drain read does not continue the drained stream";
  endif;
  for s : byte_t do
    if s >= reads[0].first & s < reads[0].last then
      if isundefined(bank[position(s)]) then
        error "data: drained byte never written";
      endif;
      if bank[position(s)] != lap(s) then
        error "data: drained byte from another lap";
      endif;
    endif;
  endfor;
  drain_done := reads[0].last;

  for i : 0..DRAIN_DEPTH-1 do
    if i < DRAIN_DEPTH-1 then
      reads[i] := reads[i + 1];
    endif;
  endfor;
  undefine reads[DRAIN_DEPTH - 1];
  read_count := read_count - 1;
end;

-- keeps the finished state from counting as a deadlock
rule "finished"
  drain_done = STREAM
==>
begin
end;

startstate
begin
  drain_done := 0;
  drain_pick := 0;
  head := 0;

  -- scrubbed to the complement of lap 0's parity, data unknown
  undefine bank;
  for p : position_t do
    valid[p] := 1;
  endfor;

  write_count := 0;
  undefine writes;
  mask_full := false;
  undefine mask;
  scan_queued := false;
  scan_busy := false;
  scan_written := false;
  undefine scan_row;
  undefine scan_bits;
  read_count := 0;
  undefine reads;
  for s : byte_t do
    received[s] := false;
  endfor;
end;

invariant "deadlock: the byte at the head is in and nothing moves"
  !(write_count = 0 & !mask_full & !scan_queued & !scan_busy & head < STREAM & received[head]);

invariant "order: drain pointers behind the head"
  drain_done <= drain_pick & drain_pick <= head;

invariant "data: head passes received bytes only"
  forall s : byte_t do s < head -> received[s] end;
