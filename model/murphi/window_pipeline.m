-- window manager pipeline of one session, cycle by cycle, scaled down:
-- sequence numbers modulo 16 (4,096), half space 8 (2,048), granules of
-- 2 bits (64), words of 2 granules (256), 2 banks (4), bitmap storage 8
-- (1,024), windows up to 6, result beats of 2 bits (64) and bitmaps of 2 or
-- 4 bits (64 and 128)

const
  SN_SPACE: 16;
  HALF: 8;
  STORAGE: 8;
  WINDOW: 6;
  GRANULES: 8;
  NONE: 0;
  FAILED: 1;
  ACKED: 2;

type
  sn_t: 0..SN_SPACE-1;
  distance_t: 0..SN_SPACE;
  granule_t: 0..GRANULES-1;
  bank_t: 0..1;
  bit_t: 0..3;
  lane_bit_t: 0..1;
  slot_t: 0..STORAGE-1;
  code_t: 0..2;
  event_t: 0..6;
  chunk_t: 0..6;
  need_t: -5..10;
  outcome_t: 0..2;

  word_t: array [bit_t] of boolean;
  lane_t: array [lane_bit_t] of boolean;

  phase_t: enum { IDLE, LOAD, PLAN, READ, WAIT, FILL, LANE, WRITE, DRAIN, FINISH };
  op_t: enum { OP_COMMIT, OP_WINDOW, OP_RETX, OP_RESULT };
  packer_t: enum { P_IDLE, P_WINDOW, P_WALK, P_RETX };

  regs_t: record
    start: sn_t;
    next: sn_t;
    pending: boolean;
    bank: array [bank_t] of word_t;
    rdata: array [bank_t] of word_t;
    capture: array [bank_t] of word_t;

    commit_valid: boolean;
    commit_next: sn_t;
    request_valid: boolean;
    request_retx: boolean;
    request_from: sn_t;

    beat_full: boolean;
    beat_last: boolean;
    beat: lane_t;
    header_ba: boolean;
    header_ssn: sn_t;
    header_code: code_t;
    header_ok: boolean;
    result_busy: boolean;
    ended: boolean;

    phase: phase_t;
    op: op_t;
    op_start: sn_t;
    op_next: sn_t;
    op_target: sn_t;
    op_ba: boolean;
    op_ssn: sn_t;
    op_code: code_t;
    op_pending: boolean;
    op_ahead: boolean;
    op_clear: boolean;
    granule: granule_t;
    remaining: 0..5;
    range_low: sn_t;
    range_high: sn_t;
    word_bank: bank_t;
    work: word_t;
    found: boolean;
    new_start: sn_t;
    chunk: chunk_t;
    need: need_t;
    carry: boolean;

    runs_busy: boolean;
    failed_mask: lane_t;
    acked_mask: lane_t;
    runs_granule: granule_t;
    runs_last: boolean;
    run_open: boolean;
    run_first: sn_t;
    run_acked: boolean;

    cq_valid: boolean;
    cq_acked: boolean;
    cq_first: sn_t;
    cq_count: 1..8;
  end;

var
  r: regs_t;

  -- packer and MAC
  packer: packer_t;
  packer_start: sn_t;
  packer_next: sn_t;
  mac_valid: boolean;
  mac_last: boolean;
  mac_ba: boolean;
  mac_ssn: sn_t;
  mac_code: code_t;
  mac_bits: lane_t;
  mac_left: 0..4;

  -- reference
  spec_tx: array [slot_t] of boolean;
  spec_start: sn_t;
  spec_next: sn_t;
  spec_done_next: sn_t;
  expected: array [slot_t] of outcome_t;
  beat_index: 0..4;
  last_valid: boolean;
  last_end: sn_t;
  last_acked: boolean;
  arrived_pending: boolean;
  commit_after: boolean;
  abort_after: boolean;
  ppdu_out: boolean;

function dist(a: sn_t; b: sn_t): distance_t;
begin
  return (b + SN_SPACE - a) % SN_SPACE;
end;

function bank_of(g: granule_t): bank_t;
begin
  return (g / 2) % 2;
end;

function length_of(code: code_t): distance_t;
begin
  if code = 0 then return 2; elsif code = 1 then return 4; else return 8; endif;
end;

function beats_of(code: code_t): 0..4;
begin
  return length_of(code) / 2;
end;

-- bit i of granule g lies in [low, high)
function in_range(g: granule_t; i: lane_bit_t; low: sn_t; high: sn_t): boolean;
begin
  return dist(low, (2 * g + i) % SN_SPACE) < dist(low, high);
end;

function spec_first(from: sn_t; high: sn_t): distance_t;
var
  x: sn_t;
begin
  for k: 0..STORAGE-1 do
    x := (from + k) % SN_SPACE;
    if k < dist(from, high) & spec_tx[x % STORAGE] then
      return k;
    endif;
  endfor;
  return SN_SPACE;
end;

procedure check_entry(acked: boolean; first: sn_t; count: distance_t);
var
  o: outcome_t;
  x: sn_t;
begin
  if acked then o := ACKED; else o := FAILED; endif;
  assert count >= 1 & count <= WINDOW "entry count out of range";
  assert !(last_valid & last_end = first & last_acked = acked) "run split in two entries";
  for k: 0..STORAGE-1 do
    x := (first + k) % SN_SPACE;
    if k < count then
      assert expected[x % STORAGE] = o "entry for a sequence number not retired so";
      expected[x % STORAGE] := NONE;
    endif;
  endfor;
  last_valid := true;
  last_end := (first + count) % SN_SPACE;
  last_acked := acked;
end;

-- one clock edge with this cycle's inputs
procedure clock(event: event_t; cq_ready: boolean; next_bits: 0..3);
var
  o: regs_t;
  ba_ready: boolean;
  take_beat: boolean;
  rot: lane_t;
  t: lane_t;
  chunk_bits: lane_t;
  failed: lane_t;
  acked: lane_t;
  available: boolean;
  use_chunk: boolean;
  advance: boolean;
  lane: 0..1;
  d: distance_t;
  b: distance_t;
  hit: boolean;
  hit_sn: sn_t;
  sel_failed: boolean;
  m: lane_t;
  prefix: lane_t;
  stop: lane_t;
  stop_at: 0..2;
  first_bit: 0..2;
  first: sn_t;
  run_end: sn_t;
  emit: boolean;
  emitted: boolean;
  can_emit: boolean;
  x: sn_t;
  commit_in: boolean;
  abort_in: boolean;
  before_after: boolean;
begin
  o := r;
  if o.result_busy then
    before_after := commit_after | abort_after;
  endif;
  emitted := false;
  commit_in := event = 1 | event = 2;
  abort_in := event = 6;

  -- input acceptance
  ba_ready := !o.beat_full & cq_ready
              & (!o.result_busy | (!o.ended & o.phase != LOAD & o.phase != PLAN));
  take_beat := ba_ready & mac_valid;
  if commit_in then
    r.commit_valid := true;
    r.commit_next := (packer_next + event) % SN_SPACE;
    r.pending := true;
    spec_next := (packer_next + event) % SN_SPACE;
    ppdu_out := true;
    if o.beat_full | o.result_busy then
      commit_after := true;
    endif;
    r.header_ok := false;
    packer := P_IDLE;
    undefine packer_start;
    undefine packer_next;
  endif;
  if abort_in then
    r.pending := false;
    ppdu_out := false;
    if o.beat_full | o.result_busy then
      abort_after := true;
    endif;
    r.header_ok := false;
  endif;
  if event >= 3 & event <= 5 then
    r.request_valid := true;
    r.request_retx := event != 3;
    if event = 3 then
      packer := P_WINDOW;
      undefine r.request_from;
    else
      packer := P_RETX;
      if event = 5 then
        r.request_from := packer_next;
      else
        r.request_from := (packer_start + event - 4) % SN_SPACE;
      endif;
    endif;
  endif;
  if take_beat then
    r.beat_full := true;
    r.beat_last := mac_last;
    if o.result_busy then
      for i: 0..1 do
        r.beat[(i + o.op_ssn) % 2] := mac_bits[i];
      endfor;
      -- reference: acknowledgements of this beat
      for i: 0..1 do
        x := (o.op_ssn + 2 * beat_index + i) % SN_SPACE;
        if o.phase != DRAIN & mac_bits[i] & dist(o.op_start, x) < dist(o.op_start, o.op_next)
           & spec_tx[x % STORAGE]
           & (o.op_ahead | 2 * beat_index + i >= SN_SPACE - dist(o.op_start, o.op_ssn))
           & expected[x % STORAGE] = NONE then
          expected[x % STORAGE] := ACKED;
          spec_tx[x % STORAGE] := false;
        endif;
      endfor;
      beat_index := beat_index + 1;
    else
      r.header_ba := mac_ba;
      r.header_ssn := mac_ssn;
      r.header_code := mac_code;
      r.header_ok := o.pending & !commit_in & !abort_in;
      arrived_pending := o.pending & !commit_in & !abort_in;
      commit_after := false;
      abort_after := false;
      beat_index := 0;
    endif;
    mac_valid := false;
    undefine mac_last;
    undefine mac_bits;
    undefine mac_ssn;
    undefine mac_code;
    undefine mac_ba;
    -- the next bitmap beat follows at once
    if mac_left > 0 then
      mac_valid := true;
      mac_bits[0] := next_bits % 2 = 1;
      mac_bits[1] := next_bits / 2 = 1;
      mac_left := mac_left - 1;
      mac_last := mac_left = 0;
    endif;
  endif;

  -- sram: a read gives rdata after the edge, captured one edge later
  for q: bank_t do
    r.capture[q] := o.rdata[q];
  endfor;

  -- run encoder
  if o.runs_busy then
    sel_failed := exists i: lane_bit_t do o.failed_mask[i] endexists
                  | o.run_open & !o.run_acked;
    if sel_failed then m := o.failed_mask; else m := o.acked_mask; endif;
    assert !o.run_open | o.run_acked = !sel_failed "failed run open while acknowledging";
    prefix[0] := o.run_open | m[0];
    prefix[1] := prefix[0] | m[1];
    stop[0] := !m[0] & prefix[0];
    stop[1] := !m[1] & prefix[1];
    if stop[0] then stop_at := 0; elsif stop[1] then stop_at := 1; else stop_at := 2; endif;
    if m[0] then first_bit := 0; elsif m[1] then first_bit := 1; else first_bit := 2; endif;
    if o.run_open then
      first := o.run_first;
    elsif first_bit < 2 then
      first := (2 * o.runs_granule + first_bit) % SN_SPACE;
    else
      undefine first;
    endif;
    emit := stop_at < 2 | prefix[1] & o.runs_last;
    can_emit := !o.cq_valid | cq_ready;
    if emit & can_emit then
      run_end := (2 * o.runs_granule + stop_at) % SN_SPACE;
      check_entry(!sel_failed, first, dist(first, run_end));
      r.cq_acked := !sel_failed;
      r.cq_first := first;
      r.cq_count := dist(first, run_end);
      r.cq_valid := true;
      emitted := true;
      r.run_open := false;
      undefine r.run_first;
      undefine r.run_acked;
      for i: 0..1 do
        if i <= stop_at then m[i] := false; endif;
      endfor;
    elsif !emit & prefix[1] then
      r.run_open := true;
      r.run_first := first;
      r.run_acked := !sel_failed;
      m[0] := false;
      m[1] := false;
    endif;
    if !emit | can_emit then
      if sel_failed then r.failed_mask := m; else r.acked_mask := m; endif;
    endif;
    r.runs_busy := exists i: lane_bit_t do r.failed_mask[i] | r.acked_mask[i] endexists
                   | emit & !can_emit;
    if !r.runs_busy then
      undefine r.runs_granule;
      undefine r.runs_last;
    endif;
  endif;
  if o.cq_valid & cq_ready & !emitted then
    r.cq_valid := false;
    undefine r.cq_acked;
    undefine r.cq_first;
    undefine r.cq_count;
  endif;

  -- engine
  switch o.phase
  case IDLE:
    last_valid := false;
    undefine last_end;
    undefine last_acked;
    if o.commit_valid then
      r.op := OP_COMMIT;
      r.op_target := o.commit_next;
      r.commit_valid := false;
      undefine r.commit_next;
      r.phase := LOAD;
    elsif o.request_valid then
      if o.request_retx then
        r.op := OP_RETX;
        r.op_target := o.request_from;
      else
        r.op := OP_WINDOW;
      endif;
      r.request_valid := false;
      undefine r.request_retx;
      undefine r.request_from;
      r.phase := LOAD;
    elsif o.beat_full then
      r.op := OP_RESULT;
      r.op_ba := o.header_ba;
      r.op_ssn := o.header_ssn;
      r.op_code := o.header_code;
      r.result_busy := true;
      r.ended := o.beat_last;
      r.beat_full := take_beat;
      undefine r.header_ba;
      undefine r.header_ssn;
      undefine r.header_code;
      r.phase := LOAD;
    endif;

  case LOAD:
    r.op_start := o.start;
    r.op_next := o.next;
    r.op_pending := o.pending;
    r.phase := PLAN;

  case PLAN:
    r.found := false;
    r.chunk := 0;
    r.carry := false;
    switch o.op
    case OP_WINDOW:
      r.phase := FINISH;
    case OP_COMMIT:
      r.range_low := o.op_next;
      r.range_high := o.op_target;
      if o.op_target = o.op_next then r.phase := FINISH; else r.phase := READ; endif;
    case OP_RETX:
      r.range_low := o.op_target;
      r.range_high := o.op_next;
      if dist(o.op_start, o.op_target) < dist(o.op_start, o.op_next) then
        r.phase := READ;
      else
        r.phase := FINISH;
      endif;
    case OP_RESULT:
      r.range_low := o.op_start;
      r.range_high := o.op_next;
      d := dist(o.op_start, o.op_ssn);
      r.op_ahead := d < HALF;
      b := SN_SPACE - d;
      assert (o.header_ok & o.op_pending) = (arrived_pending & !before_after)
             "result applied against the order of arrival";
      if o.header_ok & o.op_pending then
        assert o.op_start = spec_start & o.op_next = spec_done_next "engine read a stale window";
      endif;
      if !(o.header_ok & o.op_pending) then
        r.op_clear := false;
        r.phase := DRAIN;
      elsif !o.op_ba then
        r.op_clear := true;
        r.phase := DRAIN;
      elsif d >= HALF & b >= length_of(o.op_code) then
        r.op_clear := true;
        r.op_ahead := false;
        r.phase := DRAIN;
      else
        r.op_clear := true;
        if o.op_start = o.op_next then r.phase := DRAIN; else r.phase := READ; endif;
        -- reference: failures before the SSN
        if d < HALF then
          for k: 0..WINDOW-1 do
            x := (o.op_start + k) % SN_SPACE;
            if k < d & k < dist(o.op_start, o.op_next) & spec_tx[x % STORAGE] then
              expected[x % STORAGE] := FAILED;
              spec_tx[x % STORAGE] := false;
            endif;
          endfor;
        endif;
      endif;
      if d < HALF then
        r.need := 0 - (o.op_ssn / 2 + GRANULES - o.op_start / 2) % GRANULES;
      else
        r.need := (o.op_start / 2 + GRANULES - o.op_ssn / 2) % GRANULES;
      endif;
    endswitch;
    if r.phase = READ then
      r.granule := r.range_low / 2;
      r.remaining := ((r.range_low % 2) + dist(r.range_low, r.range_high) + 1) / 2;
    endif;

  case READ:
    r.word_bank := bank_of(o.granule);
    r.rdata[bank_of(o.granule)] := o.bank[bank_of(o.granule)];
    r.phase := WAIT;

  case WAIT:
    r.phase := FILL;

  case FILL:
    r.work := o.capture[o.word_bank];
    r.phase := LANE;

  case LANE:
    lane := o.granule % 2;
    for i: 0..1 do
      t[i] := o.work[2 * lane + i] & in_range(o.granule, i, o.range_low, o.range_high);
    endfor;
    advance := true;
    switch o.op
    case OP_COMMIT:
      for i: 0..1 do
        if in_range(o.granule, i, o.range_low, o.range_high) then
          r.work[2 * lane + i] := true;
        endif;
      endfor;
    case OP_RETX:
      hit := t[0] | t[1];
      if hit then
        r.found := true;
        if t[0] then hit_sn := 2 * o.granule; else hit_sn := 2 * o.granule + 1; endif;
        r.new_start := hit_sn;
      endif;
    case OP_WINDOW:
      error "window request in a walk";
    case OP_RESULT:
      -- chunk j holds granule op_ssn/2 + j
      available := o.chunk >= beats_of(o.op_code) | o.beat_full;
      use_chunk := o.chunk = o.need & o.chunk <= beats_of(o.op_code);
      if o.runs_busy | o.chunk < o.need & o.chunk <= beats_of(o.op_code) | use_chunk & !available then
        advance := false;
      endif;
      if o.chunk <= beats_of(o.op_code) & o.chunk <= o.need & available & !o.runs_busy then
        r.chunk := o.chunk + 1;
        if o.chunk < beats_of(o.op_code) then
          r.beat_full := take_beat;
          r.ended := o.beat_last;
          r.carry := o.beat[0] & o.op_ssn % 2 = 1;
        else
          r.carry := false;
        endif;
      endif;
      for i: 0..1 do
        chunk_bits[i] := false;
      endfor;
      if use_chunk & available then
        if o.op_ssn % 2 = 1 then
          chunk_bits[0] := o.carry;
          chunk_bits[1] := o.chunk < beats_of(o.op_code) & o.beat[1];
        else
          chunk_bits[0] := o.chunk < beats_of(o.op_code) & o.beat[0];
          chunk_bits[1] := o.chunk < beats_of(o.op_code) & o.beat[1];
        endif;
      endif;
      for i: 0..1 do
        failed[i] := t[i] & o.op_ahead & (o.need < 0 | o.need = 0 & i < o.op_ssn % 2);
        acked[i] := t[i] & chunk_bits[i] & !failed[i];
      endfor;
      if advance then
        r.failed_mask := failed;
        r.acked_mask := acked;
        r.runs_busy := true;
        r.runs_granule := o.granule;
        r.runs_last := o.remaining = 1;
        r.need := o.need + 1;
        for i: 0..1 do
          r.work[2 * lane + i] := o.work[2 * lane + i] & !failed[i] & !acked[i];
        endfor;
        if !o.found then
          if t[0] & !failed[0] & !acked[0] then
            r.found := true;
            r.new_start := 2 * o.granule;
          elsif t[1] & !failed[1] & !acked[1] then
            r.found := true;
            r.new_start := 2 * o.granule + 1;
          endif;
        endif;
      endif;
    endswitch;
    if advance then
      r.granule := (o.granule + 1) % GRANULES;
      r.remaining := o.remaining - 1;
      if o.op = OP_RETX & r.found then
        r.phase := FINISH;
      elsif o.remaining = 1 | lane = 1 then
        if o.op = OP_RETX then
          if o.remaining = 1 then r.phase := FINISH; else r.phase := READ; endif;
        else
          r.phase := WRITE;
        endif;
      endif;
    endif;

  case WRITE:
    r.bank[o.word_bank] := o.work;
    if o.remaining > 0 then
      r.phase := READ;
    elsif o.op = OP_RESULT then
      r.phase := DRAIN;
    else
      r.phase := FINISH;
    endif;

  case DRAIN:
    if o.beat_full then
      r.beat_full := take_beat;
      r.ended := o.beat_last;
    endif;
    if o.ended & !o.runs_busy then
      r.phase := FINISH;
    endif;

  case FINISH:
    switch o.op
    case OP_COMMIT:
      r.next := o.op_target;
      assert o.op_next = spec_done_next "commit applied to a stale next";
      for k: 0..WINDOW-1 do
        if k < dist(spec_done_next, o.op_target) then
          spec_tx[(spec_done_next + k) % STORAGE] := true;
        endif;
      endfor;
      spec_done_next := o.op_target;
      assert forall k: slot_t do
        r.bank[(k / 4)][k % 4] = spec_tx[k]
      endforall "commit left the bitmap wrong";
    case OP_WINDOW:
      assert o.op_start = spec_start & o.op_next = spec_next "window response stale";
      assert packer = P_WINDOW "unexpected window response";
      packer := P_WALK;
      packer_start := o.op_start;
      packer_next := o.op_next;
    case OP_RETX:
      d := spec_first(o.op_target, o.op_next);
      if dist(o.op_start, o.op_target) >= dist(o.op_start, o.op_next) then
        d := SN_SPACE;
      endif;
      assert o.found = (d < SN_SPACE) "retransmission search missed or invented";
      if o.found then
        assert o.new_start = (o.op_target + d) % SN_SPACE "retransmission search found the wrong SN";
      endif;
      assert packer = P_RETX "unexpected retransmission response";
      packer := P_WALK;
    case OP_RESULT:
      if o.op_clear then
        if o.found then
          r.start := o.new_start;
        elsif o.op_ba & (o.op_ahead | SN_SPACE - dist(o.op_start, o.op_ssn) < length_of(o.op_code)) then
          r.start := o.op_next;
        endif;
        if o.header_ok then
          assert !commit_after "an older result cleared a newer commit's pending flag";
          r.pending := false;
          ppdu_out := false;
        endif;
      endif;
      d := spec_first(o.op_start, o.op_next);
      if o.op_clear & o.op_ba then
        if d < SN_SPACE then spec_start := (o.op_start + d) % SN_SPACE; else spec_start := o.op_next; endif;
      endif;
      assert r.start = spec_start "window start differs from the reference";
      assert forall k: slot_t do
        r.bank[(k / 4)][k % 4] = spec_tx[k]
      endforall "result left the bitmap wrong";
      assert forall k: slot_t do expected[k] = NONE | r.cq_valid endforall "retirement without entry";
      r.result_busy := false;
      undefine beat_index;
      undefine arrived_pending;
      undefine commit_after;
      undefine abort_after;
      undefine r.ended;
      undefine r.op_ba;
      undefine r.op_ssn;
      undefine r.op_code;
      undefine r.op_ahead;
      undefine r.op_clear;
      undefine r.header_ok;
    endswitch;
    r.phase := IDLE;
    undefine r.op;
    undefine r.op_start;
    undefine r.op_next;
    undefine r.op_target;
    undefine r.op_pending;
    undefine r.granule;
    undefine r.remaining;
    undefine r.range_low;
    undefine r.range_high;
    undefine r.word_bank;
    undefine r.work;
    undefine r.found;
    undefine r.new_start;
    undefine r.chunk;
    undefine r.need;
    undefine r.carry;
    for q: bank_t do
      undefine r.capture[q];
      undefine r.rdata[q];
    endfor;
  endswitch;

  if r.phase = IDLE & o.phase = FINISH & !r.beat_full then
    undefine r.beat;
    undefine r.beat_last;
  endif;
  if !r.run_open then
    undefine r.run_first;
    undefine r.run_acked;
  endif;
end;

-- a clock edge; events: 0 none, 1 and 2 commit of that many new MPDUs,
-- 3 window request, 4 retransmission request from start, 5 from next,
-- 6 abort. cq_ready low matters only
-- while an entry waits, and the bits of a following beat only when a beat
-- is taken, so both vary only then. a packer that holds a window acts at once
ruleset event: event_t; cq_ready: boolean; next_bits: 0..3 do
  rule "clock"
    (cq_ready | r.cq_valid)
    & (next_bits = 0 | mac_valid & mac_left > 0)
    & ((event = 0 & packer != P_WALK)
    | (event = 1 | event = 2) & packer = P_WALK & !r.commit_valid
      & dist(packer_start, (packer_next + event) % SN_SPACE) <= WINDOW
    | event = 3 & packer = P_IDLE & !r.pending & !r.request_valid
    | event = 4 & packer = P_WALK
      & dist(packer_start, (packer_start + event - 4) % SN_SPACE) <= dist(packer_start, packer_next)
    | event = 5 & packer = P_WALK
    | event = 6 & ppdu_out)
  ==>
  begin
    clock(event, cq_ready, next_bits);
  endrule;
endruleset;

-- SSN of a header relative to the window start: at, ahead by 1 and 7,
-- behind by 8 (half the space) and 1
function header_offset(k: 0..4): sn_t;
begin
  switch k
  case 0: return 0;
  case 1: return 1;
  case 2: return 7;
  case 3: return 8;
  else return 15;
  endswitch;
end;

-- the MAC offers a header of any kind, then the result's bitmap beats
ruleset ba: boolean; k: 0..4; code: code_t do
  rule "header"
    !mac_valid & mac_left = 0 & !r.result_busy
    & (ba & code != 2 | !ba & k = 0 & code = 0)
  ==>
  begin
    mac_valid := true;
    mac_ba := ba;
    mac_ssn := (r.start + header_offset(k)) % SN_SPACE;
    mac_code := code;
    if ba then
      mac_left := beats_of(code);
      mac_last := false;
    else
      mac_last := true;
    endif;
  endrule;
endruleset;

startstate
begin
  undefine r;
  r.start := 0;
  r.next := 0;
  r.pending := false;
  for q: bank_t do
    for i: bit_t do
      r.bank[q][i] := false;
    endfor;
  endfor;
  r.commit_valid := false;
  r.request_valid := false;
  r.beat_full := false;
  r.result_busy := false;
  r.phase := IDLE;
  r.runs_busy := false;
  r.failed_mask[0] := false;
  r.failed_mask[1] := false;
  r.acked_mask[0] := false;
  r.acked_mask[1] := false;
  r.run_open := false;
  r.cq_valid := false;
  r.header_ok := false;

  packer := P_IDLE;
  mac_valid := false;
  mac_left := 0;
  for k: slot_t do
    spec_tx[k] := false;
    expected[k] := NONE;
  endfor;
  spec_start := 0;
  spec_next := 0;
  spec_done_next := 0;
  undefine beat_index;
  last_valid := false;
  undefine last_end;
  undefine last_acked;
  undefine arrived_pending;
  undefine commit_after;
  undefine abort_after;
  ppdu_out := false;
endstartstate;

invariant "session state matches the reference between operations"
  r.phase = IDLE -> r.start = spec_start & r.next = spec_done_next
                    & (r.commit_valid | r.next = spec_next);

-- the engine waits only for beats that the MAC still owes, so with the
-- completion queue draining it always returns to IDLE
invariant "a result waits only for beats still to come"
  r.result_busy & !r.ended & !r.beat_full -> mac_valid;
