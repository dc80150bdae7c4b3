-- sizes are in dwords: a slot of 64 holds 8 lines of 8, line l in bank
-- l mod 4, and a burst is half a slot
const
  CHANNELS : 2;
  SLOTS : 4;
  LINES : 8;
  LINE : 8;
  SLOT : 64;
  HALF : 32;
  BOUNDARY : 16;
  RING : 6;
  QUEUE : 4;
  FREES : 4;
  SHAPES : 3;
  CONFIGS : 9;
  MUTANT : 0;

type
  channel_t : 0..CHANNELS-1;
  slot_t : 0..SLOTS-1;
  line_t : 0..LINES-1;
  dword_t : 0..SLOT;
  offset_t : 0..SLOT-1;
  length_t : 0..2*SLOT;
  shape_t : 0..SHAPES-1;
  age_t : 0..7;

  info_r : record
    present : boolean;
    slot : slot_t;
    offset : offset_t;
    last : offset_t;
    eop : boolean;
    fill : line_t;
    done : boolean;
    bad : boolean;
    tail : boolean;
    next : slot_t;
  end;

  beat_r : record
    valid : boolean;
    slot : slot_t;
    first : boolean;
    last : boolean;
    low : dword_t;
    high : dword_t;
    stop : dword_t;
    failed : boolean;
    age : age_t;
  end;

  entry_r : record
    fill : boolean;
    write : boolean;
    two : boolean;
    slot : slot_t;
    line : line_t;
    filled : dword_t;
    done : boolean;
    bad : boolean;
    held : boolean;
    age : age_t;
  end;

  event_r : record
    valid : boolean;
    slot : slot_t;
    filled : dword_t;
    done : boolean;
    bad : boolean;
    held : boolean;
    age : age_t;
  end;

  grant_r : record
    channel : channel_t;
    slot_a : slot_t;
    slot_b : slot_t;
    offset : offset_t;
    dwords : 1..HALF;
    beats : 1..HALF/LINE;
    sop : boolean;
    eop : boolean;
    bad : boolean;
    free_a : boolean;
    free_b : boolean;
  end;

var
  config : 0..CONFIGS-1;

  -- issuer and completer
  allocated : array[slot_t] of boolean;
  issued : boolean;
  issue_packet : array[channel_t] of shape_t;
  issue_block : array[channel_t] of 0..1;
  open : array[slot_t] of boolean;
  sent : array[slot_t] of dword_t;
  current : 0..SLOTS;
  current_end : dword_t;

  -- what each slot holds, and each channel's slots in issue order
  holder : array[slot_t] of channel_t;
  packet : array[slot_t] of shape_t;
  block : array[slot_t] of 0..1;
  order : array[channel_t] of array[0..SLOTS-1] of slot_t;
  listed : array[channel_t] of 0..SLOTS;
  position : array[channel_t] of length_t;

  -- completion path
  input : beat_r;
  decoded : beat_r;
  aligned : beat_r;
  expected : array[slot_t] of dword_t;
  outstanding : array[slot_t] of boolean;
  failed : array[slot_t] of boolean;
  ring : array[0..RING-1] of entry_r;
  count : 0..RING;
  fill_event : event_r;
  reached : array[slot_t] of dword_t;
  written : array[slot_t] of array[line_t] of boolean;
  pending : array[slot_t] of array[line_t] of boolean;

  -- scheduler slot table
  slot_owner : array[slot_t] of channel_t;
  slot_offset : array[slot_t] of offset_t;
  slot_last : array[slot_t] of offset_t;
  slot_eop : array[slot_t] of boolean;
  slot_next : array[slot_t] of slot_t;
  slot_head : array[slot_t] of boolean;
  slot_second : array[slot_t] of boolean;
  slot_tail : array[slot_t] of boolean;
  slot_fill : array[slot_t] of line_t;
  slot_done : array[slot_t] of boolean;
  slot_bad : array[slot_t] of boolean;

  -- scheduler channel state
  chan_upper : array[channel_t] of boolean;
  chan_start : array[channel_t] of boolean;
  chan_ready : array[channel_t] of boolean;
  chan_dirty : array[channel_t] of boolean;

  -- operation pipeline
  s1_valid : boolean;
  s1_grant : boolean;
  s1_chained : boolean;
  s1_channel : channel_t;
  s1_owned : array[slot_t] of boolean;
  s1_jump : boolean;
  s2_valid : boolean;
  op_grant : boolean;
  op_chained : boolean;
  op_channel : channel_t;
  op_upper : boolean;
  op_start : boolean;
  op_ready : boolean;
  op_skipped : boolean;
  op_moved : boolean;
  op_rehead : boolean;
  op_ends_in_b : boolean;
  op_jump : boolean;
  a : info_r;
  b : info_r;

  link : boolean;
  link_channel : channel_t;
  link_slot : slot_t;
  late_link : boolean;
  late_slot : slot_t;

  grant_last : channel_t;
  eval_last : channel_t;
  grant_credits : 0..QUEUE;
  queue : array[0..QUEUE-1] of grant_r;
  queued : 0..QUEUE;
  slot_free_valid : boolean;
  slot_free_slot : slot_t;

  -- segmenter
  burst_active : boolean;
  active : grant_r;
  active_lines : 1..HALF/LINE+1;
  beat : 0..HALF/LINE-1;
  next_line : 0..2*LINES-1;
  read_need : boolean;
  read_line0 : 0..SLOTS*LINES-1;
  read_line1 : 0..SLOTS*LINES-1;
  read_two : boolean;
  frees : array[0..FREES-1] of slot_t;
  free_count : 0..FREES;

-- configurations: each channel sends its packet shapes in turn, listed in
-- the models chapter of the documentation

function shape_count(c : channel_t) : 0..SHAPES;
begin
  switch config
    case 0: return 1;
    case 3: return 1;
    case 5: if c = 0 then return 3; else return 0; endif;
    case 6: return 1;
    case 7: if c = 0 then return 3; else return 0; endif;
    case 8: if c = 0 then return 2; else return 0; endif;
    else if c = 0 then return 1; else return 0; endif;
  endswitch;
end;

function credit(c : channel_t) : 0..SLOTS;
begin
  switch config
    case 0: return 1;
    case 1: if c = 0 then return 2; else return 0; endif;
    case 2: if c = 0 then return 3; else return 0; endif;
    case 3: return 1;
    case 4: if c = 0 then return 2; else return 0; endif;
    case 6: if c = 0 then return 2; else return 1; endif;
    case 8: if c = 0 then return 3; else return 0; endif;
    else if c = 0 then return 4; else return 0; endif;
  endswitch;
end;

-- failed and split completions are left out of configurations 5 to 8
function may_fail() : boolean;
begin
  return config < 5;
end;

function may_split() : boolean;
begin
  return config < 5;
end;

-- the write ring holds five beats, which never fill at this size, so
-- configurations 0 and 6 run it with two
function ring_depth() : 3..RING;
begin
  if config = 0 | config = 6 then return 3; endif;
  return RING;
end;

-- the issuer takes a free slot at once where link timing is not exercised
function eager() : boolean;
begin
  return config = 0 | config = 3 | config = 6 | config = 7 | config = 8;
end;

-- the completer answers reads in issue order where their order is not exercised
function in_order(s : slot_t) : boolean;
begin
  if config != 5 then return true; endif;
  for i := 0 to SLOTS - 1 do
    if i < listed[holder[s]] then
      if open[order[holder[s]][i]] then return order[holder[s]][i] = s; endif;
    endif;
  endfor;
  return true;
end;

function packet_start(c : channel_t; p : shape_t) : offset_t;
begin
  switch config
    case 0: if c = 0 then return 0; else return 6; endif;
    case 1: if c = 0 then return 60; else return 6; endif;
    case 2: if c = 0 then return 6; else return 0; endif;
    case 3: if c = 0 then return 2; else return 5; endif;
    case 4: return 4;
    case 6: if c = 0 then return 0; else return 6; endif;
    case 7: if p = 2 then return 56; else return 40; endif;
    case 8: if p = 0 then return 8; else return 0; endif;
    else
      switch p
        case 0: return 56;
        case 1: return 0;
        else return 8;
      endswitch;
  endswitch;
end;

function packet_length(c : channel_t; p : shape_t) : length_t;
begin
  switch config
    case 0: if c = 0 then return 12; else return 4; endif;
    case 1: if c = 0 then return 40; else return 4; endif;
    case 2: if c = 0 then return 4; else return 12; endif;
    case 3: if c = 0 then return 34; else return 35; endif;
    case 4: return 88;
    case 6: return 12;
    case 7: if p = 2 then return 12; else return 40; endif;
    case 8: if p = 0 then return 64; else return 4; endif;
    else if p = 0 then return 12; else return 4; endif;
  endswitch;
end;

function blocks(c : channel_t; p : shape_t) : 1..2;
begin
  return (packet_start(c, p) + packet_length(c, p) + SLOT - 1) / SLOT;
end;

function request_start(s : slot_t) : offset_t;
begin
  if block[s] = 0 then return packet_start(holder[s], packet[s]); endif;
  return 0;
end;

function request_end(s : slot_t) : dword_t;
begin
  if block[s] + 1 = blocks(holder[s], packet[s]) then
    return packet_start(holder[s], packet[s]) + packet_length(holder[s], packet[s]) - SLOT * block[s];
  endif;
  return SLOT;
end;

-- lines a burst needs up to a dword end
function lines(stop : 0..2*SLOT) : 0..2*LINES;
begin
  if MUTANT = 13 then return stop / LINE; endif;
  return (stop + LINE - 1) / LINE;
end;

function holds(c : channel_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if allocated[s] & holder[s] = c then n := n + 1; endif;
  endfor;
  return n;
end;

-- The RTL keeps a released slot's table fields until the slot is issued
-- again. They are cleared here to keep the state count down.
procedure release(s : slot_t);
begin
  allocated[s] := false;
  undefine holder[s];
  undefine packet[s];
  undefine block[s];
  sent[s] := 0;
  expected[s] := 0;
  failed[s] := false;
  reached[s] := 0;
  for l : line_t do
    written[s][l] := false;
    pending[s][l] := false;
  endfor;
  slot_owner[s] := 0;
  slot_offset[s] := 0;
  slot_last[s] := 0;
  slot_eop[s] := false;
  slot_next[s] := 0;
  slot_fill[s] := 0;
  slot_done[s] := false;
  slot_bad[s] := false;
end;

function line_ready(s : slot_t; l : line_t) : boolean;
begin
  return written[s][l] | (failed[s] & !pending[s][l]);
end;

-- every line of a burst is written, or lies in a failed slot with no write pending
function burst_written(sa : slot_t; sb : slot_t; offset : offset_t; dwords : 1..HALF) : boolean;
var stop : 0..2*SLOT;
begin
  stop := offset + dwords;
  for l : line_t do
    if l * LINE < stop & offset < (l + 1) * LINE & !line_ready(sa, l) then return false; endif;
    if l * LINE + SLOT < stop & !line_ready(sb, l) then return false; endif;
  endfor;
  return true;
end;

-- the channel's next burst has all its data
function next_written(c : channel_t) : boolean;
var sa : slot_t; start : 0..2*SLOT; offset : offset_t; dwords : 0..2*SLOT;
begin
  if listed[c] = 0 then return false; endif;
  sa := order[c][0];
  start := packet_start(c, packet[sa]) + position[c];
  offset := start % SLOT;
  dwords := packet_length(c, packet[sa]) - position[c];
  if dwords > HALF then dwords := HALF; endif;
  if offset + dwords > SLOT then
    if listed[c] < 2 then return false; endif;
    return burst_written(sa, order[c][1], offset, dwords);
  endif;
  return burst_written(sa, sa, offset, dwords);
end;

procedure clear_info(var i : info_r);
begin
  i.present := false;
  i.slot := 0;
  i.offset := 0;
  i.last := 0;
  i.eop := false;
  i.fill := 0;
  i.done := false;
  i.bad := false;
  i.tail := false;
  i.next := 0;
end;

procedure read_info(var i : info_r; s : slot_t);
begin
  i.present := true;
  i.slot := s;
  i.offset := slot_offset[s];
  i.last := slot_last[s];
  i.eop := slot_eop[s];
  i.fill := slot_fill[s];
  i.done := slot_done[s];
  i.bad := slot_bad[s];
  i.tail := slot_tail[s];
  i.next := slot_next[s];
end;

function in_pipeline(c : channel_t) : boolean;
begin
  if s1_valid then
    if s1_channel = c then return true; endif;
  endif;
  if s2_valid then
    if op_channel = c then return true; endif;
  endif;
  return false;
end;

function owns(c : channel_t; s : slot_t) : boolean;
begin
  if allocated[s] then return holder[s] = c; endif;
  return false;
end;

-- a beat or group of one of the channel's slots is still on its way to the scheduler
function in_flight(c : channel_t) : boolean;
begin
  if input.valid & owns(c, input.slot) then return true; endif;
  if decoded.valid & owns(c, decoded.slot) then return true; endif;
  if aligned.valid & owns(c, aligned.slot) then return true; endif;
  if fill_event.valid & owns(c, fill_event.slot) then return true; endif;
  for i := 0 to RING - 1 do
    if i < count & owns(c, ring[i].slot) then return true; endif;
  endfor;
  return false;
end;

ruleset k : 0..CONFIGS-1 do
  startstate
  begin
    undefine current_end;
    undefine holder;
    undefine packet;
    undefine block;
    undefine order;
    undefine input;
    undefine decoded;
    undefine aligned;
    undefine ring;
    undefine fill_event;
    undefine a;
    undefine b;
    undefine queue;
    undefine active;
    undefine frees;
    config := k;
    issued := false;
    current := SLOTS;
    input.valid := false;
    decoded.valid := false;
    aligned.valid := false;
    count := 0;
    fill_event.valid := false;
    for s : slot_t do
      allocated[s] := false;
      open[s] := false;
      sent[s] := 0;
      expected[s] := 0;
      outstanding[s] := false;
      failed[s] := false;
      reached[s] := 0;
      for l : line_t do
        written[s][l] := false;
        pending[s][l] := false;
      endfor;
      slot_owner[s] := 0;
      slot_offset[s] := 0;
      slot_last[s] := 0;
      slot_eop[s] := false;
      slot_next[s] := 0;
      slot_head[s] := false;
      slot_second[s] := false;
      slot_tail[s] := false;
      slot_fill[s] := 0;
      slot_done[s] := false;
      slot_bad[s] := false;
    endfor;
    for c : channel_t do
      issue_packet[c] := 0;
      issue_block[c] := 0;
      listed[c] := 0;
      position[c] := 0;
      chan_upper[c] := false;
      chan_start[c] := true;
      chan_ready[c] := false;
      chan_dirty[c] := false;
    endfor;
    s1_valid := false;
    undefine s1_grant;
    undefine s1_chained;
    undefine s1_channel;
    undefine s1_owned;
    undefine s1_jump;
    s2_valid := false;
    undefine op_grant;
    undefine op_chained;
    undefine op_channel;
    undefine op_upper;
    undefine op_start;
    undefine op_ready;
    undefine op_skipped;
    undefine op_moved;
    undefine op_rehead;
    undefine op_ends_in_b;
    undefine op_jump;
    link := false;
    undefine link_channel;
    undefine link_slot;
    late_link := false;
    undefine late_slot;
    grant_last := 0;
    eval_last := CHANNELS - 1;
    grant_credits := 0;
    queued := 0;
    slot_free_valid := false;
    undefine slot_free_slot;
    burst_active := false;
    undefine active_lines;
    undefine beat;
    undefine next_line;
    undefine read_need;
    undefine read_line0;
    undefine read_line1;
    undefine read_two;
    free_count := 0;
  end;
end;

-- one clk_core cycle. The completer idles (choice 0), sends the next beat of
-- its current completion (1), or starts a completion for slot s (2 + 3 s +
-- kind) that runs to the end of the read (kind 0), to the next 64-byte
-- boundary (1) or fails (2). The issuer issues a read for a channel or none
-- (issue = CHANNELS), and the output FIFO has room for the head burst or not.
ruleset choice : 0..1+3*SLOTS; issue : 0..CHANNELS; room : boolean do
  rule "cycle"
    (choice = 0 |
     (choice = 1 & current != SLOTS) |
     (choice >= 2 & current = SLOTS & open[(choice - 2) / 3] & in_order((choice - 2) / 3) &
      ((choice - 2) % 3 = 0 |
       ((choice - 2) % 3 = 1 & may_split() &
        (sent[(choice - 2) / 3] / BOUNDARY + 1) * BOUNDARY < request_end((choice - 2) / 3)) |
       ((choice - 2) % 3 = 2 & may_fail())))) &
    ((issue = CHANNELS &
      !(eager() & !issued & exists c : channel_t do
          shape_count(c) > 0 & holds(c) < credit(c) & exists s : slot_t do !allocated[s] endexists
        endexists)) |
     (issue != CHANNELS & !issued & shape_count(issue) > 0 & holds(issue) < credit(issue) &
      exists s : slot_t do !allocated[s] endexists)) &
    (!room -> queued > 0)
  ==>
  var
    -- segmenter
    rd_block : array[0..3] of boolean;
    group : entry_r;
    read_blocked : boolean;
    last_beat : boolean;
    frees_any : boolean;
    free_room : boolean;
    advance : boolean;
    rd_valid : boolean;
    slot_open : boolean;
    load : boolean;
    burst_end : boolean;
    read_banks : array[0..3] of boolean;
    line : 0..SLOTS*LINES-1;
    s : slot_t;
    t : slot_t;
    l : line_t;
    c : channel_t;
    head_lines : 1..HALF/LINE+1;
    pushed : 0..2;

    -- write ring
    head_kept : boolean;
    write_ready : boolean;
    pop : boolean;
    head : entry_r;
    entry : entry_r;
    upper_line : 0..LINES;
    rotate : 0..7;
    write_lower : boolean;
    write_upper : boolean;
    beat_in : beat_r;

    -- write stage
    grant_now : boolean;
    grant_lost : boolean;
    chain_miss : boolean;
    upper : boolean;
    low : 0..HALF-1;
    offset : offset_t;
    spans : boolean;
    short_a : boolean;
    ends_in_b : boolean;
    burst_last : boolean;
    frees_a : boolean;
    frees_b : boolean;
    dwords : -2*SLOT..2*SLOT;
    upper_here : boolean;
    offset_here : offset_t;
    spans_here : boolean;
    end_here : 0..2*SLOT;
    end_after : 0..2*SLOT;
    ready_here : boolean;
    to_packet : boolean;
    offset_next : offset_t;
    spans_next : boolean;
    end_next : 0..2*SLOT;
    ready_next : boolean;
    ready_span : boolean;
    jump_ready : boolean;
    after_slot : slot_t;
    rehead : boolean;
    rehead_ok : boolean;
    late : boolean;
    late_seen : boolean;
    late_index : slot_t;
    hop_slot : slot_t;
    hop_second_valid : boolean;
    hop_second : slot_t;
    next_upper : boolean;
    next_start : boolean;
    next_ready : boolean;
    next_dirty : boolean;
    new_head_valid : boolean;
    new_head : slot_t;
    new_second_valid : boolean;
    new_second : slot_t;
    chain_ok : boolean;
    chain_skip : boolean;
    chain_hop : boolean;

    -- pick and read stages
    busy : array[channel_t] of boolean;
    request_grant : array[channel_t] of boolean;
    grant_any : boolean;
    grant_index : channel_t;
    eval_any : boolean;
    eval_index : channel_t;
    credit_ok : boolean;
    read_chain : boolean;
    take_grant : boolean;
    take_chain : boolean;
    take_eval : boolean;
    jump_pick : boolean;
    owned : array[slot_t] of boolean;
    head_valid : boolean;
    head_slot : slot_t;
    second_valid : boolean;
    second_slot : slot_t;
    n : 0..SLOTS;
    head_info : info_r;
    second_info : info_r;
    skip_ok : boolean;
    hop_ok : boolean;
    next_a : info_r;
    next_b : info_r;
    next_skipped : boolean;
    next_moved : boolean;
    next_rehead : boolean;
    next_ends_in_b : boolean;
    next_op_upper : boolean;
    next_op_start : boolean;
    next_op_ready : boolean;
    next_late_link : boolean;

    -- links, flags and channel bits
    link_row_valid : boolean;
    link_row : slot_t;
    link_head : boolean;
    link_second : boolean;
    issue_row : array[slot_t] of boolean;
    head_set : array[slot_t] of boolean;
    head_clear : array[slot_t] of boolean;
    second_set : array[slot_t] of boolean;
    second_clear : array[slot_t] of boolean;
    tail_set : array[slot_t] of boolean;
    tail_clear : array[slot_t] of boolean;
    head_next : array[slot_t] of boolean;
    fill_ready : boolean;
    wake : boolean;
    fill_owner : channel_t;
    s1_row : boolean;
    write_row : boolean;
    ready_new : boolean;
    dirty_new : boolean;
    grant : grant_r;
    issue_slot : slot_t;

    -- reference
    start : 0..2*SLOT;
    expect_offset : offset_t;
    expect_dwords : 0..2*SLOT;
    expect_spans : boolean;
  begin
    -- Banks of the head group in a cycle that starts with a full ring. The RTL
    -- registers them a cycle early from the slots as they stand, which is the
    -- same at its depth, since the group of a full ring of six is never the
    -- slot written in that cycle. The ring of three can select that slot, so
    -- the model takes the banks from the ring as it stands now.
    for k : 0..3 do rd_block[k] := false; endfor;
    if count = ring_depth() - 1 & MUTANT != 6 then
      if ring[0].fill then group := ring[0]; else group := ring[1]; endif;
      if group.write then
        rd_block[group.line % 4] := true;
        if group.two then rd_block[(group.line + 1) % 4] := true; endif;
      endif;
    endif;

    -- segmenter read, held only on a bank in rd_block
    rd_valid := false;
    advance := false;
    last_beat := false;
    read_blocked := false;
    for k : 0..3 do read_banks[k] := false; endfor;
    if burst_active then
      last_beat := beat = active.beats - 1;
      frees_any := active.free_a | active.free_b;
      free_room := free_count <= 2;
      if read_need then
        read_blocked := rd_block[read_line0 % LINES % 4];
        if read_two then read_blocked := read_blocked | rd_block[read_line1 % LINES % 4]; endif;
      endif;
      advance := (!read_need | !read_blocked) & (!last_beat | !frees_any | free_room);
      rd_valid := read_need & !read_blocked & (!last_beat | !frees_any | free_room);
      cover "read held by a full write ring" read_need & read_blocked;
      cover "read beside the head group of a full write ring"
        rd_valid & exists k : 0..3 do rd_block[k] endexists;
    endif;
    if rd_valid then
      for i := 0 to 1 do
        if i = 0 | read_two then
          if i = 0 then line := read_line0; else line := read_line1; endif;
          s := line / LINES;
          l := line % LINES;
          assert allocated[s] "read of a slot that its burst does not own";
          assert holder[s] = active.channel "read of a slot that its burst does not own";
          if s != active.slot_a then
            assert s = active.slot_b "read of a slot that its burst does not own";
            cover "burst reads two slots" true;
            cover "first beat reads two slots" beat = 0;
          endif;
          assert line_ready(s, l) "line read before it is written";
          assert !read_banks[l % 4] "two lines of one read in the same bank";
          read_banks[l % 4] := true;
        endif;
      endfor;
    endif;

    -- write ring head: both lines of a group in one cycle, unless a read uses a bank
    head_kept := false;
    write_ready := false;
    if count > 0 then
      head_kept := !ring[0].fill;
      write_ready := count > 1 | !head_kept;
    endif;
    pop := false;
    if write_ready then
      if head_kept then head := ring[1]; else head := ring[0]; endif;
      assert head.fill "kept header followed by an entry without a fill";
      if head.write &
         (read_banks[head.line % 4] | (head.two & read_banks[(head.line + 1) % 4])) then
        cover "write held by a read" true;
        assert count < ring_depth() - 1 "full write ring held by a read";
        for i := 0 to RING - 1 do
          if i < count then
            ring[i].held := true;
            undefine ring[i].age;
          endif;
        endfor;
      elsif MUTANT = 5 & head.two then
        assert !written[head.slot][head.line] "line written twice";
        written[head.slot][head.line] := true;
        pending[head.slot][head.line] := false;
        if head_kept then
          ring[1].line := head.line + 1;
          ring[1].two := false;
        else
          ring[0].line := head.line + 1;
          ring[0].two := false;
        endif;
      else
        pop := true;
        if head.write then
          assert !written[head.slot][head.line] "line written twice";
          written[head.slot][head.line] := true;
          pending[head.slot][head.line] := false;
          if head.two then
            assert !written[head.slot][head.line + 1] "line written twice";
            written[head.slot][head.line + 1] := true;
            pending[head.slot][head.line + 1] := false;
          endif;
        endif;
      endif;
    endif;

    -- fill event of the group written last cycle
    if fill_event.valid then
      if !fill_event.held then
        assert fill_event.age <= 5 "line readable later than 5 cycles after its beat";
      endif;
      assert fill_event.filled >= reached[fill_event.slot] "fill of a slot moves back";
      reached[fill_event.slot] := fill_event.filled;
    endif;

    -- write stage
    grant_now := false;
    grant_lost := false;
    chain_miss := false;
    chain_ok := false;
    chain_skip := false;
    chain_hop := false;
    rehead := false;
    rehead_ok := false;
    jump_ready := false;
    new_head_valid := false;
    new_second_valid := false;
    if s2_valid then
      grant_now := op_grant & op_ready;
      grant_lost := op_grant & !op_ready;
      chain_miss := op_chained & !op_ready;

      if op_start then upper := a.offset >= HALF; else upper := op_upper; endif;
      low := a.offset % HALF;
      if upper then offset := HALF + low; else offset := low; endif;
      spans := !a.eop & upper & low != 0;
      short_a := a.last < offset + HALF;
      ends_in_b := op_ends_in_b;
      if spans then burst_last := ends_in_b; else burst_last := a.eop & short_a; endif;
      frees_a := spans | short_a;
      frees_b := spans & ends_in_b;
      if spans & ends_in_b then
        dwords := HALF - low + b.last + 1;
      elsif !spans & short_a then
        dwords := a.last - offset + 1;
      else
        dwords := HALF;
      endif;

      -- ready where the pointer stays in the head slot, and where it moves on
      upper_here := grant_now | upper;
      if upper_here then offset_here := HALF + low; else offset_here := low; endif;
      spans_here := !a.eop & upper_here & low != 0;
      if a.eop & a.last < offset_here + HALF then end_here := a.last + 1; else end_here := offset_here + HALF; endif;
      if ends_in_b then end_after := b.last + 1; else end_after := low; endif;
      if spans_here then
        ready_here := a.present & b.present & (a.done | MUTANT = 3) & (b.done | b.fill >= lines(end_after));
      else
        ready_here := a.present & (a.done | a.fill >= lines(end_here));
      endif;
      to_packet := burst_last & !spans;
      if to_packet then offset_next := b.offset; else offset_next := low; endif;
      spans_next := !b.eop & offset_next >= HALF & offset_next % HALF != 0;
      if b.eop & b.last < offset_next + HALF then end_next := b.last + 1; else end_next := offset_next + HALF; endif;
      ready_next := b.done | b.fill >= lines(end_next);
      if op_skipped then after_slot := a.next; else after_slot := b.next; endif;
      if MUTANT = 15 then
        ready_span := b.done & !b.tail & slot_done[b.next];
      else
        ready_span := b.done & !b.tail & (slot_done[after_slot] | slot_fill[after_slot] >= lines(b.offset % HALF));
      endif;

      -- new head holds a whole packet with its data
      if op_skipped then jump_ready := !a.tail; else jump_ready := burst_last & spans & !b.tail; endif;
      jump_ready := jump_ready & grant_now & frees_a & slot_done[after_slot] & slot_eop[after_slot];

      -- rehead of a single-slot operation that missed after a skip or a hop
      rehead := op_chained & op_moved & !op_ready & a.present & !a.eop & !a.tail & MUTANT != 16;
      if a.offset >= HALF & a.offset % HALF != 0 then
        rehead_ok := rehead & a.done & (slot_done[after_slot] | slot_fill[after_slot] >= lines(a.offset % HALF));
      else
        rehead_ok := rehead & (a.done | a.fill >= lines(a.offset + HALF));
      endif;

      -- a slot linked while the operation was in flight follows the last slot read
      late := late_link;
      if link then
        if link_channel = op_channel then late := true; endif;
      endif;
      if late_link then late_index := late_slot; elsif late then late_index := link_slot; endif;
      late_seen := late;
      if MUTANT = 11 then late := false; endif;
      hop_slot := after_slot;
      if slot_tail[hop_slot] then
        hop_second_valid := late;
        if late then hop_second := late_index; endif;
      else
        hop_second_valid := true;
        hop_second := slot_next[hop_slot];
      endif;

      next_upper := offset >= HALF;
      next_start := op_start;
      next_ready := ready_here;
      next_dirty := false;
      if grant_now then
        if !frees_a then
          next_upper := true;
          next_start := false;
        elsif op_skipped then
          next_upper := false;
          next_start := true;
          next_ready := false;
          next_dirty := !a.tail | late;
          if !a.tail then
            new_head_valid := true;
            new_head := a.next;
            new_second_valid := hop_second_valid;
            if hop_second_valid then new_second := hop_second; endif;
          else
            new_head_valid := late;
            if late then new_head := late_index; endif;
          endif;
        elsif !burst_last | to_packet then
          next_upper := false;
          next_start := burst_last;
          if to_packet & spans_next & MUTANT != 10 then
            next_ready := b.present & ready_span;
            cover "grant moves to a spanning packet that the next slot's fill makes ready"
              b.present & ready_span & !slot_done[after_slot];
          else
            next_ready := b.present & ready_next;
          endif;
          next_dirty := (to_packet & b.present & spans_next & !ready_span) | (!b.present & late);
          if b.present then
            new_head_valid := true;
            new_head := b.slot;
            if !b.tail then
              new_second_valid := true;
              new_second := b.next;
            else
              new_second_valid := late;
              if late then new_second := late_index; endif;
            endif;
          else
            new_head_valid := late;
            if late then new_head := late_index; endif;
          endif;
        else
          next_upper := false;
          next_start := true;
          next_ready := false;
          next_dirty := !b.tail | late;
          if !b.tail then
            new_head_valid := true;
            new_head := b.next;
            new_second_valid := hop_second_valid;
            if hop_second_valid then new_second := hop_second; endif;
          else
            new_head_valid := late;
            if late then new_head := late_index; endif;
          endif;
        endif;
        cover "grant into the upper half" !frees_a;
        cover "grant ends its packet in the second slot" spans & ends_in_b;
        cover "grant runs into the second slot" spans & !ends_in_b;
        cover "grant moves to a packet in the second slot" to_packet & b.present;
        cover "grant finds the next slot not yet linked" frees_a & !b.present & !op_skipped;
        cover "grant takes a slot linked in flight" late & !b.present & new_head_valid;
        cover "rehead granted" op_rehead;
        cover "grant leaves its channel ready two slots on" jump_ready & !op_skipped;
        cover "grant leaves its channel ready past a single-slot packet" jump_ready & op_skipped;
        cover "grant picked in its channel's write stage holds by the ready bit of a jump" op_jump;
      endif;

      chain_ok := grant_now & frees_a & !op_skipped & (!burst_last | to_packet) & next_ready;
      chain_skip := grant_now & spans & ends_in_b;
      chain_hop := grant_now & op_skipped & frees_a & !a.tail;
      cover "rehead misses" op_rehead & chain_miss;

      if !op_chained & a.present & !a.tail then
        assert b.present & b.slot = a.next "second slot is not the head's successor";
      endif;
      if op_chained & !op_skipped & !chain_miss & a.present & !a.tail & !late_seen then
        assert b.present & b.slot = a.next "second slot of a chained grant is not the head's successor";
      endif;
      if op_skipped & !chain_miss then
        assert a.eop & !spans "skipped grant does not lie in one slot";
      endif;
      if late_link & link then
        assert link_channel != op_channel "two links of one channel in flight";
      endif;
    endif;

    -- reference check of every grant
    if grant_now then
      assert a.present "grant without its slots";
      if spans then assert b.present "grant without its slots"; endif;
      assert queued < QUEUE "grant queue overflow";
      c := op_channel;
      assert listed[c] > 0 "grant of a channel that holds no slot";
      s := order[c][0];
      start := packet_start(c, packet[s]) + position[c];
      expect_offset := start % SLOT;
      expect_dwords := packet_length(c, packet[s]) - position[c];
      if expect_dwords > HALF then expect_dwords := HALF; endif;
      expect_spans := expect_offset + expect_dwords > SLOT;
      assert a.slot = s "grant does not start in the slot of the channel's next byte";
      assert block[s] = start / SLOT "grant does not start in the slot of the channel's next byte";
      assert offset = expect_offset "grant does not start at the channel's next byte";
      assert dwords = expect_dwords "grant carries the wrong length";
      assert op_start = (position[c] = 0) "grant has the wrong start of packet";
      assert burst_last = (position[c] + dwords = packet_length(c, packet[s])) "grant has the wrong end of packet";
      assert spans = expect_spans "grant spans the wrong slots";
      if spans then
        assert listed[c] >= 2 "grant runs into a slot that does not follow";
        assert b.slot = order[c][1] "grant runs into a slot that does not follow";
        assert frees_b = (offset + dwords - SLOT = request_end(b.slot)) "grant frees the wrong slots";
        assert burst_written(s, b.slot, offset, dwords) "burst granted before its data is written";
      else
        assert frees_a = (offset + dwords = request_end(s)) "grant frees the wrong slots";
        assert burst_written(s, s, offset, dwords) "burst granted before its data is written";
      endif;
      cover "grant of a failed slot" a.bad | (spans & b.bad);
    endif;

    -- pick: grants first, then chained grants, then evaluations
    for k : channel_t do
      busy[k] := in_pipeline(k);
      request_grant[k] := chan_ready[k] & !busy[k];
    endfor;
    if grant_now then
      if !s1_valid then
        request_grant[op_channel] := true;
      elsif !s1_grant then
        request_grant[op_channel] := true;
      endif;
    endif;
    grant_any := false;
    for i := 1 to CHANNELS do
      if !grant_any & request_grant[(grant_last + i) % CHANNELS] then
        grant_any := true;
        grant_index := (grant_last + i) % CHANNELS;
      endif;
    endfor;
    eval_any := false;
    for i := 1 to CHANNELS do
      if !eval_any & chan_dirty[(eval_last + i) % CHANNELS] & !busy[(eval_last + i) % CHANNELS] then
        eval_any := true;
        eval_index := (eval_last + i) % CHANNELS;
      endif;
    endfor;
    credit_ok := grant_credits != QUEUE;
    read_chain := false;
    if s1_valid then
      if s1_grant then
        if s1_chained then read_chain := op_ready | rehead; else read_chain := chan_start[s1_channel]; endif;
      endif;
    endif;
    take_grant := grant_any & credit_ok;
    take_chain := !take_grant & read_chain & credit_ok;
    take_eval := !take_grant & !take_chain & eval_any;
    jump_pick := false;
    if take_grant & grant_now then
      cover "grant of a channel in its write stage" grant_index = op_channel;
      jump_pick := jump_ready & grant_index = op_channel;
    endif;
    cover "chained grant" take_chain;
    for t : slot_t do
      owned[t] := false;
      if take_grant then owned[t] := slot_owner[t] = grant_index; endif;
      if take_eval then owned[t] := slot_owner[t] = eval_index; endif;
    endfor;

    -- read stage
    head_valid := false;
    second_valid := false;
    if s1_valid then
      if s1_chained then
        head_valid := true;
        if rehead then
          head_slot := a.slot;
          second_valid := true;
          second_slot := a.next;
        else
          if op_skipped then head_slot := a.next; else head_slot := b.slot; endif;
          -- a tail second slot is followed by the slot linked in the grant's read cycle
          if !op_skipped & !b.tail then
            second_valid := true;
            second_slot := b.next;
          elsif !op_skipped & late_link & MUTANT != 9 then
            second_valid := true;
            second_slot := late_slot;
          endif;
        endif;
      else
        n := 0;
        for t : slot_t do
          if slot_head[t] & s1_owned[t] then
            head_valid := true;
            head_slot := t;
            n := n + 1;
          endif;
        endfor;
        assert n <= 1 "two head slots";
        n := 0;
        for t : slot_t do
          if slot_second[t] & s1_owned[t] then
            second_valid := true;
            second_slot := t;
            n := n + 1;
          endif;
        endfor;
        assert n <= 1 "two second slots";
      endif;
    endif;
    clear_info(head_info);
    clear_info(second_info);
    if head_valid then read_info(head_info, head_slot); endif;
    if second_valid then read_info(second_info, second_slot); endif;
    skip_ok := chain_skip & second_info.done & second_info.eop;
    hop_ok := chain_hop & head_info.done & head_info.eop;
    next_late_link := false;
    if s1_valid then
      if link then next_late_link := link_channel = s1_channel; endif;
      if s1_chained & chain_skip then next_a := second_info; else next_a := head_info; endif;
      next_b := second_info;
      next_b.present := second_info.present & !(s1_chained & chain_skip);
      next_ends_in_b := !(s1_chained & chain_skip) & second_info.eop &
                        second_info.last < head_info.offset % HALF;
      if s1_chained then
        next_skipped := !rehead & (chain_skip | op_skipped);
        next_moved := chain_skip | chain_hop;
        next_rehead := rehead;
        next_op_upper := false;
        next_op_start := rehead | burst_last;
        next_op_ready := chain_ok | skip_ok | hop_ok | rehead_ok | MUTANT = 8;
        cover "chained grant holds" chain_ok;
        cover "chained grant holds after a packet that ends in the second slot" skip_ok;
        cover "chained grant holds after a single-slot packet" hop_ok;
        cover "chained grant misses" !(chain_ok | skip_ok | hop_ok | rehead_ok);
        cover "chained grant takes a slot linked in the grant's read cycle" grant_now & frees_a & b.tail & late_link;
      else
        next_skipped := false;
        next_moved := false;
        next_rehead := false;
        next_op_upper := chan_upper[s1_channel];
        next_op_start := chan_start[s1_channel];
        next_op_ready := chan_ready[s1_channel];
      endif;
    endif;

    -- link of the slot issued last cycle, after the channel's tail
    link_row_valid := false;
    link_head := false;
    link_second := false;
    if link then
      n := 0;
      link_head := true;
      for t : slot_t do
        if slot_owner[t] = link_channel & slot_tail[t] then
          link_row_valid := true;
          link_row := t;
          n := n + 1;
        endif;
        if slot_owner[t] = link_channel & slot_head[t] then link_head := false; endif;
      endfor;
      assert n <= 1 "two tail slots";
      if link_row_valid then link_second := slot_head[link_row]; endif;
    endif;

    -- issue into the lowest free slot
    for t : slot_t do issue_row[t] := false; endfor;
    if issue != CHANNELS then
      for t := SLOTS - 1 to 0 by -1 do
        if !allocated[t] then issue_slot := t; endif;
      endfor;
      issue_row[issue_slot] := true;
    endif;

    -- head, second and tail flags
    for t : slot_t do
      head_set[t] := false;
      head_clear[t] := false;
      second_set[t] := false;
      second_clear[t] := false;
      tail_set[t] := false;
      tail_clear[t] := false;
    endfor;
    if grant_now then
      if frees_a then
        head_clear[a.slot] := true;
        if b.present then second_clear[b.slot] := true; endif;
      endif;
    endif;
    if new_head_valid then head_set[new_head] := true; endif;
    if new_second_valid then second_set[new_second] := true; endif;
    if link then
      if link_head then head_set[link_slot] := true; endif;
      if link_second then second_set[link_slot] := true; endif;
      tail_set[link_slot] := true;
      if link_row_valid then tail_clear[link_row] := true; endif;
    endif;
    if slot_free_valid then tail_clear[slot_free_slot] := true; endif;

    -- fill event: wake the owner, or make it ready when its head packet has ended
    fill_ready := false;
    wake := false;
    if fill_event.valid then
      fill_owner := slot_owner[fill_event.slot];
      fill_ready := fill_event.done & slot_head[fill_event.slot] & slot_eop[fill_event.slot] &
                    (!busy[fill_owner] | MUTANT = 2);
      wake := (!chan_ready[fill_owner] | busy[fill_owner]) & !fill_ready;
      if MUTANT = 1 & busy[fill_owner] then wake := false; endif;
      cover "fill event for a channel in the pipeline" busy[fill_owner];
      cover "fill event makes its channel ready" fill_ready;
    endif;

    -- channel bits
    for k : channel_t do
      s1_row := false;
      if s1_valid then s1_row := s1_channel = k; endif;
      write_row := false;
      if s2_valid then write_row := !chain_miss & op_channel = k; endif;
      ready_new := (chan_ready[k] & !s1_row & !write_row) | (write_row & (next_ready | (jump_ready & MUTANT != 17)));
      dirty_new := chan_dirty[k] & !s1_row;
      if write_row & next_dirty then dirty_new := true; endif;
      if fill_event.valid then
        if fill_owner = k then
          if fill_ready then ready_new := true; endif;
          if wake then dirty_new := true; endif;
        endif;
      endif;
      if link then
        if link_channel = k then dirty_new := true; endif;
      endif;
      if chain_miss & MUTANT != 14 then
        if op_channel = k then dirty_new := true; endif;
      endif;
      if write_row then
        chan_upper[k] := next_upper;
        chan_start[k] := next_start;
      endif;
      chan_ready[k] := ready_new;
      chan_dirty[k] := dirty_new;
    endfor;

    -- slot table
    if fill_event.valid then
      t := fill_event.slot;
      assert !issue_row[t] "fill event for a slot being issued";
      slot_fill[t] := (fill_event.filled / LINE) % LINES;
      slot_done[t] := slot_done[t] | fill_event.done;
      slot_bad[t] := slot_bad[t] | fill_event.bad;
    endif;
    if link_row_valid then slot_next[link_row] := link_slot; endif;
    for t : slot_t do
      head_next[t] := (slot_head[t] & !head_clear[t] & !issue_row[t]) | head_set[t];
      slot_second[t] := ((slot_second[t] & !second_clear[t] & !issue_row[t]) | second_set[t]) & !head_next[t];
      slot_tail[t] := (slot_tail[t] & !tail_clear[t] & !issue_row[t]) | tail_set[t];
      slot_head[t] := head_next[t];
    endfor;

    -- granted burst
    if grant_now then
      grant.channel := op_channel;
      grant.slot_a := a.slot;
      if b.present then grant.slot_b := b.slot; else grant.slot_b := 0; endif;
      grant.offset := offset;
      grant.dwords := dwords;
      grant.beats := (dwords + LINE - 1) / LINE;
      grant.sop := op_start;
      grant.eop := burst_last;
      grant.bad := a.bad | (spans & b.bad);
      grant.free_a := frees_a;
      grant.free_b := frees_b;

      c := op_channel;
      if burst_last then position[c] := 0; else position[c] := position[c] + dwords; endif;
      pushed := 0;
      if frees_a then pushed := 1; endif;
      if frees_b then pushed := 2; endif;
      for i := 0 to SLOTS - 1 do
        if i + pushed < listed[c] then order[c][i] := order[c][i + pushed]; else undefine order[c][i]; endif;
      endfor;
      listed[c] := listed[c] - pushed;
    endif;

    -- operation pipeline
    if s1_valid then
      s2_valid := true;
      op_grant := s1_grant;
      op_chained := s1_chained;
      op_channel := s1_channel;
      op_upper := next_op_upper;
      op_start := next_op_start;
      op_ready := next_op_ready;
      op_skipped := next_skipped;
      op_moved := next_moved;
      op_rehead := next_rehead;
      op_ends_in_b := next_ends_in_b;
      op_jump := s1_grant & !s1_chained & s1_jump;
      a := next_a;
      b := next_b;
    else
      s2_valid := false;
      undefine op_grant;
      undefine op_chained;
      undefine op_channel;
      undefine op_upper;
      undefine op_start;
      undefine op_ready;
      undefine op_skipped;
      undefine op_moved;
      undefine op_rehead;
      undefine op_ends_in_b;
      undefine op_jump;
      undefine a;
      undefine b;
    endif;
    late_link := next_late_link;
    if next_late_link then late_slot := link_slot; else undefine late_slot; endif;
    if take_grant | take_chain | take_eval then
      s1_valid := true;
      s1_grant := take_grant | take_chain;
      s1_chained := take_chain;
      if take_grant then s1_channel := grant_index; endif;
      if take_eval then s1_channel := eval_index; endif;
      if !take_chain then
        for t : slot_t do s1_owned[t] := owned[t]; endfor;
      endif;
      s1_jump := jump_pick;
    else
      s1_valid := false;
      undefine s1_grant;
      undefine s1_chained;
      undefine s1_channel;
      undefine s1_owned;
      undefine s1_jump;
    endif;
    if take_grant then grant_last := grant_index; endif;
    if take_eval then eval_last := eval_index; endif;

    -- segmenter: release at the end of a burst, then take the next granted burst
    slot_open := !burst_active | (advance & last_beat);
    load := slot_open & queued > 0 & room;
    burst_end := advance & last_beat;
    pushed := 0;
    if burst_end then
      for i := 0 to 1 do
        if (i = 0 & active.free_a) | (i = 1 & active.free_b) then
          if i = 0 then t := active.slot_a; else t := active.slot_b; endif;
          assert holder[t] = active.channel & allocated[t] "slot released by a burst of another channel";
          assert !outstanding[t] & !open[t] "slot released while its read is outstanding";
          pushed := pushed + 1;
        endif;
      endfor;
    endif;
    assert free_count + pushed <= FREES + (free_count > 0 ? 1 : 0) "release queue overflow";
    if slot_free_valid then
      release(slot_free_slot);
      cover "slot released and requested again" issue != CHANNELS;
    endif;
    if free_count > 0 then
      slot_free_valid := true;
      slot_free_slot := frees[0];
      for i := 0 to FREES - 1 do
        if i + 1 < free_count then frees[i] := frees[i + 1]; else undefine frees[i]; endif;
      endfor;
      free_count := free_count - 1;
    else
      slot_free_valid := false;
      undefine slot_free_slot;
    endif;
    if burst_end then
      if active.free_a then
        frees[free_count] := active.slot_a;
        free_count := free_count + 1;
      endif;
      if active.free_b then
        frees[free_count] := active.slot_b;
        free_count := free_count + 1;
      endif;
    endif;

    if load then
      assert queue[0].offset / LINE < LINES "burst starts past its slot";
      burst_active := true;
      active := queue[0];
      head_lines := (active.offset % LINE + active.dwords + LINE - 1) / LINE;
      active_lines := head_lines;
      beat := 0;
      next_line := active.offset / LINE + 2;
      read_need := true;
      read_line0 := active.slot_a * LINES + active.offset / LINE;
      read_two := head_lines >= 2;
      if !read_two then
        undefine read_line1;
      elsif active.offset / LINE = LINES - 1 then
        read_line1 := active.slot_b * LINES;
      else
        read_line1 := active.slot_a * LINES + active.offset / LINE + 1;
      endif;
      for i := 0 to QUEUE - 1 do
        if i + 1 < queued then queue[i] := queue[i + 1]; else undefine queue[i]; endif;
      endfor;
      queued := queued - 1;
    elsif slot_open then
      burst_active := false;
      undefine active;
      undefine active_lines;
      undefine beat;
      undefine next_line;
      undefine read_need;
      undefine read_line0;
      undefine read_line1;
      undefine read_two;
    elsif advance then
      read_need := beat + 3 <= active_lines;
      if !read_need then
        undefine read_line0;
      elsif next_line >= LINES then
        read_line0 := active.slot_b * LINES + next_line - LINES;
      else
        read_line0 := active.slot_a * LINES + next_line;
      endif;
      beat := beat + 1;
      next_line := next_line + 1;
      read_two := false;
      undefine read_line1;
    endif;

    -- grant queue of four places, each taken at the pick
    if grant_now then
      queue[queued] := grant;
      queued := queued + 1;
    endif;
    grant_credits := grant_credits + (take_grant | take_chain ? 1 : 0) - (load ? 1 : 0) -
                     (grant_lost & MUTANT != 12 ? 1 : 0);
    cover "grant queue full" queued = QUEUE;

    -- fill event register, then the write ring
    if pop then
      fill_event.valid := true;
      fill_event.slot := head.slot;
      fill_event.filled := head.filled;
      fill_event.done := head.done;
      fill_event.bad := head.bad;
      fill_event.held := head.held;
      if head.held then undefine fill_event.age; else fill_event.age := head.age + 1; endif;
      if head_kept then pushed := 2; else pushed := 1; endif;
      for i := 0 to RING - 1 do
        if i + pushed < count then ring[i] := ring[i + pushed]; else undefine ring[i]; endif;
      endfor;
      count := count - pushed;
    else
      undefine fill_event;
      fill_event.valid := false;
    endif;
    for i := 0 to RING - 1 do
      if i < count then
        if ring[i].fill & !ring[i].held then ring[i].age := ring[i].age + 1; endif;
      endif;
    endfor;

    -- aligner: a beat ends its lower line and starts its upper line
    if aligned.valid then
      s := aligned.slot;
      if aligned.failed then
        entry.fill := true;
        entry.write := false;
        entry.two := false;
        entry.line := 0;
        entry.filled := request_end(s);
        entry.done := MUTANT != 7;
        entry.bad := true;
      else
        if aligned.first then
          rotate := (aligned.low + 5) % LINE;
          upper_line := (aligned.low + 5) / LINE;
        else
          rotate := aligned.low % LINE;
          upper_line := aligned.low / LINE + 1;
        endif;
        write_lower := !aligned.first | rotate < 5;
        write_upper := aligned.last & (aligned.stop - 1) / LINE = upper_line;
        entry.fill := write_lower | write_upper;
        entry.write := entry.fill;
        entry.two := write_lower & write_upper;
        if write_lower then
          entry.line := upper_line - 1;
        elsif write_upper then
          entry.line := upper_line;
        else
          entry.line := 0;
        endif;
        if aligned.last then entry.filled := aligned.stop; else entry.filled := upper_line * LINE; endif;
        entry.done := aligned.last & aligned.stop = request_end(s);
        entry.bad := false;
        cover "beat completes two lines" entry.two;
        cover "header beat kept" !entry.fill;
      endif;
      entry.slot := s;
      entry.held := exists i : 0..RING-1 do i < count & ring[i].held endexists;
      if entry.held | !entry.fill then undefine entry.age; else entry.age := aligned.age + 1; endif;
      cover "failed completion behind queued writes of its slot"
        aligned.failed & exists i : 0..RING-1 do i < count & ring[i].slot = s endexists;
      assert count < ring_depth() - 1 "write ring overflow";
      if MUTANT = 4 & aligned.failed then
        for i := RING - 1 to 1 by -1 do ring[i] := ring[i - 1]; endfor;
        ring[0] := entry;
      else
        ring[count] := entry;
      endif;
      count := count + 1;
      cover "write ring full" count = ring_depth() - 1;
    endif;

    -- beat register
    aligned := decoded;
    if aligned.valid then aligned.age := decoded.age + 1; endif;

    -- decode and tag table
    if input.valid then
      s := input.slot;
      assert outstanding[s] "completion for a tag that is not outstanding";
      assert expected[s] = input.low "completion does not continue its request";
      if input.failed then
        outstanding[s] := false;
        failed[s] := true;
      else
        for k : line_t do
          if input.low < (k + 1) * LINE & k * LINE < input.high then pending[s][k] := true; endif;
        endfor;
        expected[s] := input.high;
        if input.high = request_end(s) then outstanding[s] := false; endif;
      endif;
      decoded := input;
      decoded.age := input.age + 1;
    else
      undefine decoded;
      decoded.valid := false;
    endif;

    -- completer beat into the input register
    undefine beat_in;
    beat_in.valid := false;
    if choice = 1 then
      s := current;
      beat_in.valid := true;
      beat_in.slot := s;
      beat_in.first := false;
      beat_in.failed := false;
      beat_in.low := sent[s];
      if sent[s] + LINE < current_end then beat_in.high := sent[s] + LINE; else beat_in.high := current_end; endif;
      beat_in.stop := current_end;
    elsif choice >= 2 then
      s := (choice - 2) / 3;
      beat_in.valid := true;
      beat_in.slot := s;
      beat_in.first := true;
      beat_in.low := sent[s];
      if (choice - 2) % 3 = 2 then
        beat_in.failed := true;
        beat_in.high := sent[s];
        beat_in.stop := sent[s];
        open[s] := false;
      else
        beat_in.failed := false;
        if (choice - 2) % 3 = 1 then
          current_end := (sent[s] / BOUNDARY + 1) * BOUNDARY;
        else
          current_end := request_end(s);
        endif;
        if sent[s] + 5 < current_end then beat_in.high := sent[s] + 5; else beat_in.high := current_end; endif;
        beat_in.stop := current_end;
        current := s;
      endif;
    endif;
    if beat_in.valid then
      beat_in.age := 1;
      if beat_in.failed then
        beat_in.last := true;
      else
        beat_in.last := beat_in.high = current_end;
        sent[s] := beat_in.high;
        if beat_in.last then
          current := SLOTS;
          undefine current_end;
          if beat_in.high = request_end(s) then open[s] := false; endif;
        endif;
      endif;
    endif;
    if config = 2 & input.valid & beat_in.valid then
      cover "16-byte completions back to back"
        input.high - input.low = 4 & !input.failed & beat_in.high - beat_in.low = 4;
    endif;
    input := beat_in;

    -- issuer: the slot's fields go to the scheduler now and it is linked next cycle
    issued := issue != CHANNELS;
    link := issue != CHANNELS;
    if issue != CHANNELS then
      t := issue_slot;
      c := issue;
      allocated[t] := true;
      holder[t] := c;
      packet[t] := issue_packet[c];
      block[t] := issue_block[c];
      for k : line_t do
        written[t][k] := false;
        pending[t][k] := false;
      endfor;
      expected[t] := request_start(t);
      outstanding[t] := true;
      failed[t] := false;
      open[t] := true;
      sent[t] := request_start(t);
      reached[t] := 0;
      slot_owner[t] := c;
      slot_offset[t] := packet_start(c, packet[t]);
      slot_last[t] := request_end(t) - 1;
      slot_eop[t] := block[t] + 1 = blocks(c, packet[t]);
      slot_fill[t] := 0;
      slot_done[t] := false;
      slot_bad[t] := false;
      order[c][listed[c]] := t;
      listed[c] := listed[c] + 1;
      if block[t] + 1 = blocks(c, packet[t]) then
        issue_block[c] := 0;
        issue_packet[c] := (packet[t] + 1) % shape_count(c);
      else
        issue_block[c] := 1;
      endif;
      link_channel := c;
      link_slot := t;
    else
      undefine link_channel;
      undefine link_slot;
    endif;
  end;
end;

invariant "a ready bit never runs ahead of the data"
  forall c : channel_t do
    chan_ready[c] & !in_pipeline(c) -> next_written(c)
  endforall;

invariant "every place of the grant queue is held by a grant"
  grant_credits = queued + (s1_valid & s1_grant ? 1 : 0) + (s2_valid & op_grant ? 1 : 0);

invariant "no channel with a written burst is forgotten"
  forall c : channel_t do
    chan_ready[c] | chan_dirty[c] | in_pipeline(c) | in_flight(c) | !next_written(c)
  endforall;
