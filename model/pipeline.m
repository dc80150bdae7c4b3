-- sizes are in dwords, and line l of a slot is in bank l mod 4
const
  CHANNELS : 2;
  SLOTS : 2;
  LINES : 8;
  BANKS : 4;
  LINE : 8;
  SLOT : 64;
  BURST : 32;
  BOUNDARY : 16;
  DEPTH : 4;
  GRANTS : 2;
  BURSTS : 3;
  CONFIGS : 5;
  MUTANT : 0;

type
  channel_t : 0..CHANNELS-1;
  slot_t : 0..SLOTS-1;
  line_t : 0..LINES-1;
  bank_t : 0..BANKS-1;
  dword_t : 0..SLOT;
  burst_t : 0..BURSTS-1;
  age_t : 0..7;

  beat_r : record
    valid : boolean;
    slot : slot_t;
    low : dword_t;
    high : dword_t;
    failed : boolean;
    age : age_t;
  end;

  group_r : record
    slot : slot_t;
    line : line_t;
    two : boolean;
    fill : dword_t;
    failed : boolean;
    held : boolean;
    age : age_t;
  end;

  event_r : record
    valid : boolean;
    slot : slot_t;
    fill : dword_t;
    held : boolean;
    age : age_t;
  end;

  grant_r : record
    channel : channel_t;
    burst : burst_t;
    parity : boolean;
  end;

var
  config : 0..CONFIGS-1;
  depth : 1..DEPTH;

  -- completer
  open : array[slot_t] of boolean;
  sent : array[slot_t] of dword_t;
  current : 0..SLOTS;
  current_end : dword_t;

  -- completion path
  input : beat_r;
  decoded : beat_r;
  expected : array[slot_t] of dword_t;
  outstanding : array[slot_t] of boolean;
  queue : array[0..DEPTH-1] of group_r;
  count : 0..DEPTH;
  written_group : event_r;
  fill_event : event_r;
  fill : array[slot_t] of dword_t;
  written : array[slot_t] of array[line_t] of boolean;
  pending : array[slot_t] of array[line_t] of boolean;
  bad : array[slot_t] of boolean;
  generation : array[slot_t] of boolean;

  -- scheduler and segmenter
  pointer : array[channel_t] of burst_t;
  parity : array[channel_t] of boolean;
  ready : array[channel_t] of boolean;
  grant : array[0..GRANTS-1] of grant_r;
  granted : 0..GRANTS;
  reading : boolean;
  burst : grant_r;
  step : 0..BURST/LINE;

-- configurations, listed in the models chapter of the documentation

function request_start(s : slot_t) : dword_t;
begin
  switch config
    case 0: if s = 0 then return 0; else return 6; endif;
    case 1: if s = 0 then return 28; else return 0; endif;
    case 2: return 6;
    case 3: if s = 0 then return 2; else return 5; endif;
    else if s = 0 then return 4; else return 0; endif;
  endswitch;
end;

function request_end(s : slot_t) : dword_t;
begin
  switch config
    case 0: if s = 0 then return 12; else return 10; endif;
    case 1: if s = 0 then return 64; else return 40; endif;
    case 2: return 10;
    case 3: if s = 0 then return 64; else return 40; endif;
    else if s = 0 then return 64; else return 28; endif;
  endswitch;
end;

function slot_count(c : channel_t) : 0..SLOTS;
begin
  if config = 1 | config = 4 then
    if c = 0 then return 2; else return 0; endif;
  endif;
  return 1;
end;

function list_slot(c : channel_t; j : 0..SLOTS-1) : slot_t;
begin
  if config = 1 | config = 4 then return j; endif;
  return c;
end;

function packet_length(c : channel_t) : 0..SLOT*SLOTS;
var n : 0..SLOT*SLOTS;
begin
  n := 0;
  for j := 0 to slot_count(c) - 1 do
    n := n + request_end(list_slot(c, j)) - request_start(list_slot(c, j));
  endfor;
  return n;
end;

function burst_count(c : channel_t) : 0..BURSTS;
begin
  return (packet_length(c) + BURST - 1) / BURST;
end;

function burst_low(c : channel_t; b : burst_t) : 0..SLOT*SLOTS;
begin
  return b * BURST;
end;

function burst_high(c : channel_t; b : burst_t) : 0..SLOT*SLOTS;
begin
  if (b + 1) * BURST < packet_length(c) then return (b + 1) * BURST; endif;
  return packet_length(c);
end;

-- packet dword at which the j-th slot of the channel's list begins
function base(c : channel_t; j : 0..SLOTS-1) : 0..SLOT*SLOTS;
begin
  if j = 0 then return 0; endif;
  return request_end(list_slot(c, 0)) - request_start(list_slot(c, 0));
end;

function overlaps(c : channel_t; b : burst_t; j : 0..SLOTS-1) : boolean;
var top : 0..SLOT*SLOTS;
begin
  if j >= slot_count(c) then return false; endif;
  top := base(c, j) + request_end(list_slot(c, j)) - request_start(list_slot(c, j));
  return burst_low(c, b) < top & base(c, j) < burst_high(c, b);
end;

-- the burst's dwords in the j-th slot, in slot dwords
function overlap_low(c : channel_t; b : burst_t; j : 0..SLOTS-1) : dword_t;
begin
  if burst_low(c, b) > base(c, j) then
    return request_start(list_slot(c, j)) + burst_low(c, b) - base(c, j);
  endif;
  return request_start(list_slot(c, j));
end;

function overlap_high(c : channel_t; b : burst_t; j : 0..SLOTS-1) : dword_t;
begin
  if burst_high(c, b) - base(c, j) < request_end(list_slot(c, j)) - request_start(list_slot(c, j)) then
    return request_start(list_slot(c, j)) + burst_high(c, b) - base(c, j);
  endif;
  return request_end(list_slot(c, j));
end;

-- the i-th line of a burst, as slot * LINES + line, or -1
function burst_line(c : channel_t; b : burst_t; i : 0..LINES) : -1..SLOTS*LINES-1;
var n : 0..LINES*SLOTS; first : line_t; last : line_t;
begin
  n := 0;
  for j := 0 to SLOTS - 1 do
    if overlaps(c, b, j) then
      first := overlap_low(c, b, j) / LINE;
      last := (overlap_high(c, b, j) - 1) / LINE;
      if i < n + last - first + 1 then return list_slot(c, j) * LINES + first + i - n; endif;
      n := n + last - first + 1;
    endif;
  endfor;
  return -1;
end;

function beats(c : channel_t; b : burst_t) : 0..BURST/LINE;
begin
  return (burst_high(c, b) - burst_low(c, b) + LINE - 1) / LINE;
end;

-- every dword of the burst counted in the fill of the burst's own allocation
function arrived(c : channel_t; b : burst_t; q : boolean; f : array[slot_t] of dword_t) : boolean;
var s : slot_t;
begin
  for j := 0 to SLOTS - 1 do
    if overlaps(c, b, j) then
      s := list_slot(c, j);
      if generation[s] != q | f[s] < overlap_high(c, b, j) then return false; endif;
    endif;
  endfor;
  return true;
end;

function estimate(c : channel_t; b : burst_t; q : boolean; f : array[slot_t] of dword_t) : boolean;
var s : slot_t;
begin
  if MUTANT != 3 then return arrived(c, b, q, f); endif;
  for j := SLOTS - 1 to 0 by -1 do
    if overlaps(c, b, j) then
      s := list_slot(c, j);
      return generation[s] = q & f[s] >= overlap_high(c, b, j);
    endif;
  endfor;
  return false;
end;

function touches(c : channel_t; b : burst_t; s : slot_t) : boolean;
begin
  for j := 0 to SLOTS - 1 do
    if overlaps(c, b, j) & list_slot(c, j) = s then return true; endif;
  endfor;
  return false;
end;

-- the burst carries the last requested dword of the slot
function empties(c : channel_t; b : burst_t; s : slot_t) : boolean;
begin
  for j := 0 to SLOTS - 1 do
    if overlaps(c, b, j) & list_slot(c, j) = s & overlap_high(c, b, j) = request_end(s) then return true; endif;
  endfor;
  return false;
end;

function reads(c : channel_t; b : burst_t; k : 0..BURST/LINE; i : 0..1) : -1..SLOTS*LINES-1;
begin
  if k = 0 then return burst_line(c, b, i); endif;
  if i = 0 then return burst_line(c, b, k + 1); endif;
  return -1;
end;

procedure allocate(s : slot_t);
begin
  generation[s] := !generation[s];
  fill[s] := request_start(s);
  for l : line_t do
    written[s][l] := false;
    pending[s][l] := false;
  endfor;
  bad[s] := false;
  expected[s] := request_start(s);
  outstanding[s] := true;
  open[s] := true;
  sent[s] := request_start(s);
end;

-- write queue depths of 1, 2 and 4
ruleset k : 0..CONFIGS-1; d : 0..2 do
  startstate
  begin
    depth := 1 << d;
    undefine input;
    undefine decoded;
    undefine queue;
    undefine written_group;
    undefine fill_event;
    undefine grant;
    undefine burst;
    undefine current_end;
    config := k;
    input.valid := false;
    decoded.valid := false;
    written_group.valid := false;
    fill_event.valid := false;
    count := 0;
    granted := 0;
    reading := false;
    step := 0;
    current := SLOTS;
    for s : slot_t do
      generation[s] := true;
      allocate(s);
    endfor;
    for c : channel_t do
      pointer[c] := 0;
      parity[c] := false;
      ready[c] := false;
    endfor;
  end;
end;

-- one clk_core cycle. The completer idles (choice 0), sends the next beat of
-- its current completion (1), or starts a completion for slot s (2 + 3 s +
-- kind) that runs to the end of the read (kind 0), to the next 64-byte
-- boundary (1) or fails (2). Pick is the granted channel, CHANNELS for none.
ruleset choice : 0..1+3*SLOTS; pick : 0..CHANNELS; room : boolean do
  rule "cycle"
    (choice = 0 |
     (choice = 1 & current != SLOTS) |
     (choice >= 2 & current = SLOTS & open[(choice - 2) / 3] &
      ((choice - 2) % 3 != 1 |
       (sent[(choice - 2) / 3] / BOUNDARY + 1) * BOUNDARY < request_end((choice - 2) / 3)))) &
    (pick = CHANNELS -> (granted = GRANTS | forall c : channel_t do !ready[c] endforall)) &
    (pick != CHANNELS -> (granted < GRANTS & ready[pick])) &
    (!room -> granted > 0)
  ==>
  var
    block : boolean;
    banks : array[bank_t] of boolean;
    line : -1..SLOTS*LINES-1;
    s : slot_t;
    l : line_t;
    retire : boolean;
    head : group_r;
    next_fill : array[slot_t] of dword_t;
    next_pointer : burst_t;
    release : array[slot_t] of boolean;
    group : group_r;
    make : boolean;
    first : -1..LINES;
    last : -1..LINES;
    beat : beat_r;
    n : dword_t;
  begin
    for b : bank_t do banks[b] := false; endfor;
    for t : slot_t do release[t] := false; endfor;

    -- segmenter read, unless the full write queue takes the banks
    block := count = depth & MUTANT != 6;
    cover "read held by a full write queue" block & reading;
    if reading & !block then
      for i := 0 to 1 do
        line := reads(burst.channel, burst.burst, step, i);
        if line != -1 then
          s := line / LINES;
          l := line % LINES;
          cover "first beat reads two slots" step = 0 & i = 1 & s != reads(burst.channel, burst.burst, 0, 0) / LINES;
          assert generation[s] = burst.parity "read of a slot that its burst does not own";
          assert written[s][l] | (bad[s] & !pending[s][l]) "line read before it is written";
          assert !banks[l % BANKS] "two lines of one read in the same bank";
          banks[l % BANKS] := true;
          if empties(burst.channel, burst.burst, s) & (request_end(s) - 1) / LINE = l then
            release[s] := true;
          endif;
        endif;
      endfor;
    endif;

    -- write queue head
    retire := false;
    if count > 0 then
      head := queue[0];
      if head.failed then
        retire := true;
      elsif MUTANT = 5 & head.two & !banks[head.line % BANKS] then
        assert !written[head.slot][head.line] "line written twice";
        written[head.slot][head.line] := true;
        pending[head.slot][head.line] := false;
        queue[0].line := head.line + 1;
        queue[0].two := false;
        if !queue[0].held then queue[0].age := queue[0].age + 1; endif;
      elsif !banks[head.line % BANKS] & !(head.two & banks[(head.line + 1) % BANKS]) then
        retire := true;
        assert !written[head.slot][head.line] "line written twice";
        written[head.slot][head.line] := true;
        pending[head.slot][head.line] := false;
        if head.two then
          assert !written[head.slot][head.line + 1] "line written twice";
          written[head.slot][head.line + 1] := true;
          pending[head.slot][head.line + 1] := false;
        endif;
      else
        assert count < depth "full write queue held by a read";
        cover "write held by a read" true;
        for i := 0 to DEPTH - 1 do
          if i < count then
            queue[i].held := true;
            undefine queue[i].age;
          endif;
        endfor;
      endif;
    endif;

    -- fill event, counted the cycle after the write
    for t : slot_t do next_fill[t] := fill[t]; endfor;
    if fill_event.valid then
      if !fill_event.held then
        assert fill_event.age <= 5 "line readable later than 6 cycles after its beat";
      endif;
      assert fill_event.fill >= fill[fill_event.slot] "fill of a slot moves back";
      next_fill[fill_event.slot] := fill_event.fill;
    endif;

    -- burst-ready bits
    for c : channel_t do
      if slot_count(c) > 0 then
        if pick = c then
          cover "grant and fill event on one channel" fill_event.valid & touches(c, (pointer[c] + 1) % burst_count(c), fill_event.slot);
          if pointer[c] + 1 = burst_count(c) then
            next_pointer := 0;
          else
            next_pointer := pointer[c] + 1;
          endif;
          if MUTANT = 1 then
            ready[c] := estimate(c, next_pointer, parity[c] != (next_pointer = 0), fill);
          elsif MUTANT = 2 & fill_event.valid & touches(c, pointer[c], fill_event.slot) then
            ready[c] := estimate(c, pointer[c], parity[c], next_fill);
          else
            ready[c] := estimate(c, next_pointer, parity[c] != (next_pointer = 0), next_fill);
          endif;
          grant[granted].channel := c;
          grant[granted].burst := pointer[c];
          grant[granted].parity := parity[c];
          granted := granted + 1;
          pointer[c] := next_pointer;
          if next_pointer = 0 then parity[c] := !parity[c]; endif;
        elsif fill_event.valid & touches(c, pointer[c], fill_event.slot) then
          ready[c] := estimate(c, pointer[c], parity[c], next_fill);
        endif;
      endif;
    endfor;
    for t : slot_t do fill[t] := next_fill[t]; endfor;

    -- write done, then fill event
    fill_event := written_group;
    if fill_event.valid & !fill_event.held then fill_event.age := fill_event.age + 1; endif;
    if retire then
      written_group.valid := true;
      written_group.slot := head.slot;
      written_group.fill := head.fill;
      written_group.held := head.held;
      if head.held then
        undefine written_group.age;
      else
        written_group.age := head.age + 1;
      endif;
      for i := 0 to DEPTH - 2 do queue[i] := queue[i + 1]; endfor;
      undefine queue[DEPTH - 1];
      count := count - 1;
      for i := 0 to DEPTH - 1 do
        if i < count & !queue[i].held then queue[i].age := queue[i].age + 1; endif;
      endfor;
    else
      undefine written_group;
      written_group.valid := false;
    endif;

    -- aligner: a beat completes at most two lines of its slot
    make := false;
    if decoded.valid then
      s := decoded.slot;
      if decoded.failed then
        make := true;
        group.slot := s;
        group.line := 0;
        group.two := false;
        group.fill := request_end(s);
        if MUTANT = 7 then group.fill := decoded.low; endif;
        group.failed := true;
      else
        first := -1;
        last := -1;
        for t : line_t do
          if (t + 1) * LINE > request_start(s) & t * LINE < request_end(s) then
            n := (t + 1) * LINE;
            if n > request_end(s) then n := request_end(s); endif;
            if decoded.low < n & n <= decoded.high then
              if first = -1 then first := t; endif;
              last := t;
            endif;
          endif;
        endfor;
        if first != -1 then
          assert last - first <= 1 "beat completes more than two lines";
          make := true;
          group.slot := s;
          group.line := first;
          group.two := last != first;
          group.fill := (last + 1) * LINE;
          if group.fill > request_end(s) then group.fill := request_end(s); endif;
          group.failed := false;
          cover "beat completes two lines" last != first;
        endif;
      endif;
      if make then
        group.held := exists i : 0..DEPTH-1 do i < count & queue[i].held endexists;
        if group.held then
          undefine group.age;
        else
          group.age := decoded.age + 1;
        endif;
        assert count < depth "write queue overflow";
        cover "failed completion behind queued writes of its slot"
          group.failed & exists i : 0..DEPTH-1 do i < count & queue[i].slot = group.slot endexists;
        if MUTANT = 4 & group.failed then
          for i := DEPTH - 1 to 1 by -1 do queue[i] := queue[i - 1]; endfor;
          queue[0] := group;
        else
          queue[count] := group;
        endif;
        count := count + 1;
        cover "write queue full" count = depth;
      endif;
    endif;

    -- decode and tag lookup
    if input.valid then
      s := input.slot;
      assert outstanding[s] "completion for a tag that is not outstanding";
      assert expected[s] = input.low "completion does not continue its request";
      if input.failed then
        outstanding[s] := false;
        bad[s] := true;
      else
        for t : line_t do
          if input.low < (t + 1) * LINE & t * LINE < input.high then pending[s][t] := true; endif;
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
    undefine beat;
    beat.valid := false;
    if choice = 1 then
      s := current;
      beat.valid := true;
      beat.slot := s;
      beat.failed := false;
      beat.low := sent[s];
      if sent[s] + LINE < current_end then beat.high := sent[s] + LINE; else beat.high := current_end; endif;
    elsif choice >= 2 then
      s := (choice - 2) / 3;
      beat.valid := true;
      beat.slot := s;
      beat.low := sent[s];
      if (choice - 2) % 3 = 2 then
        beat.failed := true;
        beat.high := sent[s];
        open[s] := false;
      else
        beat.failed := false;
        if (choice - 2) % 3 = 1 then
          current_end := (sent[s] / BOUNDARY + 1) * BOUNDARY;
        else
          current_end := request_end(s);
        endif;
        if sent[s] + 5 < current_end then beat.high := sent[s] + 5; else beat.high := current_end; endif;
        current := s;
      endif;
    endif;
    if beat.valid & !beat.failed then
      sent[s] := beat.high;
      if beat.high = current_end then
        current := SLOTS;
        undefine current_end;
        if beat.high = request_end(s) then open[s] := false; endif;
      endif;
    endif;
    if beat.valid then beat.age := 1; endif;
    cover "16-byte completions back to back"
      config = 2 & input.valid & input.high - input.low = 4 & beat.valid & beat.high - beat.low = 4;
    input := beat;

    -- segmenter steps and takes the next granted burst
    if reading & !block then
      step := step + 1;
      if step = beats(burst.channel, burst.burst) then
        reading := false;
        step := 0;
        undefine burst;
      endif;
    endif;
    if !reading & granted > 0 & room then
      reading := true;
      burst := grant[0];
      step := 0;
      for i := 0 to GRANTS - 2 do grant[i] := grant[i + 1]; endfor;
      undefine grant[GRANTS - 1];
      granted := granted - 1;
    endif;

    -- a released slot is requested again at once for the channel's next packet
    for t : slot_t do
      if release[t] then
        assert !outstanding[t] & !open[t] "slot released while its request is outstanding";
        cover "slot released and requested again" true;
        allocate(t);
      endif;
    endfor;
  end;
end;

invariant "burst-ready bit matches the fill"
  forall c : channel_t do
    slot_count(c) > 0 -> ready[c] = arrived(c, pointer[c], parity[c], fill)
  endforall;

liveness "channel 0 is read"
  (reading & burst.channel = 0) | slot_count(0) = 0;

liveness "channel 1 is read"
  (reading & burst.channel = 1) | slot_count(1) = 0;
