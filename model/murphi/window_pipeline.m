-- window manager pipeline of one session, cycle by cycle, scaled down:
-- sequence numbers modulo 16 (4,096), half space 8 (2,048), granules of
-- 2 bits (64), words of 2 granules (256), 2 banks (4), bitmap storage 8
-- (1,024), windows up to 6, result beats of 2 bits (64) and bitmaps of 2 or
-- 4 bits (64 and 128). the packer also serves a second session, whose fields
-- and bitmap row are not modelled: its operations leave every register that
-- they load undefined, so a parked result that reads one after it resumes is
-- an error.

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
  length_t: 0..2;
  beats_t: 0..4;
  event_t: 0..8;
  chunk_t: 0..6;
  need_t: -5..10;
  outcome_t: 0..2;

  word_t: array [bit_t] of boolean;
  lane_t: array [lane_bit_t] of boolean;

  phase_t: enum { IDLE, LOAD, PLAN, READ, WAIT, FILL, LANE, WRITE, DRAIN, PARK, FINISH };
  op_t: enum { OP_COMMIT, OP_WINDOW, OP_RETX, OP_RESULT, OP_OTHER_COMMIT, OP_OTHER_WINDOW };
  packer_t: enum { P_IDLE, P_WINDOW, P_WALK, P_RETX, P_OTHER };

  regs_t: record
    -- session fields and their delayed write
    start: sn_t;
    next: sn_t;
    pending: boolean;
    unacked: boolean;
    store_valid: boolean;
    store_start_enable: boolean;
    store_start: sn_t;
    store_next_enable: boolean;
    store_next: sn_t;
    store_unacked: boolean;

    -- bitmap banks
    bank: array [bank_t] of word_t;
    rdata: array [bank_t] of word_t;
    capture: array [bank_t] of word_t;

    -- waiting requests, of this session or the other one
    commit_valid: boolean;
    commit_other: boolean;
    commit_next: sn_t;
    request_valid: boolean;
    request_other: boolean;
    request_retx: boolean;
    request_from: sn_t;
    response_valid: boolean;

    -- result beats
    beat_full: boolean;
    beat_last: boolean;
    beat: lane_t;
    header_ba: boolean;
    header_ssn: sn_t;
    header_length: length_t;
    header_ok: boolean;
    result_busy: boolean;
    ended: boolean;
    final_held: boolean;

    -- operation
    phase: phase_t;
    op: op_t;
    op_start: sn_t;
    op_next: sn_t;
    op_target: sn_t;
    op_ba: boolean;
    op_ssn: sn_t;
    op_length: length_t;
    op_pending: boolean;
    op_ahead: boolean;
    op_clear: boolean;
    op_walked: boolean;

    -- result parked for the packer, and its walk
    parked: boolean;
    resume_drain: boolean;
    park_granule: granule_t;
    park_remaining: 0..5;
    park_first_lane: boolean;
    park_range_low: sn_t;
    park_found: boolean;
    park_new_start: sn_t;
    park_next: sn_t;

    -- walk
    granule: granule_t;
    remaining: 0..5;
    first_lane: boolean;
    range_low: sn_t;
    range_high: sn_t;
    word_bank: bank_t;
    work: word_t;
    found: boolean;
    new_start: sn_t;
    chunk: chunk_t;
    need: need_t;
    carry: boolean;

    -- run encoder: slot, working masks, open run, output register
    slot_valid: boolean;
    slot_failed: lane_t;
    slot_acked: lane_t;
    slot_granule: granule_t;
    slot_last: boolean;
    slot_first: boolean;
    busy: boolean;
    failed_q: lane_t;
    acked_q: lane_t;
    granule_q: granule_t;
    last_q: boolean;
    run_open: boolean;
    run_first: sn_t;
    run_acked: boolean;

    cq_valid: boolean;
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
  mac_length: length_t;
  mac_bits: lane_t;
  mac_left: 0..4;

  -- reference
  result_start: sn_t;
  result_next: sn_t;
  spec_tx: array [slot_t] of boolean;
  spec_start: sn_t;
  spec_next: sn_t;
  spec_done_next: sn_t;
  expected: array [sn_t] of outcome_t;
  beat_index: 0..4;
  last_valid: boolean;
  last_end: sn_t;
  last_acked: boolean;
  arrived_pending: boolean;
  commit_after: boolean;
  abort_after: boolean;
  ppdu_out: boolean;
  request_met: boolean;

function dist(a: sn_t; b: sn_t): distance_t;
begin
  return (b + SN_SPACE - a) % SN_SPACE;
end;

function other(op: op_t): boolean;
begin
  return op = OP_OTHER_COMMIT | op = OP_OTHER_WINDOW;
end;

function bank_of(g: granule_t): bank_t;
begin
  return (g / 2) % 2;
end;

function length_of(code: length_t): distance_t;
begin
  if code = 0 then return 2; elsif code = 1 then return 4; else return 8; endif;
end;

function beats_of(code: length_t): beats_t;
begin
  return length_of(code) / 2;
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
      assert expected[x] = o "entry for a sequence number not retired so";
      expected[x] := NONE;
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
  commit_in: boolean;
  abort_in: boolean;
  before_after: boolean;
  ba_ready: boolean;
  take: boolean;

  lane: lane_bit_t;
  range: lane_t;
  live: lane_t;
  chunk_bits: lane_t;
  failed: lane_t;
  acked: lane_t;
  kept: lane_t;
  beats: beats_t;
  needs_beat: boolean;
  exhausted: boolean;
  chunk_before: boolean;
  chunk_use: boolean;
  available: boolean;
  lane_ready: boolean;
  consume: boolean;
  advance: boolean;
  load: boolean;
  chunk_next: chunk_t;
  reached: boolean;
  held_idle: boolean;
  stalled: boolean;
  walk: boolean;
  stale: boolean;
  apply: boolean;
  clear_pending: boolean;

  start: boolean;
  select_failed: boolean;
  mask: lane_t;
  reach: lane_t;
  stop_at: 0..2;
  first_bit: 0..2;
  bit_found: boolean;
  first: sn_t;
  run_end: sn_t;
  emit: boolean;
  can_emit: boolean;
  left: lane_t;

  d: distance_t;
  b: distance_t;
  x: sn_t;
  session_start: sn_t;
begin
  o := r;
  before_after := false;
  if o.result_busy then
    before_after := commit_after | abort_after;
  endif;
  commit_in := event = 1 | event = 2;
  stalled := false;
  abort_in := event = 6;
  clear_pending := false;

  -- lane datapath
  consume := false;
  advance := true;
  load := false;
  if o.phase = LANE & !other(o.op) then
    lane := o.granule % 2;
    for i: lane_bit_t do
      range[i] := (!o.first_lane | i >= o.range_low % 2)
                  & (o.remaining != 1 | o.range_high % 2 = 0 | i < o.range_high % 2);
      live[i] := o.work[2 * lane + i] & range[i];
    endfor;
    if o.op = OP_RESULT then
      beats := beats_of(o.op_length);
      needs_beat := o.chunk < beats;
      exhausted := o.chunk > beats;
      chunk_before := !exhausted & o.chunk < o.need;
      chunk_use := !exhausted & o.chunk = o.need;
      available := !needs_beat | o.beat_full | o.ended;
      for i: lane_bit_t do
        chunk_bits[i] := chunk_use & available
                         & (needs_beat & o.beat_full & o.beat[i] & i >= o.op_ssn % 2 | i = 0 & o.carry);
        failed[i] := live[i] & o.op_ahead & (o.need < 0 | o.need = 0 & i < o.op_ssn % 2);
        acked[i] := live[i] & chunk_bits[i] & !failed[i];
        kept[i] := live[i] & !failed[i] & !acked[i];
      endfor;
      lane_ready := exhausted | !o.slot_valid | !o.busy;
      consume := !exhausted & o.chunk <= o.need & available & (chunk_before | lane_ready);
      advance := lane_ready & !chunk_before & !(chunk_use & !available);
      load := advance & !exhausted;
      stalled := !advance;
    endif;
  endif;
  if o.phase = DRAIN & !o.ended then
    stalled := true;
  endif;

  -- input acceptance
  ba_ready := !o.beat_full & cq_ready
              & (!o.result_busy | !o.ended & !o.parked & o.phase != LOAD & o.phase != PLAN & !o.final_held);
  take := ba_ready & mac_valid;

  if commit_in then
    r.commit_valid := true;
    r.commit_other := false;
    r.commit_next := (packer_next + event) % SN_SPACE;
    spec_next := (packer_next + event) % SN_SPACE;
    ppdu_out := true;
    if o.beat_full | o.result_busy then
      commit_after := true;
      r.header_ok := false;
    endif;
    packer := P_IDLE;
    undefine packer_start;
    undefine packer_next;
  elsif event = 8 then
    r.commit_valid := true;
    r.commit_other := true;
    undefine r.commit_next;
    packer := P_IDLE;
  elsif o.phase = IDLE then
    r.commit_valid := false;
    undefine r.commit_other;
    undefine r.commit_next;
  endif;
  if abort_in then
    ppdu_out := false;
    if o.beat_full | o.result_busy then
      abort_after := true;
      r.header_ok := false;
    endif;
  endif;
  if event >= 3 & event <= 5 then
    r.request_valid := true;
    r.request_other := false;
    r.request_retx := event != 3;
    if event = 3 then
      packer := P_WINDOW;
      undefine r.request_from;
    else
      packer := P_RETX;
      if event = 5 then
        r.request_from := packer_next;
      else
        r.request_from := packer_start;
      endif;
    endif;
  elsif event = 7 then
    r.request_valid := true;
    r.request_other := true;
    r.request_retx := false;
    undefine r.request_from;
    packer := P_OTHER;
  elsif o.phase = IDLE & !o.commit_valid then
    r.request_valid := false;
    undefine r.request_other;
    undefine r.request_retx;
    undefine r.request_from;
  endif;
  r.response_valid := false;

  -- beat register
  if take then
    r.beat_full := true;
    r.beat_last := mac_last;
    if o.result_busy then
      for i: lane_bit_t do
        r.beat[(i + o.op_ssn) % 2] := mac_bits[i];
      endfor;
      -- reference: acknowledgements of this beat
      for i: lane_bit_t do
        x := (o.op_ssn + 2 * beat_index + i) % SN_SPACE;
        if o.phase != DRAIN & mac_bits[i] & dist(result_start, x) < dist(result_start, result_next)
           & spec_tx[x % STORAGE]
           & (o.op_ahead | 2 * beat_index + i >= SN_SPACE - dist(result_start, o.op_ssn))
           & expected[x] = NONE then
          expected[x] := ACKED;
          spec_tx[x % STORAGE] := false;
        endif;
      endfor;
      beat_index := beat_index + 1;
    else
      r.header_ba := mac_ba;
      r.header_ssn := mac_ssn;
      r.header_length := mac_length;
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
    undefine mac_length;
    undefine mac_ba;
    -- the next bitmap beat follows at once
    if mac_left > 0 then
      mac_valid := true;
      mac_bits[0] := next_bits % 2 = 1;
      mac_bits[1] := next_bits / 2 = 1;
      mac_left := mac_left - 1;
      mac_last := mac_left = 0;
    endif;
  elsif consume & needs_beat | o.phase = DRAIN
        | o.phase = IDLE & !o.commit_valid & !o.request_valid & !o.parked then
    r.beat_full := false;
  endif;

  -- read data registered next to each bank
  for q: bank_t do
    r.capture[q] := o.rdata[q];
  endfor;

  -- run encoder
  start := o.slot_valid & !o.busy;
  if o.busy then
    select_failed := o.failed_q[0] | o.failed_q[1] | o.run_open & !o.run_acked;
    if select_failed then mask := o.failed_q; else mask := o.acked_q; endif;
    assert !o.run_open | o.run_acked = !select_failed "failed run open while acknowledging";
    reach[0] := mask[0] | o.run_open;
    reach[1] := reach[0] | mask[1];
    if !mask[0] & reach[0] then
      stop_at := 0;
    elsif !mask[1] & reach[1] then
      stop_at := 1;
    else
      stop_at := 2;
    endif;
    bit_found := mask[0] | mask[1];
    if mask[0] then first_bit := 0; elsif mask[1] then first_bit := 1; else first_bit := 2; endif;
    if o.run_open then
      first := o.run_first;
    elsif bit_found then
      first := (2 * o.granule_q + first_bit) % SN_SPACE;
    else
      undefine first;
    endif;
    run_end := (2 * o.granule_q + stop_at) % SN_SPACE;
    emit := stop_at < 2 | (o.run_open | bit_found) & o.last_q;
    can_emit := !o.cq_valid | cq_ready;
    for i: lane_bit_t do
      left[i] := stop_at < 2 & mask[i] & i > stop_at;
    endfor;

    if emit & can_emit then
      check_entry(!select_failed, first, dist(first, run_end));
      r.run_open := false;
    elsif !emit & (o.run_open | bit_found) then
      r.run_open := true;
      r.run_first := first;
      r.run_acked := !select_failed;
    endif;

    if !emit | can_emit then
      if select_failed then
        r.failed_q := left;
        r.busy := left[0] | left[1] | o.acked_q[0] | o.acked_q[1];
      else
        r.acked_q := left;
        r.busy := left[0] | left[1];
      endif;
    endif;
  endif;
  if start then
    -- reference: a run never joins the runs of an earlier result
    if o.slot_first then
      last_valid := false;
      undefine last_end;
      undefine last_acked;
    endif;
    r.busy := true;
    r.failed_q := o.slot_failed;
    r.acked_q := o.slot_acked;
    r.granule_q := o.slot_granule;
    r.last_q := o.slot_last;
  endif;
  if o.busy & emit & can_emit then
    r.cq_valid := true;
  elsif cq_ready then
    r.cq_valid := false;
  endif;
  if load then
    r.slot_valid := true;
    r.slot_failed := failed;
    r.slot_acked := acked;
    r.slot_granule := o.granule;
    r.slot_last := o.remaining = 1 | o.need = beats;
    r.slot_first := o.first_lane;
  elsif start then
    r.slot_valid := false;
  endif;

  -- hold of the last beat, from the state that the next cycle is sure to have
  if o.final_held & o.phase = LANE & o.op = OP_RESULT & !advance & !consume
     & !o.slot_valid & !o.busy then
    held_idle := true;
  else
    held_idle := false;
  endif;
  r.final_held := false;
  if o.result_busy & !(o.parked & o.resume_drain)
     & (o.phase = PLAN | o.phase = READ | o.phase = WAIT | o.phase = FILL | o.phase = LANE
        | o.phase = WRITE | o.phase = PARK | o.phase = IDLE) then
    beats := beats_of(o.op_length);
    if o.phase = PLAN then
      chunk_next := 0;
      reached := false;
    else
      if consume then chunk_next := o.chunk + 1; else chunk_next := o.chunk; endif;
      reached := !o.slot_valid & !o.busy & !load & o.need >= 0 & o.need >= beats - 1;
    endif;
    r.final_held := chunk_next = beats - 1 & !reached;
  endif;
  assert !(held_idle & r.final_held) "last beat held with the encoder empty";

  -- session write of the last FINISH
  if o.store_valid then
    if o.store_start_enable then
      r.start := o.store_start;
      r.unacked := o.store_unacked;
    endif;
    if o.store_next_enable then
      r.next := o.store_next;
      r.unacked := o.store_unacked;
    endif;
  endif;
  r.store_valid := false;

  -- engine
  switch o.phase
  case IDLE:
    if o.commit_valid then
      if o.commit_other then
        r.op := OP_OTHER_COMMIT;
        undefine r.op_target;
      else
        r.op := OP_COMMIT;
        r.op_target := o.commit_next;
      endif;
      r.phase := LOAD;
    elsif o.request_valid then
      if o.request_other then
        r.op := OP_OTHER_WINDOW;
        undefine r.op_target;
      elsif o.request_retx then
        r.op := OP_RETX;
        r.op_target := o.request_from;
      else
        r.op := OP_WINDOW;
      endif;
      r.phase := LOAD;
    elsif o.parked then
      r.op := OP_RESULT;
      if isundefined(o.park_next) then undefine r.op_next; else r.op_next := o.park_next; endif;
      if isundefined(o.park_granule) then undefine r.granule; else r.granule := o.park_granule; endif;
      if isundefined(o.park_remaining) then undefine r.remaining; else r.remaining := o.park_remaining; endif;
      if isundefined(o.park_first_lane) then undefine r.first_lane; else r.first_lane := o.park_first_lane; endif;
      if isundefined(o.park_range_low) then undefine r.range_low; else r.range_low := o.park_range_low; endif;
      if isundefined(o.park_next) then undefine r.range_high; else r.range_high := o.park_next; endif;
      if isundefined(o.park_found) then undefine r.found; else r.found := o.park_found; endif;
      if isundefined(o.park_new_start) then undefine r.new_start; else r.new_start := o.park_new_start; endif;
      r.parked := false;
      if o.resume_drain then r.phase := DRAIN; else r.phase := READ; endif;
    elsif o.beat_full then
      r.op := OP_RESULT;
      r.op_ba := o.header_ba;
      r.op_ssn := o.header_ssn;
      r.op_length := o.header_length;
      r.result_busy := true;
      r.ended := o.beat_last;
      undefine r.header_ba;
      undefine r.header_ssn;
      undefine r.header_length;
      r.phase := LOAD;
    endif;

  case LOAD:
    if other(o.op) then
      undefine r.op_start;
      undefine r.op_next;
      undefine r.op_pending;
    else
      r.op_start := o.start;
      r.op_next := o.next;
      r.op_pending := o.pending;
    endif;
    if o.op = OP_RESULT then
      result_start := o.start;
      result_next := o.next;
    endif;
    r.phase := PLAN;

  case PLAN:
    r.found := false;
    r.first_lane := true;
    walk := false;
    switch o.op
    case OP_OTHER_COMMIT, OP_OTHER_WINDOW:
      undefine r.found;
      undefine r.first_lane;
      undefine r.range_low;
      undefine r.range_high;
      undefine r.granule;
      undefine r.remaining;
      walk := o.op = OP_OTHER_COMMIT;
    case OP_WINDOW:
    case OP_COMMIT:
      r.range_low := o.op_next;
      r.range_high := o.op_target;
      walk := o.op_target != o.op_next;
    case OP_RETX:
      r.range_low := o.op_target;
      r.range_high := o.op_next;
      walk := dist(o.op_start, o.op_target) < dist(o.op_start, o.op_next);
    case OP_RESULT:
      r.chunk := 0;
      r.carry := false;
      r.range_low := o.op_start;
      r.range_high := o.op_next;
      d := dist(o.op_start, o.op_ssn);
      b := SN_SPACE - d;
      stale := d >= HALF & b >= length_of(o.op_length);
      apply := o.header_ok & o.op_pending;
      assert apply = (arrived_pending & !before_after) "result applied against the order of arrival";
      if apply then
        assert o.op_start = spec_start & o.op_next = spec_done_next "engine read a stale window";
      endif;
      r.op_ahead := d < HALF;
      r.op_clear := apply;
      r.op_walked := apply & o.op_ba & !stale;
      walk := r.op_walked & o.op_start != o.op_next;
      -- reference: failures before the SSN
      if r.op_walked & d < HALF then
        for k: 0..WINDOW-1 do
          x := (o.op_start + k) % SN_SPACE;
          if k < d & k < dist(o.op_start, o.op_next) & spec_tx[x % STORAGE] then
            expected[x] := FAILED;
            spec_tx[x % STORAGE] := false;
          endif;
        endfor;
      endif;
      if d < HALF then
        r.need := 0 - (o.op_ssn / 2 + GRANULES - o.op_start / 2) % GRANULES;
      else
        r.need := (o.op_start / 2 + GRANULES - o.op_ssn / 2) % GRANULES;
      endif;
    endswitch;
    if walk & other(o.op) then
      r.phase := READ;
    elsif walk then
      r.granule := r.range_low / 2;
      r.remaining := ((r.range_low % 2) + dist(r.range_low, r.range_high) + 1) / 2;
      r.phase := READ;
    elsif o.op = OP_RESULT then
      r.phase := DRAIN;
    else
      r.phase := FINISH;
    endif;

  case READ:
    if other(o.op) then
      -- one word, in the bank of the parked word where there is one
      if o.parked & !o.resume_drain then
        r.word_bank := bank_of(o.park_granule);
      else
        r.word_bank := 0;
      endif;
      undefine r.rdata[r.word_bank];
    else
      r.word_bank := bank_of(o.granule);
      r.rdata[bank_of(o.granule)] := o.bank[bank_of(o.granule)];
    endif;
    r.phase := WAIT;

  case WAIT:
    r.phase := FILL;

  case FILL:
    r.work := o.capture[o.word_bank];
    r.phase := LANE;

  case LANE:
    switch o.op
    case OP_OTHER_COMMIT:
      r.phase := WRITE;
    case OP_OTHER_WINDOW:
      error "window request in a walk";
    case OP_COMMIT:
      for i: lane_bit_t do
        if range[i] then
          r.work[2 * lane + i] := true;
        endif;
      endfor;
    case OP_RETX:
      if !o.found & (live[0] | live[1]) then
        r.found := true;
        if live[0] then r.new_start := 2 * o.granule; else r.new_start := 2 * o.granule + 1; endif;
      endif;
    case OP_WINDOW:
      error "window request in a walk";
    case OP_RESULT:
      if consume then
        r.chunk := o.chunk + 1;
        r.carry := needs_beat & o.beat_full & o.beat[0] & o.op_ssn % 2 = 1;
        if needs_beat & o.beat_full then
          r.ended := o.beat_last;
        endif;
      endif;
      if advance then
        for i: lane_bit_t do
          r.work[2 * lane + i] := o.work[2 * lane + i] & !failed[i] & !acked[i];
        endfor;
        r.need := o.need + 1;
        if !o.found & (kept[0] | kept[1]) then
          r.found := true;
          if kept[0] then r.new_start := 2 * o.granule; else r.new_start := 2 * o.granule + 1; endif;
        endif;
      endif;
    endswitch;
    if !other(o.op) & advance then
      r.granule := (o.granule + 1) % GRANULES;
      r.remaining := o.remaining - 1;
      r.first_lane := false;
      if o.op = OP_RETX & (live[0] | live[1]) then
        r.phase := FINISH;
      elsif o.remaining = 1 | lane = 1 then
        if o.op != OP_RETX then
          r.phase := WRITE;
        elsif o.remaining = 1 then
          r.phase := FINISH;
        else
          r.phase := READ;
        endif;
      endif;
    elsif o.op = OP_RESULT & (o.commit_valid | o.request_valid) then
      r.parked := true;
      r.resume_drain := false;
      r.phase := PARK;
    endif;

  case WRITE:
    if other(o.op) then
      -- the other session's row, and read data that the write may change
      undefine r.rdata[o.word_bank];
      r.phase := FINISH;
    else
      r.bank[o.word_bank] := o.work;
      if o.remaining > 0 then
        r.phase := READ;
      elsif o.op = OP_RESULT then
        r.phase := DRAIN;
      else
        r.phase := FINISH;
      endif;
    endif;

  case DRAIN:
    if o.beat_full then
      r.ended := o.beat_last;
    endif;
    if o.ended then
      r.phase := FINISH;
    elsif o.commit_valid | o.request_valid then
      r.parked := true;
      r.resume_drain := true;
      r.phase := PARK;
    endif;

  case PARK:
    if !o.resume_drain then
      r.bank[o.word_bank] := o.work;
    endif;
    -- a walk that is over leaves some of these undefined
    if isundefined(o.granule) then undefine r.park_granule; else r.park_granule := o.granule; endif;
    if isundefined(o.remaining) then undefine r.park_remaining; else r.park_remaining := o.remaining; endif;
    if isundefined(o.first_lane) then undefine r.park_first_lane; else r.park_first_lane := o.first_lane; endif;
    if isundefined(o.range_low) then undefine r.park_range_low; else r.park_range_low := o.range_low; endif;
    if isundefined(o.found) then undefine r.park_found; else r.park_found := o.found; endif;
    if isundefined(o.new_start) then undefine r.park_new_start; else r.park_new_start := o.new_start; endif;
    if isundefined(o.op_next) then undefine r.park_next; else r.park_next := o.op_next; endif;
    -- nothing else of the walk survives the packer's operation
    undefine r.op_start;
    undefine r.op_next;
    undefine r.op_pending;
    undefine r.granule;
    undefine r.remaining;
    undefine r.first_lane;
    undefine r.range_low;
    undefine r.range_high;
    undefine r.word_bank;
    undefine r.work;
    undefine r.found;
    undefine r.new_start;
    r.phase := IDLE;

  case FINISH:
    switch o.op
    case OP_OTHER_COMMIT:
    case OP_OTHER_WINDOW:
      assert packer = P_OTHER "unexpected response to the other session";
      packer := P_IDLE;
    case OP_COMMIT:
      r.store_valid := true;
      r.store_start_enable := false;
      r.store_next_enable := true;
      r.store_next := o.op_target;
      r.store_unacked := o.op_target != o.op_start;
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
      r.response_valid := true;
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
      r.response_valid := true;
      packer := P_WALK;
    case OP_RESULT:
      session_start := result_start;
      if o.op_walked then
        if o.found then session_start := o.new_start; else session_start := o.op_next; endif;
        r.store_valid := true;
        r.store_start_enable := true;
        r.store_start := session_start;
        r.store_next_enable := false;
        r.store_unacked := o.found;
      endif;
      clear_pending := o.op_clear & o.header_ok;
      if clear_pending then
        assert !commit_after "an older result cleared a newer commit's pending flag";
      endif;
      d := spec_first(result_start, result_next);
      if o.op_clear & o.op_ba then
        if d < SN_SPACE then spec_start := (result_start + d) % SN_SPACE; else spec_start := result_next; endif;
      endif;
      assert session_start = spec_start "window start differs from the reference";
      assert forall k: slot_t do
        r.bank[(k / 4)][k % 4] = spec_tx[k]
      endforall "result left the bitmap wrong";
      if o.op_ba then
        assert beat_index = beats_of(o.op_length) & !o.beat_full "result finished before its last beat";
      endif;
      r.result_busy := false;
      undefine beat_index;
      undefine arrived_pending;
      undefine commit_after;
      undefine abort_after;
      undefine r.ended;
      undefine r.op_ba;
      undefine r.op_ssn;
      undefine r.op_length;
      undefine r.op_ahead;
      undefine r.op_clear;
      undefine r.op_walked;
      undefine r.header_ok;
      undefine r.chunk;
      undefine r.need;
      undefine r.carry;
      undefine result_start;
      undefine result_next;
    endswitch;
    r.phase := IDLE;
    undefine r.op;
    undefine r.op_start;
    undefine r.op_next;
    undefine r.op_target;
    undefine r.op_pending;
    undefine r.granule;
    undefine r.remaining;
    undefine r.first_lane;
    undefine r.range_low;
    undefine r.range_high;
    undefine r.word_bank;
    undefine r.work;
    undefine r.found;
    undefine r.new_start;
    for q: bank_t do
      undefine r.capture[q];
      undefine r.rdata[q];
    endfor;
  endswitch;

  -- pending flag, a commit outranks an abort or a clear
  if commit_in then
    r.pending := true;
  elsif abort_in | clear_pending then
    r.pending := false;
    ppdu_out := false;
  endif;

  -- reference: no run is in progress outside a result with the encoder empty
  if !r.result_busy & !r.slot_valid & !r.busy then
    last_valid := false;
    undefine last_end;
    undefine last_acked;
  endif;

  -- a packer request never waits while a result waits for the queue or the MAC
  assert !((o.commit_valid | o.request_valid) & stalled & r.phase = o.phase)
    "packer request waits behind a stalled result";

  -- one packer request for each result
  if !r.result_busy then
    undefine request_met;
  elsif event != 0 & event != 6 then
    request_met := true;
  elsif !o.result_busy then
    request_met := false;
  endif;

  -- registers that hold nothing of use
  if r.phase = DRAIN then
    undefine r.op_start;
    undefine r.op_pending;
    undefine r.op_ahead;
    undefine r.granule;
    undefine r.remaining;
    undefine r.first_lane;
    undefine r.range_low;
    undefine r.range_high;
    undefine r.word_bank;
    undefine r.work;
    undefine r.chunk;
    undefine r.need;
    undefine r.carry;
  endif;
  if !r.parked then
    undefine r.resume_drain;
    undefine r.park_granule;
    undefine r.park_remaining;
    undefine r.park_first_lane;
    undefine r.park_range_low;
    undefine r.park_found;
    undefine r.park_new_start;
    undefine r.park_next;
  endif;
  if !r.beat_full | r.phase = DRAIN | r.parked & r.resume_drain then
    undefine r.beat;
  endif;
  if !r.beat_full then
    undefine r.beat_last;
  endif;
  if !r.store_valid then
    undefine r.store_start_enable;
    undefine r.store_start;
    undefine r.store_next_enable;
    undefine r.store_next;
    undefine r.store_unacked;
  endif;
  if !r.slot_valid then
    undefine r.slot_failed;
    undefine r.slot_acked;
    undefine r.slot_granule;
    undefine r.slot_last;
    undefine r.slot_first;
  endif;
  if !r.busy then
    undefine r.granule_q;
    undefine r.last_q;
  endif;
  if !r.run_open then
    undefine r.run_first;
    undefine r.run_acked;
  endif;
end;

-- a clock edge; events: 0 none, 1 and 2 commit of that many new MPDUs,
-- 3 window request, 4 retransmission request from start, 5 from next,
-- 6 abort, and for the other session 7 window request and 8 commit, whose
-- walk is not modelled. the scheduler offers this session while neither its
-- pending flag nor a result that arrived pending is in the engine, and the
-- other session only while a result is in the engine, where the two meet.
-- a result meets one packer request at most, and a packer that holds a
-- window then waits until the result is done. the bits of a following beat
-- matter only when it is taken in a walk, so they vary only then. a packer
-- that holds a window acts in the cycle after its response, which the RTL
-- registers.
-- cq_ready goes low only while an entry waits and a result is in the
-- engine and not parked. low in any cycle with an entry waiting, the model
-- has more than 66 million states.
ruleset event: event_t; cq_ready: boolean; next_bits: 0..3 do
  rule "clock"
    (cq_ready | r.cq_valid & r.result_busy & !r.parked)
    & (next_bits = 0 | mac_valid & mac_left > 0 & r.phase != DRAIN & !(r.parked & r.resume_drain))
    & (event = 0 | event = 6 | !r.result_busy | !request_met)
    & ((event = 0 & (packer != P_WALK | r.response_valid | r.result_busy & request_met))
    | (event = 1 | event = 2) & packer = P_WALK & !r.response_valid & !r.commit_valid
      & dist(packer_start, (packer_next + event) % SN_SPACE) <= WINDOW
    | event = 3 & packer = P_IDLE & !r.pending & !r.request_valid
      & (!r.result_busy | !arrived_pending)
    | event = 4 & packer = P_WALK & !r.response_valid
    | event = 5 & packer = P_WALK & !r.response_valid
    | event = 6 & ppdu_out
    | (event = 7 | event = 8) & packer = P_IDLE & !r.request_valid & !r.commit_valid
      & r.result_busy)
  ==>
  begin
    clock(event, cq_ready, next_bits);
  endrule;
endruleset;

-- SSN of a header relative to the window start: at, ahead by 1, behind by 8
-- (half the space) and 1
function header_offset(k: 0..3): sn_t;
begin
  switch k
  case 0: return 0;
  case 1: return 1;
  case 2: return 8;
  else return 15;
  endswitch;
end;

-- the MAC offers a header of any kind, then the result's bitmap beats
ruleset ba: boolean; k: 0..3; code: length_t do
  rule "header"
    !mac_valid & mac_left = 0 & !r.result_busy
    & (ba & code != 2 | !ba & k = 0 & code = 0)
  ==>
  begin
    mac_valid := true;
    mac_ba := ba;
    mac_ssn := (r.start + header_offset(k)) % SN_SPACE;
    mac_length := code;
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
  r.unacked := false;
  r.store_valid := false;
  for q: bank_t do
    for i: bit_t do
      r.bank[q][i] := false;
    endfor;
  endfor;
  r.commit_valid := false;
  r.request_valid := false;
  r.parked := false;
  r.response_valid := false;
  r.beat_full := false;
  r.result_busy := false;
  r.final_held := false;
  r.phase := IDLE;
  r.slot_valid := false;
  r.busy := false;
  for i: lane_bit_t do
    r.failed_q[i] := false;
    r.acked_q[i] := false;
  endfor;
  r.run_open := false;
  r.cq_valid := false;

  packer := P_IDLE;
  mac_valid := false;
  mac_left := 0;
  for k: slot_t do
    spec_tx[k] := false;
  endfor;
  for x: sn_t do
    expected[x] := NONE;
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
  undefine request_met;
  undefine result_start;
  undefine result_next;
endstartstate;

invariant "session state matches the reference between operations"
  r.phase = IDLE & !r.store_valid
  -> r.start = spec_start & r.next = spec_done_next & r.unacked = (r.start != r.next)
     & (r.commit_valid | r.next = spec_next);

invariant "session read before its write landed"
  r.phase = LOAD -> !r.store_valid;

invariant "bank word filled from a stale read"
  r.phase = FILL & !other(r.op) -> forall i: bit_t do r.capture[r.word_bank][i] = r.bank[r.word_bank][i] endforall;

-- every beat taken is either in the beat register or consumed as its chunk
invariant "result beat lost or taken twice"
  r.result_busy
  & (r.phase = READ | r.phase = WAIT | r.phase = FILL | r.phase = LANE | r.phase = WRITE)
  & r.op = OP_RESULT
  -> beat_index = (r.beat_full ? 1 : 0)
                  + (r.chunk > beats_of(r.op_length) ? beats_of(r.op_length) : r.chunk);

invariant "walk waits for the encoder after the last beat"
  r.result_busy & r.phase = LANE & r.op = OP_RESULT & (r.ended | r.beat_full & r.beat_last)
  & r.chunk <= beats_of(r.op_length)
  -> !r.slot_valid | !r.busy;

invariant "retirement without entry"
  !r.result_busy & !r.slot_valid & !r.busy -> forall x: sn_t do expected[x] = NONE endforall;

-- the engine waits only for beats that the MAC still owes, so with the
-- completion queue draining it always returns to IDLE
invariant "a result waits only for beats still to come"
  r.result_busy & !r.ended & !r.beat_full -> mac_valid;
