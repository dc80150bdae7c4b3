-- one unit stands for 128 bytes (a block is 4 units, a burst 2), and the
-- line is coarsened to 2 units
const
  CHANNELS : 2;
  SLOTS : 4;
  KEPT : 2;
  CREDIT : 3;
  PACKETS : 2;
  POSTED : 3;
  SHAPES : 3;
  LENGTH : 4;
  BLOCK : 4;
  LINE : 2;
  BURST : 2;
  GRANTS : 2;
  MUTANT : 0;

type
  channel_t : scalarset(CHANNELS);
  slot_t : scalarset(SLOTS);
  packet_t : 0..PACKETS;
  offset_t : 0..LENGTH;
  position_t : 0..BLOCK;
  block_t : 0..2;

  shape_t : record
    start : 0..BLOCK-1;
    length : 1..LENGTH;
  end;

  word_t : record
    channel : channel_t;
    packet : 0..PACKETS-1;
    offset : 0..LENGTH-1;
  end;

  slot_r : record
    busy : boolean;
    channel : channel_t;
    packet : 0..PACKETS-1;
    block : block_t;
    first : position_t;
    last : position_t;
    fill : position_t;
    ended : boolean;
    bad : boolean;
    data : array[0..BLOCK-1] of word_t;
  end;

  read_r : record
    open : boolean;
    channel : channel_t;
    packet : 0..PACKETS-1;
    block : block_t;
    next : position_t;
    last : position_t;
  end;

  channel_r : record
    credit : 1..CREDIT;
    posted : packet_t;
    shape : array[0..PACKETS-1] of shape_t;
    taken : packet_t;
    issue : offset_t;
    burst_packet : packet_t;
    burst_offset : offset_t;
    sent_packet : packet_t;
    sent_offset : offset_t;
    sent_bad : boolean;
    reserve : boolean;
    reserve_slot : slot_t;
    kept : boolean;
    xon : boolean;
  end;

  grant_r : record
    channel : channel_t;
    packet : 0..PACKETS-1;
    offset : 0..LENGTH-1;
  end;

var
  slot : array[slot_t] of slot_r;
  host : array[slot_t] of read_r;
  chan : array[channel_t] of channel_r;
  grant : array[0..GRANTS-1] of grant_r;
  granted : 0..GRANTS;
  frozen : boolean;

-- positions

function min(a : 0..BLOCK*3; b : 0..BLOCK*3) : 0..BLOCK*3;
begin
  if a < b then return a; else return b; endif;
end;

function block_of(c : channel_t; p : packet_t; o : offset_t) : block_t;
begin
  return (chan[c].shape[p].start + o) / BLOCK;
end;

function position_of(c : channel_t; p : packet_t; o : offset_t) : position_t;
begin
  return (chan[c].shape[p].start + o) % BLOCK;
end;

function block_end(c : channel_t; p : packet_t; o : offset_t) : offset_t;
begin
  return min((block_of(c, p, o) + 1) * BLOCK - chan[c].shape[p].start, chan[c].shape[p].length);
end;

function burst_end(c : channel_t; p : packet_t; o : offset_t) : offset_t;
begin
  return min(o + BURST, chan[c].shape[p].length);
end;

function free_slots() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if !slot[s].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function held(c : channel_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slot[s].busy & slot[s].channel = c then n := n + 1; endif;
  endfor;
  return n;
end;

function holds(s : slot_t; c : channel_t; p : packet_t; k : block_t) : boolean;
begin
  return slot[s].busy & slot[s].channel = c & slot[s].packet = p & slot[s].block = k;
end;

-- the next ungranted burst is not yet fully requested
function needed(c : channel_t) : boolean;
begin
  if chan[c].burst_packet = chan[c].posted | chan[c].taken = 0 then return false; endif;
  if chan[c].burst_packet < chan[c].taken - 1 then return false; endif;
  if chan[c].burst_packet >= chan[c].taken then return true; endif;
  return burst_end(c, chan[c].burst_packet, chan[c].burst_offset) > chan[c].issue;
end;

function burst_ready(c : channel_t) : boolean;
var p : packet_t; o : offset_t;
begin
  p := chan[c].burst_packet;
  if p = chan[c].posted | p >= chan[c].taken then return false; endif;
  if p = chan[c].taken - 1 & burst_end(c, p, chan[c].burst_offset) > chan[c].issue then return false; endif;
  for i : 0..BURST-1 do
    o := chan[c].burst_offset + i;
    if o < chan[c].shape[p].length then
      if !exists s : slot_t do
           holds(s, c, p, block_of(c, p, o)) & position_of(c, p, o) < slot[s].fill
         endexists then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure release(s : slot_t);
begin
  undefine slot[s];
  slot[s].busy := false;
end;

procedure tidy(c : channel_t);
begin
  for p := 0 to PACKETS - 1 do
    if p < chan[c].sent_packet & (p != chan[c].taken - 1 | chan[c].sent_packet = chan[c].posted) then
      undefine chan[c].shape[p];
    endif;
  endfor;
  if chan[c].sent_packet = chan[c].posted then
    undefine chan[c].issue;
  endif;
end;

-- channels start idle with 0 to 2 packets posted, 3 at most in all, and a
-- credit of 1 or 3

ruleset packets0 : 0..PACKETS; credit0 : 0..1; packets1 : 0..PACKETS; credit1 : 0..1 do
  startstate
  var first : boolean;
  begin
    undefine slot;
    undefine host;
    undefine chan;
    undefine grant;
    for s : slot_t do
      slot[s].busy := false;
      host[s].open := false;
    endfor;
    first := true;
    for c : channel_t do
      if first then
        chan[c].posted := packets0;
        chan[c].credit := 1 + credit0 * (CREDIT - 1);
      else
        chan[c].posted := min(packets1, POSTED - packets0);
        chan[c].credit := 1 + credit1 * (CREDIT - 1);
      endif;
      first := false;
      if chan[c].posted = 0 then undefine chan[c].credit; endif;
      chan[c].taken := 0;
      chan[c].burst_packet := 0;
      chan[c].burst_offset := 0;
      chan[c].sent_packet := 0;
      chan[c].sent_offset := 0;
      chan[c].sent_bad := false;
      chan[c].reserve := false;
      chan[c].kept := false;
      chan[c].xon := true;
    endfor;
    granted := 0;
    frozen := false;
  end;
end;

-- descriptors and their packet shapes
function shape_start(n : 0..SHAPES-1) : 0..BLOCK-1;
begin
  switch n
    case 0: return 0;
    case 1: return 1;
    else return 3;
  endswitch;
end;

function shape_length(n : 0..SHAPES-1) : 1..LENGTH;
begin
  switch n
    case 0: return 2;
    case 1: return 4;
    else return 3;
  endswitch;
end;

ruleset c : channel_t; n : 0..SHAPES-1 do
  rule "take descriptor"
    chan[c].taken < chan[c].posted &
    (!chan[c].reserve | MUTANT = 6) &
    (chan[c].taken = 0 | chan[c].issue = chan[c].shape[chan[c].taken - 1].length)
  ==>
  begin
    chan[c].shape[chan[c].taken].start := shape_start(n);
    chan[c].shape[chan[c].taken].length := shape_length(n);
    chan[c].taken := chan[c].taken + 1;
    chan[c].issue := 0;
    tidy(c);
  end;
end;

-- data reads

-- A read takes a slot while four are free (two under mutant 7). Below that
-- an xon channel's needed read takes one as a reserve read, which keeps its
-- block, and the last slot only if the read completes the burst. Mutant 8 is
-- the rule before reserve reads: an xon channel's read-ahead and needed reads
-- take a slot while two are free.
function read_kind(c : channel_t; keep : boolean) : 0..2;
var f : 0..SLOTS;
begin
  if chan[c].sent_packet = chan[c].posted | chan[c].taken = 0 then return 0; endif;
  if chan[c].reserve & !needed(c) then return 0; endif;
  if chan[c].issue = chan[c].shape[chan[c].taken - 1].length then return 0; endif;
  if MUTANT = 5 & held(c) >= chan[c].credit then return 0; endif;

  f := free_slots();
  if f >= 2 + KEPT | (!keep & f >= 2) | (MUTANT = 8 & chan[c].xon & f >= 2) then
    if needed(c) | held(c) < chan[c].credit then return 1; endif;
    return 0;
  endif;
  if !needed(c) | !(chan[c].xon | MUTANT = 3) then return 0; endif;
  if f >= 2 then return 2; endif;
  if MUTANT != 2 &
     f = 1 &
     chan[c].burst_packet = chan[c].taken - 1 &
     block_end(c, chan[c].taken - 1, chan[c].issue) >= burst_end(c, chan[c].burst_packet, chan[c].burst_offset) then
    return 2;
  endif;
  return 0;
end;

ruleset c : channel_t; s : slot_t do
  rule "issue read"
    !slot[s].busy & read_kind(c, MUTANT != 7) != 0
  ==>
  var p : packet_t; o : offset_t; e : offset_t; k : 0..2;
  begin
    k := read_kind(c, MUTANT != 7);
    p := chan[c].taken - 1;
    o := chan[c].issue;
    e := block_end(c, p, o);
    cover "read beyond the credit" needed(c) & held(c) >= chan[c].credit;
    cover "second burst runs into the next block on a lone channel at credit 1"
      needed(c) & chan[c].credit = 1 & held(c) = 1 & chan[c].burst_offset > 0 &
      forall d : channel_t do d != c -> chan[d].posted = 0 endforall;
    -- waived at three slots, where the kept slots leave xoff channels no read
    cover "xoff read with four slots free" SLOTS < 2 + KEPT | (!chan[c].xon & free_slots() = 2 + KEPT);
    cover "xon read while an xoff read is refused with three slots free"
      chan[c].xon & free_slots() = 1 + KEPT &
      exists d : channel_t do d != c & !chan[d].xon & read_kind(d, false) != 0 endexists;
    cover "reserve read with two slots free" k = 2 & free_slots() = 2;
    if k = 2 then
      chan[c].reserve := true;
      chan[c].reserve_slot := s;
      chan[c].kept := true;
    else
      chan[c].reserve := false;
      undefine chan[c].reserve_slot;
      chan[c].kept := false;
    endif;
    undefine slot[s];
    slot[s].busy := true;
    slot[s].channel := c;
    slot[s].packet := p;
    slot[s].block := block_of(c, p, o);
    slot[s].first := position_of(c, p, o);
    slot[s].last := position_of(c, p, o) + (e - o);
    slot[s].fill := slot[s].first;
    slot[s].ended := false;
    slot[s].bad := false;
    assert !host[s].open "read issued on a tag that is still outstanding";
    host[s].open := true;
    host[s].channel := c;
    host[s].packet := p;
    host[s].block := slot[s].block;
    host[s].next := slot[s].first;
    host[s].last := slot[s].last;
    chan[c].issue := e;
  end;
end;

-- completer

procedure expect(s : slot_t);
begin
  assert slot[s].busy & !slot[s].ended "completion for a slot that is not outstanding";
  assert slot[s].channel = host[s].channel & slot[s].packet = host[s].packet & slot[s].block = host[s].block
    "completion for a different block than the slot's";
  assert slot[s].fill = host[s].next "completion does not continue its request";
end;

ruleset s : slot_t; x : 1..BLOCK do
  rule "completion"
    host[s].open & x > host[s].next & x <= host[s].last & (x = host[s].last | x % LINE = 0)
  ==>
  var c : channel_t; p : packet_t;
  begin
    expect(s);
    c := host[s].channel;
    p := host[s].packet;
    for u := host[s].next to x - 1 do
      slot[s].data[u].channel := c;
      slot[s].data[u].packet := p;
      slot[s].data[u].offset := host[s].block * BLOCK + u - chan[c].shape[p].start;
    endfor;
    slot[s].fill := x;
    cover "completion split at a line boundary" x < host[s].last;
    if x = host[s].last then
      slot[s].ended := true;
      undefine host[s];
      host[s].open := false;
    else
      host[s].next := x;
    endif;
  end;
end;

ruleset s : slot_t do
  rule "failed completion"
    host[s].open
  ==>
  begin
    expect(s);
    cover "failed completion after data" slot[s].fill > slot[s].first;
    slot[s].bad := true;
    slot[s].fill := slot[s].last;
    slot[s].ended := true;
    undefine host[s];
    host[s].open := false;
  end;
end;

-- scheduler

ruleset c : channel_t do
  rule "grant"
    chan[c].xon & granted < GRANTS & burst_ready(c)
  ==>
  begin
    cover "grant while the other channel holds the reserve at xoff"
      exists d : channel_t do d != c & chan[d].reserve & !chan[d].xon endexists;
    grant[granted].channel := c;
    grant[granted].packet := chan[c].burst_packet;
    grant[granted].offset := chan[c].burst_offset;
    granted := granted + 1;
    if burst_end(c, chan[c].burst_packet, chan[c].burst_offset) = chan[c].shape[chan[c].burst_packet].length then
      chan[c].burst_packet := chan[c].burst_packet + 1;
      chan[c].burst_offset := 0;
    else
      chan[c].burst_offset := chan[c].burst_offset + BURST;
    endif;
    chan[c].reserve := false;
    undefine chan[c].reserve_slot;
  end;
end;

-- the reservation ends when the channel needs a read again
ruleset c : channel_t do
  rule "reservation ends"
    chan[c].reserve & needed(c)
  ==>
  begin
    chan[c].reserve := false;
    undefine chan[c].reserve_slot;
  end;
end;

-- An xoff channel gives back its newest slot once the slot's read has ended,
-- if no granted burst reads it and the issuer can read its block again: a
-- reserve read at once, any other while fewer than two slots are free. A slot
-- that the burst pointer has entered is given back only while no burst of the
-- channel waits to be sent and the issuer holds its packet, which the RTL's
-- reserve ensures. The read pointer goes back to the first byte of that block.
function newest(c : channel_t; s : slot_t) : boolean;
begin
  return !exists t : slot_t do
    t != s & slot[t].busy & slot[t].channel = c &
    (slot[t].packet > slot[s].packet | (slot[t].packet = slot[s].packet & slot[t].block > slot[s].block))
  endexists;
end;

function ungranted(c : channel_t; s : slot_t) : boolean;
var p : packet_t;
begin
  p := slot[s].packet;
  if chan[c].burst_packet != p then return chan[c].burst_packet < p; endif;
  return chan[c].burst_offset = 0 | slot[s].block > block_of(c, p, chan[c].burst_offset);
end;

function unsent(c : channel_t) : boolean;
begin
  return !exists i : 0..GRANTS-1 do i < granted & grant[i].channel = c endexists;
end;

ruleset c : channel_t; s : slot_t do
  rule "give back"
    !chan[c].xon & slot[s].busy & slot[s].channel = c & newest(c, s) &
    (ungranted(c, s) | (unsent(c) & slot[s].packet = chan[c].taken - 1)) &
    (slot[s].ended | MUTANT = 4) &
    ((chan[c].kept & MUTANT != 3) |
     (free_slots() < 2 & slot[s].packet = chan[c].taken - 1 &
      chan[c].issue < chan[c].shape[slot[s].packet].length))
  ==>
  begin
    cover "reserve slot given back" chan[c].kept;
    cover "slot given back in the middle of its packet" !ungranted(c, s);
    -- waived at three slots, where every read is a reserve read
    cover "slot given back while slots are short" SLOTS < 2 + KEPT | !chan[c].kept;
    assert slot[s].packet = chan[c].taken - 1 "the packet of a slot given back is no longer held by the issuer";
    chan[c].issue := slot[s].block * BLOCK + slot[s].first - chan[c].shape[slot[s].packet].start;
    release(s);
    chan[c].reserve := false;
    undefine chan[c].reserve_slot;
    chan[c].kept := false;
  end;
end;

-- segmenter

rule "send burst"
  granted > 0
==>
var c : channel_t; p : packet_t; o : offset_t; e : offset_t; h : 0..BLOCK*3; k : block_t; u : position_t; found : boolean;
begin
  c := grant[0].channel;
  p := grant[0].packet;
  o := grant[0].offset;
  e := burst_end(c, p, o);
  assert chan[c].sent_packet = p & chan[c].sent_offset = o "burst out of order";

  for i := 0 to BURST - 1 do
    if o + i < e then
      k := block_of(c, p, o + i);
      u := position_of(c, p, o + i);
      found := false;
      for s : slot_t do
        if holds(s, c, p, k) then
          found := true;
          assert u >= slot[s].first & u < slot[s].fill "burst reads a byte that has not arrived";
          if slot[s].bad then
            chan[c].sent_bad := true;
          else
            assert !isundefined(slot[s].data[u].offset) "burst reads a line before it is written";
            assert slot[s].data[u].channel = c & slot[s].data[u].packet = p & slot[s].data[u].offset = o + i
              "burst carries the wrong byte";
          endif;
        endif;
      endfor;
      assert found "burst reads a slot that its channel does not hold";
    endif;
  endfor;

  cover "burst reads two slots" block_of(c, p, o) != block_of(c, p, e - 1);

  for s : slot_t do
    if slot[s].busy & slot[s].channel = c & slot[s].packet = p then
      h := slot[s].block * BLOCK + slot[s].last - 1;
      cover "burst ends inside the last line of a slot that it keeps"
        h - h % LINE < chan[c].shape[p].start + e & chan[c].shape[p].start + e <= h;
      if MUTANT = 1 then
        if chan[c].shape[p].start + o <= h & h - h % LINE < chan[c].shape[p].start + e then
          release(s);
        endif;
      else
        if chan[c].shape[p].start + o <= h & h < chan[c].shape[p].start + e then
          release(s);
        endif;
      endif;
    endif;
  endfor;

  if e = chan[c].shape[p].length then
    cover "bad packet sent" chan[c].sent_bad;
    chan[c].sent_packet := p + 1;
    chan[c].sent_offset := 0;
    chan[c].sent_bad := false;
  else
    chan[c].sent_offset := e;
  endif;

  for i := 0 to GRANTS - 2 do
    grant[i] := grant[i + 1];
  endfor;
  undefine grant[GRANTS - 1];
  granted := granted - 1;
  tidy(c);
end;

-- flow control

ruleset c : channel_t do
  rule "toggle xon"
    !frozen
  ==>
  begin
    chan[c].xon := !chan[c].xon;
  end;
end;

rule "freeze xon"
  !frozen
==>
begin
  frozen := true;
end;

-- once xon is frozen, every xon channel must finish
rule "finished"
  frozen &
  forall c : channel_t do
    chan[c].xon -> chan[c].sent_packet = chan[c].posted
  endforall
==>
begin
end;

invariant "a block is held by at most one slot"
  forall a : slot_t do forall b : slot_t do
    (a != b & slot[a].busy & slot[b].busy) ->
      !(slot[a].channel = slot[b].channel & slot[a].packet = slot[b].packet & slot[a].block = slot[b].block)
  endforall endforall;

invariant "an outstanding tag names a busy slot"
  forall s : slot_t do host[s].open -> (slot[s].busy & !slot[s].ended) endforall;

invariant "the reserve slot belongs to its holder"
  forall c : channel_t do
    chan[c].reserve -> (slot[chan[c].reserve_slot].busy & slot[chan[c].reserve_slot].channel = c)
  endforall;
