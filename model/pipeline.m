-- Write path, scanner and drain of one context, one rule per clk_core cycle

const
  LINE_BYTES : 2;
  BEAT_BYTES : 2;
  LINES : 4;
  RING : 8;
  ROW_BYTES : 4;
  BANKS : 2;
  STREAM : 10;
  SEGMENT_MAX : 3;
  SEGMENTS : 4;

  -- 1 queues a row read for every valid write into the head's row
  HEAD_ROW_FIX : 1;

  -- 1 limits a beat's write mask to the bytes that its own bank write carries
  WRITTEN_MASK_FIX : 1;

  -- 1 allows a late duplicate to rewrite a byte that was drained since its window test
  LATE_DUPLICATE_RULE : 1;

  -- nonzero builds a known-bad variant (see the Makefile)
  FAULT : 0;

  NONE : (STREAM-1)/RING + 1;

type
  seq_t : 0..STREAM;
  byte_t : 0..STREAM-1;
  line_t : 0..LINES-1;
  lane_t : 0..LINE_BYTES-1;
  bank_t : 0..BANKS-1;
  offset_t : 0..ROW_BYTES-1;
  tag_t : 0..NONE;
  bit_t : 0..1;
  row_t : 0..(STREAM-1)/ROW_BYTES;
  length_t : 1..SEGMENT_MAX;

  -- one ingress beat, bytes [first, last) before trimming
  beat_t : record
    full : boolean;
    first : seq_t;
    last : seq_t;
    segment_first : boolean;
    segment_last : seq_t;
    kept_first : seq_t;
    kept_last : seq_t;
    to_head : boolean;
    merge_low : tag_t;
    merge_high : tag_t;
  end;

  pick_t : record
    full : boolean;
    first : seq_t;
    last : seq_t;
  end;

  row_register_t : record
    full : boolean;
    row : row_t;
    bits : array [offset_t] of bit_t;
    written : boolean;
  end;

var
  -- sender
  segments_left : 0..SEGMENTS;
  sending : boolean;
  send_next : seq_t;
  send_end : seq_t;

  -- write path, edges 3 to 5, and the window latched at a segment's first beat
  stage : array [3..5] of beat_t;
  window_first : seq_t;
  window_last : seq_t;

  -- scanner update stage and row read register
  head : seq_t;
  scan_queued : boolean;
  row_register : row_register_t;

  -- drain
  drain_pick : seq_t;
  drain_done : seq_t;
  drain_address : pick_t;
  drain_read : pick_t;

  -- storage
  bank : array [line_t] of array [lane_t] of tag_t;
  valid : array [line_t] of array [lane_t] of bit_t;

  -- bytes written at least once, for the checks only
  received : array [byte_t] of boolean;

function lap(s : byte_t) : tag_t;
begin
  return s / RING;
end;

function parity(s : byte_t) : bit_t;
begin
  return (s / RING) % 2;
end;

function line_of(s : byte_t) : line_t;
begin
  return (s % RING) / LINE_BYTES;
end;

function lane_of(s : byte_t) : lane_t;
begin
  return s % LINE_BYTES;
end;

function ring_row(s : byte_t) : 0..RING/ROW_BYTES-1;
begin
  return (s % RING) / ROW_BYTES;
end;

function line_row(l : line_t) : 0..RING/ROW_BYTES-1;
begin
  return l * LINE_BYTES / ROW_BYTES;
end;

function in_window(s : byte_t) : boolean;
begin
  return s >= drain_done & s < drain_done + RING;
end;

-- kept bytes of a beat
function kept_first(var b : beat_t) : seq_t;
begin
  if b.first > b.kept_first then return b.first; else return b.kept_first; endif;
end;

function kept_last(var b : beat_t) : seq_t;
begin
  if b.last < b.kept_last then return b.last; else return b.kept_last; endif;
end;

function keeps(var b : beat_t) : boolean;
begin
  return b.full & kept_first(b) < kept_last(b);
end;

-- A line is written by the beat that holds its last kept byte. The bytes of a
-- line before that beat wait in the carry register.
function line_last(var b : beat_t; s : byte_t) : boolean;
begin
  return s % LINE_BYTES = LINE_BYTES - 1 | s + 1 = b.kept_last;
end;

function writes_byte(var b : beat_t; s : byte_t) : boolean;
var
  last_byte : seq_t;
begin
  if !keeps(b) then
    return false;
  endif;
  if s < b.kept_first | s >= b.kept_last then
    return false;
  endif;
  last_byte := s - s % LINE_BYTES + LINE_BYTES - 1;
  if last_byte >= b.kept_last then
    last_byte := b.kept_last - 1;
  endif;
  return last_byte >= kept_first(b) & last_byte < kept_last(b);
end;

-- byte of lane x of line l in the beat's write, STREAM when the lane is not kept
function lane_byte(var b : beat_t; l : line_t; x : lane_t) : seq_t;
var
  s : seq_t;
begin
  if !keeps(b) then
    return STREAM;
  endif;
  for i : 0..BEAT_BYTES-1 do
    if kept_first(b) + i < kept_last(b) then
      s := kept_first(b) + i;
      if line_of(s) = l & line_last(b, s) then
        if s - s % LINE_BYTES + x >= b.kept_first & s - s % LINE_BYTES + x <= s then
          return s - s % LINE_BYTES + x;
        endif;
        return STREAM;
      endif;
    endif;
  endfor;
  return STREAM;
end;

function writes_line(var b : beat_t; l : line_t) : boolean;
var
  s : seq_t;
begin
  if !keeps(b) then
    return false;
  endif;
  for i : 0..BEAT_BYTES-1 do
    if kept_first(b) + i < kept_last(b) then
      s := kept_first(b) + i;
      if line_of(s) = l & line_last(b, s) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function writes_bank(var b : beat_t; k : bank_t) : boolean;
var
  s : seq_t;
begin
  if !keeps(b) then
    return false;
  endif;
  for i : 0..BEAT_BYTES-1 do
    if kept_first(b) + i < kept_last(b) then
      s := kept_first(b) + i;
      if line_of(s) % BANKS = k & line_last(b, s) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A written line's lanes outside the kept range come from the merge read:
-- the low lane of the first kept line, the high lane of the last.
function written_tag(var b : beat_t; l : line_t; x : lane_t) : tag_t;
begin
  if lane_byte(b, l, x) < STREAM then
    return lap(lane_byte(b, l, x));
  endif;
  if x = 0 then
    return b.merge_low;
  endif;
  return b.merge_high;
end;

function merges_low(var b : beat_t) : boolean;
begin
  return keeps(b) & b.kept_first % LINE_BYTES != 0 & writes_byte(b, b.kept_first);
end;

function merges_high(var b : beat_t) : boolean;
begin
  return keeps(b) & b.kept_last % LINE_BYTES != 0 & writes_byte(b, b.kept_last - 1);
end;

function merge_line(var b : beat_t; l : line_t) : boolean;
begin
  return (merges_low(b) & line_of(b.kept_first) = l) | (merges_high(b) & line_of(b.kept_last - 1) = l);
end;

-- bytes whose valid bits the beat's write mask covers
function mask_first(var b : beat_t) : seq_t;
var
  s : seq_t;
begin
  if WRITTEN_MASK_FIX = 0 then
    return kept_first(b);
  endif;
  for i : 0..BEAT_BYTES-1 do
    if kept_first(b) + i < kept_last(b) then
      s := kept_first(b) + i;
      if line_last(b, s) then
        if s - s % LINE_BYTES < b.kept_first then
          return b.kept_first;
        endif;
        return s - s % LINE_BYTES;
      endif;
    endif;
  endfor;
  return kept_last(b);
end;

function mask_last(var b : beat_t) : seq_t;
var
  l : seq_t;
begin
  if WRITTEN_MASK_FIX = 0 then
    return kept_last(b);
  endif;
  l := mask_first(b);
  for i : 0..BEAT_BYTES-1 do
    if kept_first(b) + i < kept_last(b) then
      if line_last(b, kept_first(b) + i) then
        l := kept_first(b) + i + 1;
      endif;
    endif;
  endfor;
  return l;
end;

function missing(first : seq_t; last : seq_t) : boolean;
begin
  return exists s : byte_t do s >= first & s < last & in_window(s) & !received[s] end;
end;

-- A lane may take byte s when s is inside the window of completed drain reads.
-- With the late-duplicate rule it may also rewrite byte s after s was drained,
-- provided the lane still holds s.
procedure check_ownership(s : byte_t);
begin
  if in_window(s) then
    return;
  endif;
  if LATE_DUPLICATE_RULE = 1 & s < drain_done & bank[line_of(s)][lane_of(s)] = lap(s) & received[s] then
    return;
  endif;
  error "ownership: bank lane written outside the window of completed drain reads";
end;

-- one clk_core cycle, with an ingress beat offered or not
procedure clock(offered : boolean; beat_first : seq_t; beat_last : seq_t; segment_last : seq_t);
var
  hold : boolean;
  write_beat : beat_t;
  merge_beat : beat_t;
  window_beat : beat_t;
  live_head : seq_t;
  new_head : seq_t;
  row_end : 0..STREAM+ROW_BYTES;
  queue : boolean;
  mask_taken : boolean;
  next_row : row_register_t;
  pick : pick_t;
  busy : array [bank_t] of boolean;
  merge_read : array [bank_t] of boolean;
  tag : tag_t;
  line_a : line_t;
  line_b : line_t;
begin
  write_beat := stage[5];
  merge_beat := stage[3];
  window_beat.full := offered;
  if offered then
    window_beat.first := beat_first;
    window_beat.last := beat_last;
    window_beat.segment_first := !sending;
    window_beat.segment_last := segment_last;
  endif;
  queue := false;

  -- merge reads at edge 3, forwarded from the writes at edges 4 and 5
  hold := false;
  for l : line_t do
    if merge_line(merge_beat, l) & !writes_line(stage[4], l) & !writes_line(write_beat, l) then
      if writes_bank(write_beat, l % BANKS) then
        hold := true;
      endif;
      if drain_read.full & FAULT != 3 then
        for s : byte_t do
          if s >= drain_read.first & s < drain_read.last & line_of(s) % BANKS = l % BANKS then
            hold := true;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  for k : bank_t do
    merge_read[k] := false;
  endfor;
  for l : line_t do
    if !hold & merge_line(merge_beat, l) & !writes_line(stage[4], l) & !writes_line(write_beat, l) then
      merge_read[l % BANKS] := true;
    endif;
  endfor;

  if !hold & keeps(merge_beat) then
    for l : line_t do
      if merge_line(merge_beat, l) then
        for x : lane_t do
          if (x = 0 & merges_low(merge_beat) & line_of(merge_beat.kept_first) = l) | (x = LINE_BYTES - 1 & merges_high(merge_beat) & line_of(merge_beat.kept_last - 1) = l) then
            tag := bank[l][x];
            if writes_line(write_beat, l) & FAULT != 2 then
              tag := written_tag(write_beat, l, x);
            endif;
            if writes_line(stage[4], l) & FAULT != 2 then
              tag := written_tag(stage[4], l, x);
            endif;
            if x = 0 then
              merge_beat.merge_low := tag;
            else
              merge_beat.merge_high := tag;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  -- head update stage: a write mask from edge 3 takes it before a row
  new_head := head;
  mask_taken := false;
  if !hold & keeps(merge_beat) & merge_beat.to_head then
    mask_taken := true;
    if head < mask_first(merge_beat) then
      error "write mask ahead of the head";
    endif;
    if head < mask_last(merge_beat) then
      new_head := mask_last(merge_beat);
      queue := true;
    endif;
  endif;

  if row_register.full then
    if mask_taken then
      queue := true;
    elsif head / ROW_BYTES = row_register.row | FAULT = 4 then
      row_end := (head / ROW_BYTES + 1) * ROW_BYTES;
      while new_head < row_end & new_head < STREAM & row_register.bits[new_head % ROW_BYTES] = parity(new_head) do
        new_head := new_head + 1;
      endwhile;
      if new_head = row_end then
        queue := true;
      endif;
    endif;
    if row_register.written then
      queue := true;
    endif;
  endif;

  -- window test at edge 2, latched at a segment's first beat, and the test
  -- against the live head, forwarded from this cycle's write mask
  if !hold & window_beat.full then
    if window_beat.segment_first then
      window_first := window_beat.first;
      if window_first < drain_done then
        window_first := drain_done;
      endif;
      if window_beat.segment_last < drain_done + RING then
        window_last := window_beat.segment_last;
      else
        window_last := drain_done + RING;
      endif;
      if FAULT = 1 then
        window_last := window_beat.segment_last;
      endif;
    endif;
    window_beat.kept_first := window_first;
    window_beat.kept_last := window_last;
    if mask_taken then
      live_head := new_head;
    else
      live_head := head;
    endif;
    window_beat.to_head := keeps(window_beat) & mask_first(window_beat) <= live_head & live_head < mask_last(window_beat);
    if window_beat.last = window_beat.segment_last then
      undefine window_first;
      undefine window_last;
    endif;
    undefine window_beat.segment_first;
    undefine window_beat.segment_last;
    if !keeps(window_beat) then
      undefine window_beat;
      window_beat.full := false;
    endif;
  endif;

  -- row read from the queue, with the bits before this cycle's write
  next_row.full := false;
  if scan_queued & head < STREAM then
    next_row.full := true;
    next_row.row := head / ROW_BYTES;
    for o : offset_t do
      next_row.bits[o] := valid[(ring_row(head) * ROW_BYTES + o) / LINE_BYTES][o % LINE_BYTES];
    endfor;
    next_row.written := false;
  endif;

  -- drain pick at edge 4, avoiding the banks written two cycles on and every
  -- merge bank already known
  pick.full := false;
  if drain_pick < head then
    for k : bank_t do
      busy[k] := writes_bank(merge_beat, k);
      for l : line_t do
        if l % BANKS = k & (merge_line(merge_beat, l) | (!hold & merge_line(window_beat, l))) then
          busy[k] := true;
        endif;
      endfor;
    endfor;
    line_a := line_of(drain_pick);
    line_b := (line_a + 1) % LINES;
    if !busy[line_a % BANKS] | FAULT = 5 then
      pick.full := true;
      pick.first := drain_pick;
      if drain_pick - drain_pick % LINE_BYTES + LINE_BYTES >= head then
        pick.last := head;
      elsif busy[line_b % BANKS] | line_b % BANKS = line_a % BANKS then
        pick.last := drain_pick - drain_pick % LINE_BYTES + LINE_BYTES;
      elsif drain_pick - drain_pick % LINE_BYTES + 2 * LINE_BYTES >= head then
        pick.last := head;
      else
        pick.last := drain_pick - drain_pick % LINE_BYTES + 2 * LINE_BYTES;
      endif;
      drain_pick := pick.last;
    endif;
  endif;

  -- bank and valid write at edge 5
  for l : line_t do
    if writes_line(write_beat, l) then
      for x : lane_t do
        tag := written_tag(write_beat, l, x);
        if lane_byte(write_beat, l, x) < STREAM then
          check_ownership(lane_byte(write_beat, l, x));
          valid[l][x] := parity(lane_byte(write_beat, l, x));
          received[lane_byte(write_beat, l, x)] := true;
        elsif tag != bank[l][x] then
          error "data: merged lane written back with a stale value";
        endif;
        bank[l][x] := tag;
      endfor;
      if row_register.full & line_row(l) = row_register.row % (RING / ROW_BYTES) then
        queue := true;
      endif;
      if next_row.full & line_row(l) = next_row.row % (RING / ROW_BYTES) then
        next_row.written := true;
      endif;
      if HEAD_ROW_FIX = 1 & new_head < STREAM then
        if line_row(l) = ring_row(new_head) then
          queue := true;
        endif;
      endif;
    endif;
  endfor;

  -- the head entering a new row queues it
  if HEAD_ROW_FIX = 1 & new_head < STREAM & new_head / ROW_BYTES != head / ROW_BYTES then
    queue := true;
  endif;

  -- drain bank read at edge 6
  if drain_read.full then
    if drain_read.first != drain_done then
      error "order: drain read does not continue the drained stream";
    endif;
    for s : byte_t do
      if s >= drain_read.first & s < drain_read.last then
        if writes_bank(write_beat, line_of(s) % BANKS) then
          error "bank conflict: drain read meets a write";
        endif;
        if merge_read[line_of(s) % BANKS] then
          error "bank conflict: drain read meets a merge read";
        endif;
        if bank[line_of(s)][lane_of(s)] = NONE then
          error "data: drained byte never written";
        endif;
        if bank[line_of(s)][lane_of(s)] != lap(s) then
          error "data: drained byte from another lap";
        endif;
      endif;
    endfor;
    drain_done := drain_read.last;
  endif;

  -- pipeline advance
  drain_read := drain_address;
  if pick.full then
    drain_address := pick;
  else
    drain_address.full := false;
    undefine drain_address.first;
    undefine drain_address.last;
  endif;
  stage[5] := stage[4];
  if hold then
    stage[4].full := false;
    undefine stage[4];
    stage[4].full := false;
  else
    stage[4] := merge_beat;
    undefine stage[4].to_head;
    stage[3] := window_beat;
    if offered & !sending then
      segments_left := segments_left - 1;
    endif;
    if offered then
      if beat_last = segment_last then
        sending := false;
        undefine send_next;
        undefine send_end;
      else
        sending := true;
        send_next := beat_last;
        send_end := segment_last;
      endif;
    endif;
  endif;
  if stage[5].full & !keeps(stage[5]) then
    undefine stage[5];
    stage[5].full := false;
  endif;

  head := new_head;
  scan_queued := (scan_queued & !next_row.full) | queue;
  if head = STREAM then
    scan_queued := false;
  endif;
  row_register := next_row;
  if !row_register.full then
    undefine row_register;
    row_register.full := false;
  endif;
end;

-- ingress: nothing offered this cycle
rule "idle"
  true
==>
begin
  clock(false, 0, 0, 0);
end;

-- ingress: next beat of the segment in progress
rule "beat"
  sending
==>
begin
  if send_next + BEAT_BYTES < send_end then
    clock(true, send_next, send_next + BEAT_BYTES, send_end);
  else
    clock(true, send_next, send_end, send_end);
  endif;
end;

-- ingress: first beat of a new segment
ruleset start : byte_t; length : length_t do
  rule "segment"
    !sending & segments_left > 0 & start + length <= STREAM & start + 1 >= drain_done & start < drain_done + RING & missing(start, start + length)
  ==>
  begin
    if length > BEAT_BYTES then
      clock(true, start, start + BEAT_BYTES, start + length);
    else
      clock(true, start, start + length, start + length);
    endif;
  end;
end;

startstate
begin
  segments_left := SEGMENTS;
  sending := false;
  undefine send_next;
  undefine send_end;
  for k : 3..5 do
    undefine stage[k];
    stage[k].full := false;
  endfor;
  undefine window_first;
  undefine window_last;
  head := 0;
  scan_queued := false;
  undefine row_register;
  row_register.full := false;
  drain_pick := 0;
  drain_done := 0;
  undefine drain_address;
  drain_address.full := false;
  undefine drain_read;
  drain_read.full := false;

  -- scrubbed to the complement of lap 0's parity, data unknown
  for l : line_t do
    for x : lane_t do
      bank[l][x] := NONE;
      valid[l][x] := 1;
    endfor;
  endfor;
  for s : byte_t do
    received[s] := false;
  endfor;
end;

invariant "order: drain pointers behind the head"
  drain_done <= drain_pick & drain_pick <= head;

invariant "deadlock: the byte at the head is in and nothing moves"
  !(!sending & !stage[3].full & !stage[4].full & !stage[5].full & !scan_queued & !row_register.full & head < STREAM & received[head]);

invariant "deadlock: every byte of the window is in and nothing moves"
  !(!sending & !stage[3].full & !stage[4].full & !stage[5].full & !scan_queued & !row_register.full & !drain_address.full & !drain_read.full & drain_pick = head & drain_done < STREAM & !missing(0, STREAM));
