-- block-ack protocol of one session, scaled down:
-- sequence numbers modulo 16 (4,096), half space 8 (2,048), transmit window
-- and bitmap storage 4 (1,024), result bitmaps of 4 or 8 bits (64 to 1,024),
-- at most 3 MPDUs in a PPDU (256), recipient scoreboard of 2

const
  SN_SPACE: 16;
  HALF: 8;
  WINDOW: 4;
  SCOREBOARD: 2;
  PPDU_MPDUS: 3;
  CHANNEL: 2;
  AGE_LIMIT: 4;

type
  sn_t: 0..SN_SPACE-1;
  distance_t: 0..SN_SPACE;
  slot_t: 0..WINDOW-1;
  board_t: 0..SCOREBOARD-1;
  flight_t: 0..PPDU_MPDUS-1;
  channel_t: 0..CHANNEL-1;
  bit_t: 0..7;

  mpdu_t: record
    valid: boolean;
    sn: sn_t;
    fresh: boolean;
  end;

  result_t: record
    valid: boolean;
    block_ack: boolean;
    ssn: sn_t;
    long: boolean;
    bits: array [bit_t] of boolean;
    age: 0..AGE_LIMIT;
  end;

var
  -- window manager
  start: sn_t;
  next: sn_t;
  tx: array [slot_t] of boolean;
  pending: boolean;

  -- PPDU on the air
  on_air: boolean;
  flight: array [flight_t] of mpdu_t;

  -- recipient scoreboard
  board_start: sn_t;
  board: array [board_t] of boolean;

  -- results on their way to the window manager
  channel: array [channel_t] of result_t;

  -- ghost: the MPDU now in each slot is outstanding, was received
  outstanding: array [slot_t] of boolean;
  received: array [slot_t] of boolean;

function dist(a: sn_t; b: sn_t): distance_t;
begin
  return (b + SN_SPACE - a) % SN_SPACE;
end;

function in_window(x: sn_t): boolean;
begin
  return dist(start, x) < dist(start, next);
end;

function result_length(r: result_t): distance_t;
begin
  if r.long then
    return 8;
  else
    return 4;
  endif;
end;

procedure retire(x: sn_t; acknowledged: boolean);
begin
  assert in_window(x) "retired outside the window";
  assert tx[x % WINDOW] "retired without its bit";
  assert outstanding[x % WINDOW] "retired twice";
  if acknowledged then
    assert received[x % WINDOW] "acknowledged but not received";
  endif;
  tx[x % WINDOW] := false;
  outstanding[x % WINDOW] := false;
end;

procedure advance();
var
  found: boolean;
  new_start: sn_t;
  x: sn_t;
begin
  found := false;
  new_start := next;
  for i: 0..WINDOW-1 do
    x := (start + i) % SN_SPACE;
    if !found & i < dist(start, next) & tx[x % WINDOW] then
      found := true;
      new_start := x;
    endif;
  endfor;
  assert dist(start, new_start) <= dist(start, next) "window start passed next";
  for i: 0..WINDOW-1 do
    if i < dist(start, new_start) then
      assert !outstanding[(start + i) % WINDOW] "MPDU left the window unretired";
    endif;
  endfor;
  start := new_start;
end;

procedure apply(r: result_t);
var
  d: distance_t;
  b: distance_t;
  x: sn_t;
  first_bit: distance_t;
begin
  if !pending then
    -- stale, counted
  elsif !r.block_ack then
    pending := false;
  else
    d := dist(start, r.ssn);
    if d < HALF then
      for i: 0..WINDOW-1 do
        x := (start + i) % SN_SPACE;
        if i < d & in_window(x) & tx[x % WINDOW] then
          retire(x, false);
        endif;
      endfor;
      first_bit := 0;
    else
      b := SN_SPACE - d;
      first_bit := b;
    endif;
    if first_bit < result_length(r) then
      for i: 0..7 do
        x := (r.ssn + i) % SN_SPACE;
        if i >= first_bit & i < result_length(r) & r.bits[i] & in_window(x)
           & tx[x % WINDOW] then
          retire(x, true);
        endif;
      endfor;
      advance();
    endif;
    -- a result wholly behind the window retires nothing but still ends the wait
    pending := false;
  endif;
end;

procedure receive(x: sn_t; fresh: boolean);
var
  off: distance_t;
  new_start: sn_t;
  y: sn_t;
  kept: array [board_t] of boolean;
begin
  off := dist(board_start, x);
  if off < SCOREBOARD then
    board[x % SCOREBOARD] := true;
  elsif off < HALF then
    new_start := (x + SN_SPACE - SCOREBOARD + 1) % SN_SPACE;
    for k: 0..SCOREBOARD-1 do
      y := (new_start + k) % SN_SPACE;
      kept[y % SCOREBOARD] := dist(board_start, y) < SCOREBOARD & board[y % SCOREBOARD];
    endfor;
    for k: 0..SCOREBOARD-1 do
      board[k] := kept[k];
    endfor;
    board_start := new_start;
    board[x % SCOREBOARD] := true;
  else
    assert !fresh "recipient took a new MPDU for an old one";
  endif;
end;

-- the packer's walk: unacknowledged MPDUs from the window start, then new
ruleset count: 1..PPDU_MPDUS do
  rule "commit"
    !pending & !on_air
  ==>
  var
    taken: 0..PPDU_MPDUS;
    added: 0..PPDU_MPDUS;
    x: sn_t;
  begin
    taken := 0;
    added := 0;
    for i: 0..WINDOW-1 do
      x := (start + i) % SN_SPACE;
      if taken < count & in_window(x) & tx[x % WINDOW] then
        flight[taken].valid := true;
        flight[taken].sn := x;
        flight[taken].fresh := false;
        taken := taken + 1;
      endif;
    endfor;
    for i: 0..PPDU_MPDUS-1 do
      if taken < count & dist(start, next) < WINDOW then
        assert !outstanding[next % WINDOW] "slot reused while outstanding";
        tx[next % WINDOW] := true;
        outstanding[next % WINDOW] := true;
        received[next % WINDOW] := false;
        flight[taken].valid := true;
        flight[taken].sn := next;
        flight[taken].fresh := true;
        next := (next + 1) % SN_SPACE;
        taken := taken + 1;
        added := added + 1;
      endif;
    endfor;
    if taken > 0 then
      pending := true;
      on_air := true;
    endif;
    for c: channel_t do
      if channel[c].valid then
        if channel[c].age + added > AGE_LIMIT then
          undefine channel[c];
          channel[c].valid := false;
        else
          channel[c].age := channel[c].age + added;
        endif;
      endif;
    endfor;
  endrule;
endruleset;

-- MPDUs of a PPDU reach the recipient in order
ruleset f: flight_t do
  rule "deliver"
    flight[f].valid & forall e: flight_t do e < f -> !flight[e].valid endforall
  ==>
  begin
    if in_window(flight[f].sn) then
      received[flight[f].sn % WINDOW] := true;
    endif;
    receive(flight[f].sn, flight[f].fresh);
    flight[f].valid := false;
    undefine flight[f].sn;
    undefine flight[f].fresh;
  endrule;

  rule "lose"
    flight[f].valid & forall e: flight_t do e < f -> !flight[e].valid endforall
  ==>
  begin
    flight[f].valid := false;
    undefine flight[f].sn;
    undefine flight[f].fresh;
  endrule;
endruleset;

-- the PPDU ends: the MAC reports a block-ack of either length, or none.
-- a result is never delivered after AGE_LIMIT newer sequence numbers were
-- assigned (1,024 at full size), or it would be read against the next lap
ruleset c: channel_t; kind: 0..2 do
  rule "result"
    on_air & !channel[c].valid
    & forall f: flight_t do !flight[f].valid endforall
  ==>
  begin
    on_air := false;
    channel[c].valid := true;
    channel[c].age := 0;
    channel[c].block_ack := kind != 0;
    if kind != 0 then
      channel[c].ssn := board_start;
      channel[c].long := kind = 2;
      for i: 0..7 do
        channel[c].bits[i] := i < SCOREBOARD & board[(board_start + i) % SCOREBOARD];
      endfor;
    endif;
  endrule;
endruleset;

rule "abort"
  on_air
==>
begin
  on_air := false;
  pending := false;
  for f: flight_t do
    undefine flight[f];
    flight[f].valid := false;
  endfor;
endrule;

-- a result delivered twice or late
ruleset c: channel_t; e: channel_t do
  rule "duplicate"
    channel[c].valid & !channel[e].valid
  ==>
  begin
    channel[e] := channel[c];
  endrule;
endruleset;

ruleset c: channel_t do
  rule "apply"
    channel[c].valid
  ==>
  var
    r: result_t;
  begin
    r := channel[c];
    undefine channel[c];
    channel[c].valid := false;
    apply(r);
  endrule;
endruleset;

startstate
begin
  start := 0;
  next := 0;
  pending := false;
  on_air := false;
  board_start := 0;
  for k: slot_t do
    tx[k] := false;
    outstanding[k] := false;
    received[k] := false;
  endfor;
  for k: board_t do
    board[k] := false;
  endfor;
  for f: flight_t do
    undefine flight[f];
    flight[f].valid := false;
  endfor;
  for c: channel_t do
    undefine channel[c];
    channel[c].valid := false;
  endfor;
endstartstate;

invariant "window no larger than its storage"
  dist(start, next) <= WINDOW;

invariant "bit set exactly for outstanding MPDUs"
  forall k: slot_t do tx[k] = outstanding[k] endforall;

invariant "no outstanding MPDU outside the window"
  forall k: slot_t do
    outstanding[k] -> exists i: slot_t do
      i < dist(start, next) & (start + i) % WINDOW = k
    endexists
  endforall;

liveness "pending clears"
  !pending;

liveness "window drains"
  start = next;
