const
  -- sizes, scaled down
  LANES: 2;
  SAMPLES: 2;
  GROUPS: 4;
  COUNT_LEVELS: 4;
  DELTA_MAX: 1;
  INCREMENT: 1;
  FULL_MASK: 3;
  BANK_SIZE: 18;
  GUARD: 8;
  CAPACITY: 2 * BANK_SIZE - 2 * GUARD;
  HISTORY_DEPTH: 4;
  WINDOW: 2;
  FREE_DELAY: 2;
  MAX_PASSES: 2;
  OP_BUDGET: 3;
  QUIET_LIMIT: 7;
  AGE_BY_CYCLE: false;

type
  group_t: scalarset(GROUPS);
  lane_t: 0..LANES - 1;
  sample_t: 0..SAMPLES - 1;
  count_t: 0..COUNT_LEVELS - 1;
  delta_t: 0..DELTA_MAX;
  mask_t: 1..FULL_MASK;
  bank_t: 0..1;
  address_t: 0..BANK_SIZE - 1;
  pointer_t: 0..2 * BANK_SIZE - 1;
  pass_t: 1..MAX_PASSES;
  held_t: 0..2 * BANK_SIZE;
  serial_t: 0..OP_BUDGET;
  preset_t: 0..3;
  kind_t: enum { stencil_op, cover_op };
  fragment_t: array [sample_t] of delta_t;
  samples_t: array [sample_t] of count_t;

  entry_t: record
    split: boolean;
    value: count_t;
    pointer: pointer_t;
  end;

  op_t: record
    kind: kind_t;
    group: group_t;
    first: lane_t;
    last: lane_t;
    mask: array [lane_t] of mask_t;
    serial: serial_t;
  end;

  plan_t: record
    candidate: array [lane_t] of array [bank_t] of boolean;
    reserve: array [lane_t] of boolean;
    prefer: array [lane_t] of bank_t;
    remaining: array [lane_t] of boolean;
  end;

  port_t: record
    valid: boolean;
    lane: lane_t;
    reserved: boolean;
    pointer: pointer_t;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    index: array [lane_t] of entry_t;
    plan: plan_t;
    planned: boolean;
    pass: pass_t;
    last: boolean;
    lanes: array [lane_t] of boolean;
    port: array [bank_t] of port_t;
    read_pointer: array [lane_t] of pointer_t;
    read_data: array [lane_t] of fragment_t;
  end;

  row_t: record
    valid: boolean;
    group: group_t;
    written: array [lane_t] of boolean;
    entry: array [lane_t] of entry_t;
  end;

  slot_t: record
    valid: boolean;
    pointer: pointer_t;
    data: fragment_t;
  end;

  pixel_t: record
    split: boolean;
    base: count_t;
    delta: fragment_t;
  end;

  expect_t: record
    before: pixel_t;
    pixel: pixel_t;
    refused: boolean;
    clamped: boolean;
    seen: samples_t;
  end;

  current_t: record
    valid: boolean;
    row: row_t;
    admitted: array [lane_t] of boolean;
    expect: array [lane_t] of expect_t;
    splits: 0..LANES;
    frees: 0..LANES;
  end;

  pending_t: record
    index_valid: array [lane_t] of boolean;
    index: array [lane_t] of entry_t;
    fragment: array [bank_t] of slot_t;
    release: array [pointer_t] of boolean;
    restore: array [pointer_t] of boolean;
    retire: boolean;
  end;

var
  index_memory: array [group_t] of array [lane_t] of entry_t;
  fragment_memory: array [pointer_t] of fragment_t;
  free: array [pointer_t] of boolean;
  wait: array [pointer_t] of 0..FREE_DELAY;
  free_count: array [bank_t] of 0..BANK_SIZE;
  released_seen: array [bank_t] of 0..2;
  take_seen: array [bank_t] of boolean;
  more_free1: boolean;
  more_free1_after0: boolean;
  more_free1_after1: boolean;
  reserved: array [pointer_t] of boolean;
  background: array [pointer_t] of boolean;
  stage: array [0..4] of stage_t;
  history: array [1..HISTORY_DEPTH] of row_t;
  current: current_t;
  forward: array [bank_t] of array [1..WINDOW] of slot_t;
  held: held_t;
  truth: array [group_t] of array [lane_t] of pixel_t;
  truth_held: held_t;
  issued: serial_t;
  retired: serial_t;
  quiet: 0..QUIET_LIMIT;

-- arithmetic

function bank_of(p: pointer_t): bank_t;
begin
  return p / BANK_SIZE;
end;

function masked(m: mask_t; s: sample_t): boolean;
begin
  if s = 0 then
    return m % 2 = 1;
  else
    return m / 2 = 1;
  endif;
end;

function in_range(op: op_t; l: lane_t): boolean;
begin
  return op.first <= l & l <= op.last;
end;

function partial(op: op_t; l: lane_t): boolean;
begin
  return op.kind = stencil_op & op.mask[l] != FULL_MASK;
end;

function signed(v: count_t): -COUNT_LEVELS..COUNT_LEVELS;
begin
  return v >= COUNT_LEVELS / 2 ? v - COUNT_LEVELS : v;
end;

function samples_of(p: pixel_t): samples_t;
var result: samples_t;
begin
  for s: sample_t do
    result[s] := p.split ? (p.base + p.delta[s]) % COUNT_LEVELS : p.base;
  end;
  return result;
end;

function same_pixel(a: pixel_t; b: pixel_t): boolean;
var sa: samples_t;
    sb: samples_t;
begin
  sa := samples_of(a);
  sb := samples_of(b);
  return a.split = b.split & forall s: sample_t do sa[s] = sb[s] end;
end;

function majority(op: op_t; l: lane_t; p: pixel_t): pixel_t;
var masked_samples: 0..SAMPLES;
    result: pixel_t;
begin
  masked_samples := 0;
  for s: sample_t do
    if masked(op.mask[l], s) then
      masked_samples := masked_samples + 1;
    endif;
  end;
  result := p;
  if 2 * masked_samples > SAMPLES then
    result.base := (p.base + INCREMENT) % COUNT_LEVELS;
  endif;
  return result;
end;

-- base and deltas after an update, clamped where the spread is too wide
procedure rebase(samples: samples_t; var p: pixel_t; var clamped: boolean);
var found: boolean;
    base: count_t;
    distance: count_t;
begin
  found := false;
  base := samples[0];
  for s: sample_t do
    if !found & forall t: sample_t do (samples[t] - samples[s] + COUNT_LEVELS) % COUNT_LEVELS <= DELTA_MAX end then
      found := true;
      base := samples[s];
    endif;
  end;
  if !found then
    for s: sample_t do
      if signed(samples[s]) < signed(base) then
        base := samples[s];
      endif;
    end;
  endif;
  clamped := false;
  p.split := false;
  p.base := base;
  for s: sample_t do
    distance := (samples[s] - base + COUNT_LEVELS) % COUNT_LEVELS;
    if distance > DELTA_MAX then
      distance := DELTA_MAX;
      clamped := true;
    endif;
    p.delta[s] := distance;
    if distance != 0 then
      p.split := true;
    endif;
  end;
  if !p.split then
    undefine p.delta;
  endif;
end;

-- sequential reference
procedure reference(op: op_t; var expect: array [lane_t] of expect_t);
var p: pixel_t;
    next: pixel_t;
    updated: samples_t;
    clamped: boolean;
    admitted: 0..LANES;
    frees: 0..LANES;
begin
  undefine expect;
  admitted := 0;
  frees := 0;
  for l: lane_t do
    if in_range(op, l) then
      p := truth[op.group][l];
      expect[l].before := p;
      expect[l].seen := samples_of(p);
      expect[l].refused := false;
      expect[l].clamped := false;
      if op.kind = cover_op then
        if p.split then
          frees := frees + 1;
        endif;
        undefine next;
        next.split := false;
        next.base := 0;
      else
        updated := samples_of(p);
        for s: sample_t do
          if masked(op.mask[l], s) then
            updated[s] := (updated[s] + INCREMENT) % COUNT_LEVELS;
          endif;
        end;
        if !p.split & partial(op, l) & truth_held + admitted >= CAPACITY then
          next := majority(op, l, p);
          expect[l].refused := true;
        else
          rebase(updated, next, clamped);
          expect[l].clamped := clamped;
          if !p.split & next.split then
            admitted := admitted + 1;
          endif;
          if p.split & !next.split then
            frees := frees + 1;
          endif;
        endif;
      endif;
      expect[l].pixel := next;
    endif;
  end;
  for l: lane_t do
    if in_range(op, l) then
      truth[op.group][l] := expect[l].pixel;
    endif;
  end;
  truth_held := truth_held + admitted - frees;
end;

-- index forwarding from the passes that have left P4
function lookup(g: group_t; l: lane_t; k: 0..4): entry_t;
begin
  if k = 2 & current.valid then
    if current.row.group = g & current.row.written[l] then
      return current.row.entry[l];
    endif;
  endif;
  for h := 1 to HISTORY_DEPTH do
    if history[h].valid then
      if history[h].group = g & history[h].written[l] then
        return history[h].entry[l];
      endif;
    endif;
  end;
  return stage[k].index[l];
end;

-- fragment forwarding by pointer, youngest write first
function fragment_at(p: pointer_t; l: lane_t): fragment_t;
var b: bank_t;
begin
  b := bank_of(p);
  for w := 1 to WINDOW do
    if forward[b][w].valid then
      if forward[b][w].pointer = p then
        return forward[b][w].data;
      endif;
    endif;
  end;
  if isundefined(stage[4].read_pointer[l]) then
    error "fragment data needed but not read";
  endif;
  if stage[4].read_pointer[l] != p then
    error "fragment read of the wrong pointer";
  endif;
  return stage[4].read_data[l];
end;

function pixel_of(e: entry_t; l: lane_t): pixel_t;
var p: pixel_t;
begin
  undefine p;
  p.split := e.split;
  p.base := e.value;
  if e.split then
    p.delta := fragment_at(e.pointer, l);
  endif;
  return p;
end;

function entry_of(p: pixel_t; pointer: pointer_t): entry_t;
var e: entry_t;
begin
  undefine e;
  e.split := p.split;
  e.value := p.base;
  if p.split then
    e.pointer := pointer;
  endif;
  return e;
end;

function drained(): boolean;
begin
  return forall k: 0..4 do !stage[k].valid end;
end;

function owners(p: pointer_t): 0..2 * LANES * GROUPS + 4;
var n: 0..2 * LANES * GROUPS + 4;
begin
  n := 0;
  if free[p] then n := n + 1; endif;
  if wait[p] > 0 then n := n + 1; endif;
  if reserved[p] then n := n + 1; endif;
  if background[p] then n := n + 1; endif;
  for g: group_t do
    for l: lane_t do
      if index_memory[g][l].split then
        if index_memory[g][l].pointer = p then
          n := n + 1;
        endif;
      endif;
    end;
  end;
  return n;
end;

function free_in(b: bank_t): 0..BANK_SIZE;
var n: 0..BANK_SIZE;
begin
  n := 0;
  for a: address_t do
    if free[b * BANK_SIZE + a] then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- retire one pass at P4
procedure start_op(var pending: pending_t);
var count: 0..LANES;
    e: entry_t;
begin
  alias s4: stage[4] do
    assert s4.op.serial = retired "ops leave P4 out of order";
    undefine current;
    current.valid := true;
    current.row.valid := true;
    current.row.group := s4.op.group;
    current.splits := 0;
    current.frees := 0;
    count := 0;
    for l: lane_t do
      current.row.written[l] := false;
      current.admitted[l] := false;
      if in_range(s4.op, l) & partial(s4.op, l) then
        e := lookup(s4.op.group, l, 4);
        if !e.split & held + count < CAPACITY then
          current.admitted[l] := true;
          count := count + 1;
        endif;
      endif;
    end;
    reference(s4.op, current.expect);
  end;
end;

procedure write_fragment(var pending: pending_t; p: pointer_t; data: fragment_t);
var b: bank_t;
begin
  b := bank_of(p);
  if pending.fragment[b].valid then
    error "two fragment writes in one bank in one pass";
  endif;
  pending.fragment[b].valid := true;
  pending.fragment[b].pointer := p;
  pending.fragment[b].data := data;
end;

procedure retire_lane(var pending: pending_t; l: lane_t);
var e: entry_t;
    p: pixel_t;
    next: pixel_t;
    updated: samples_t;
    clamped: boolean;
    refused: boolean;
    used: boolean;
    has_reservation: boolean;
    reservation: pointer_t;
    pointer: pointer_t;
    zeros: fragment_t;
begin
  alias s4: stage[4] do
  alias x: current.expect[l] do
    e := lookup(s4.op.group, l, 4);
    clamped := false;
    refused := false;
    used := false;
    has_reservation := false;
    undefine reservation;
    undefine pointer;
    for b: bank_t do
      if s4.port[b].valid then
        if s4.port[b].lane = l & s4.port[b].reserved then
          assert !has_reservation "two reservations for one pixel";
          has_reservation := true;
          reservation := s4.port[b].pointer;
        endif;
      endif;
    end;
    if s4.op.kind = stencil_op & !partial(s4.op, l) & e.split then
      -- a full mask moves only the base, so the fragment is neither read nor written
      assert x.before.split & e.value = x.before.base "pixel read does not match the reference";
      next := x.before;
      next.base := (x.before.base + INCREMENT) % COUNT_LEVELS;
      pointer := e.pointer;
    else
      p := pixel_of(e, l);
      updated := samples_of(p);
      assert forall s: sample_t do updated[s] = x.seen[s] end "pixel read does not match the reference";
      if s4.op.kind = cover_op then
        if e.split then
          pending.release[e.pointer] := true;
          current.frees := current.frees + 1;
        endif;
        undefine next;
        next.split := false;
        next.base := 0;
      else
        for s: sample_t do
          if masked(s4.op.mask[l], s) then
            updated[s] := (updated[s] + INCREMENT) % COUNT_LEVELS;
          endif;
        end;
        if !e.split & partial(s4.op, l) & !current.admitted[l] then
          next := majority(s4.op, l, p);
          refused := true;
        elsif !e.split & partial(s4.op, l) then
          rebase(updated, next, clamped);
          if !has_reservation then
            error "admitted split has no reserved pointer";
          endif;
          pointer := reservation;
          used := true;
          reserved[pointer] := false;
          current.splits := current.splits + 1;
          write_fragment(pending, pointer, next.delta);
        elsif !e.split then
          next := p;
          next.base := updated[0];
        else
          rebase(updated, next, clamped);
          pointer := e.pointer;
          if !next.split then
            -- the merged pixel still writes its zero deltas into the pointer that it frees
            for s: sample_t do
              zeros[s] := 0;
            end;
            write_fragment(pending, pointer, zeros);
            pending.release[pointer] := true;
            current.frees := current.frees + 1;
          else
            write_fragment(pending, pointer, next.delta);
          endif;
        endif;
      endif;
    endif;
    if has_reservation & !used then
      reserved[reservation] := false;
      pending.restore[reservation] := true;
    endif;
    assert same_pixel(next, x.pixel) "count differs from the reference";
    assert refused = x.refused "pool-dry decision differs from the reference";
    assert clamped = x.clamped "clamp differs from the reference";
    pending.index_valid[l] := true;
    pending.index[l] := entry_of(next, pointer);
    current.row.written[l] := true;
    current.row.entry[l] := pending.index[l];
  end;
  end;
end;

procedure retire(var pending: pending_t);
begin
  alias s4: stage[4] do
    if s4.pass = 1 then
      start_op(pending);
    endif;
    for l: lane_t do
      if s4.lanes[l] then
        retire_lane(pending, l);
      endif;
    end;
    if s4.last then
      held := held + current.splits - current.frees;
      pending.retire := true;
      retired := retired + 1;
    endif;
  end;
end;

-- bank plan of an op, made in its first P2 cycle from the view after the passes that have left P4
procedure plan_op();
var e: entry_t;
    count: array [bank_t] of 0..LANES;
    split: array [lane_t] of boolean;
    pending: array [lane_t] of boolean;
    edge: boolean;
    first_choice: bank_t;
    second_choice: bank_t;
    seen: boolean;
begin
  alias s2: stage[2] do
  alias g: stage[2].op.group do
    undefine s2.plan;
    for b: bank_t do
      count[b] := 0;
    end;
    for l: lane_t do
      e := lookup(g, l, 2);
      split[l] := e.split;
      for b: bank_t do
        s2.plan.candidate[l][b] := false;
        for k := 3 to 4 do
          if stage[k].valid then
            if stage[k].op.group = g & stage[k].port[b].valid then
              if stage[k].port[b].lane = l then
                s2.plan.candidate[l][b] := true;
              endif;
            endif;
          endif;
        end;
      end;
      pending[l] := s2.plan.candidate[l][0] | s2.plan.candidate[l][1];
      if e.split then
        count[bank_of(e.pointer)] := count[bank_of(e.pointer)] + 1;
        s2.plan.candidate[l][bank_of(e.pointer)] := true;
      endif;
    end;

    -- bank for a new split, fewer split pixels of the group first, then more free pointers
    if count[1] >= count[0] + 2 then
      first_choice := 0;
      second_choice := 0;
    elsif count[1] = count[0] + 1 then
      first_choice := 0;
      second_choice := more_free1_after0 ? 1 : 0;
    elsif count[1] = count[0] then
      first_choice := more_free1 ? 1 : 0;
      second_choice := more_free1 ? 0 : 1;
    elsif count[0] = count[1] + 1 then
      first_choice := 1;
      second_choice := more_free1_after1 ? 1 : 0;
    else
      first_choice := 1;
      second_choice := 1;
    endif;

    seen := false;
    for l: lane_t do
      edge := in_range(s2.op, l) & partial(s2.op, l);
      s2.plan.remaining[l] := edge | (s2.op.kind = cover_op & in_range(s2.op, l) & (s2.plan.candidate[l][0] | s2.plan.candidate[l][1]));
      s2.plan.reserve[l] := edge & (!split[l] | pending[l]);
      if s2.plan.reserve[l] then
        if s2.plan.candidate[l][0] | s2.plan.candidate[l][1] then
          s2.plan.prefer[l] := s2.plan.candidate[l][0] ? 0 : 1;
        else
          s2.plan.prefer[l] := seen ? second_choice : first_choice;
          seen := true;
        endif;
      endif;
      if !s2.plan.remaining[l] then
        for b: bank_t do
          s2.plan.candidate[l][b] := false;
        end;
      endif;
    end;
    s2.planned := true;
  end;
  end;
end;

function ready(b: bank_t): boolean;
begin
  return exists a: address_t do free[b * BANK_SIZE + a] end;
end;

-- one pass: a slot per bank, a reservation taken from the ready pointers with the slot
procedure plan_pass();
var want: array [lane_t] of array [bank_t] of boolean;
    use: array [lane_t] of boolean;
    target: array [lane_t] of bank_t;
    lowest: lane_t;
    any: boolean;
    needs: array [bank_t] of 0..LANES;
    e: entry_t;
    found: boolean;
    l: lane_t;
begin
  alias s2: stage[2] do
  alias g: stage[2].op.group do
    if !s2.planned then
      plan_op();
    endif;

    -- banks each waiting lane wants in this pass
    any := false;
    undefine lowest;
    for m: lane_t do
      use[m] := false;
      undefine target[m];
      for b: bank_t do
        want[m][b] := s2.plan.candidate[m][b];
      end;
      if s2.plan.remaining[m] then
        if !any then
          any := true;
          lowest := m;
        endif;
        if s2.plan.reserve[m] then
          if ready(s2.plan.prefer[m]) then
            use[m] := true;
            target[m] := s2.plan.prefer[m];
          elsif ready(1 - s2.plan.prefer[m]) then
            use[m] := true;
            target[m] := 1 - s2.plan.prefer[m];
          endif;
          if use[m] then
            want[m][target[m]] := true;
          endif;
        endif;
      endif;
    end;

    -- the pass is the last when no bank is wanted twice and no lane that wants both waits behind another
    s2.last := true;
    for b: bank_t do
      needs[b] := 0;
    end;
    for m: lane_t do
      if s2.plan.remaining[m] then
        for b: bank_t do
          if want[m][b] then
            needs[b] := needs[b] + 1;
          endif;
        end;
        if want[m][0] & want[m][1] & m != lowest then
          s2.last := false;
        endif;
      endif;
    end;
    if needs[0] > 1 | needs[1] > 1 then
      s2.last := false;
    endif;

    -- lanes of this pass
    undefine s2.port;
    undefine s2.read_pointer;
    undefine s2.read_data;
    for b: bank_t do
      s2.port[b].valid := false;
    end;
    for m: lane_t do
      s2.lanes[m] := s2.plan.remaining[m] & !want[m][0] & !want[m][1];
      if s2.pass = 1 & in_range(s2.op, m) & !s2.plan.remaining[m] then
        s2.lanes[m] := true;
      endif;
    end;
    if any then
      if want[lowest][0] & want[lowest][1] then
        s2.lanes[lowest] := true;
        for b: bank_t do
          s2.port[b].valid := true;
          s2.port[b].lane := lowest;
        end;
      else
        for b: bank_t do
          found := false;
          for m: lane_t do
            if !found & s2.plan.remaining[m] & want[m][b] & !want[m][1 - b] then
              found := true;
              s2.lanes[m] := true;
              s2.port[b].valid := true;
              s2.port[b].lane := m;
            endif;
          end;
        end;
      endif;
    endif;

    -- reservations and reads of the slots
    for b: bank_t do
      if s2.port[b].valid then
        l := s2.port[b].lane;
        s2.port[b].reserved := false;
        if use[l] then
          s2.port[b].reserved := target[l] = b;
        endif;
        if s2.port[b].reserved then
          found := false;
          for a: address_t do
            if !found & free[b * BANK_SIZE + a] then
              found := true;
              s2.port[b].pointer := b * BANK_SIZE + a;
              free[b * BANK_SIZE + a] := false;
              reserved[b * BANK_SIZE + a] := true;
            endif;
          end;
        endif;
        e := lookup(g, l, 2);
        if e.split then
          if bank_of(e.pointer) = b then
            s2.read_pointer[l] := e.pointer;
          endif;
        endif;
      endif;
    end;

    for m: lane_t do
      if s2.lanes[m] then
        s2.plan.remaining[m] := false;
      endif;
    end;
    if s2.last then
      assert forall m: lane_t do !s2.plan.remaining[m] end "last pass leaves a lane behind";
    endif;
  end;
  end;
end;

-- fragment reads issued at the end of P2
procedure issue_reads(pending: pending_t; var next: stage_t);
var b: bank_t;
begin
  for l: lane_t do
    if !isundefined(next.read_pointer[l]) then
      b := bank_of(next.read_pointer[l]);
      next.read_data[l] := fragment_memory[next.read_pointer[l]];
      if pending.fragment[b].valid then
        if pending.fragment[b].pointer = next.read_pointer[l] then
          undefine next.read_data[l];
        endif;
      endif;
    endif;
  end;
end;

-- one clock cycle
procedure cycle(arrival: boolean; incoming: op_t);
var pending: pending_t;
    hold: boolean;
    next: array [0..4] of stage_t;
    row: row_t;
    took: array [bank_t] of boolean;
    released: array [bank_t] of 0..2;
begin
  undefine pending;
  for l: lane_t do
    pending.index_valid[l] := false;
  end;
  for b: bank_t do
    pending.fragment[b].valid := false;
  end;
  for p: pointer_t do
    pending.release[p] := false;
    pending.restore[p] := false;
  end;
  pending.retire := false;

  if stage[4].valid then
    retire(pending);
  endif;

  undefine next;
  for k := 0 to 4 do
    next[k].valid := false;
  end;

  -- P2 to P3
  hold := false;
  for b: bank_t do
    took[b] := false;
  end;
  if stage[2].valid then
    for b: bank_t do
      if stage[2].port[b].valid then
        took[b] := stage[2].port[b].reserved;
      endif;
    end;
    next[3] := stage[2];
    undefine next[3].plan;
    undefine next[3].planned;
    issue_reads(pending, next[3]);
    if !stage[2].last then
      assert stage[2].pass < MAX_PASSES "more passes than the model allows";
      hold := true;
      next[2] := stage[2];
      next[2].pass := stage[2].pass + 1;
      undefine next[2].last;
      undefine next[2].lanes;
      undefine next[2].port;
      undefine next[2].read_pointer;
      undefine next[2].read_data;
    endif;
  endif;

  -- P0 and P1
  if hold then
    next[1] := stage[1];
    next[0] := stage[0];
    if arrival then
      assert !stage[0].valid "op accepted while P0 holds";
      next[0].valid := true;
      next[0].op := incoming;
    endif;
  else
    if stage[1].valid then
      next[2] := stage[1];
      next[2].pass := 1;
      next[2].planned := false;
    endif;
    if stage[0].valid then
      next[1] := stage[0];
      for l: lane_t do
        next[1].index[l] := index_memory[stage[0].op.group][l];
        if pending.index_valid[l] then
          if stage[4].op.group = stage[0].op.group then
            undefine next[1].index[l];
          endif;
        endif;
      end;
    endif;
    if arrival then
      next[0].valid := true;
      next[0].op := incoming;
    endif;
  endif;
  next[4] := stage[3];

  -- memory writes
  if stage[4].valid then
    for l: lane_t do
      if pending.index_valid[l] then
        index_memory[stage[4].op.group][l] := pending.index[l];
      endif;
    end;
  endif;
  for b: bank_t do
    if pending.fragment[b].valid then
      fragment_memory[pending.fragment[b].pointer] := pending.fragment[b].data;
    endif;
    for w := WINDOW to 2 by -1 do
      forward[b][w] := forward[b][w - 1];
    end;
    forward[b][1] := pending.fragment[b];
    if !forward[b][1].valid then
      undefine forward[b][1];
      forward[b][1].valid := false;
    endif;
  end;

  -- free counts of the bank choice, a take counted one cycle late and a release when it reaches the bitmap
  more_free1 := free_count[1] > free_count[0];
  more_free1_after0 := free_count[1] + 1 > free_count[0];
  more_free1_after1 := free_count[1] > free_count[0] + 1;
  for b: bank_t do
    free_count[b] := free_count[b] + released_seen[b] - (take_seen[b] ? 1 : 0);
    take_seen[b] := took[b];
    released[b] := 0;
  end;

  -- late frees, returned reservations as freed pointers
  for p: pointer_t do
    if wait[p] > 0 then
      wait[p] := wait[p] - 1;
      if wait[p] = 0 then
        free[p] := true;
      endif;
    endif;
    if pending.release[p] | pending.restore[p] then
      released[bank_of(p)] := released[bank_of(p)] + 1;
      if pending.release[p] then
        undefine fragment_memory[p];
      endif;
      if FREE_DELAY = 0 then
        free[p] := true;
      else
        wait[p] := FREE_DELAY;
      endif;
    endif;
  end;
  released_seen := released;

  -- history
  if AGE_BY_CYCLE then
    undefine row;
    row.valid := false;
    if stage[4].valid then
      row.valid := true;
      row.group := stage[4].op.group;
      row.written := pending.index_valid;
      row.entry := pending.index;
    endif;
    for h := HISTORY_DEPTH to 2 by -1 do
      history[h] := history[h - 1];
    end;
    history[1] := row;
  elsif pending.retire then
    for h := HISTORY_DEPTH to 2 by -1 do
      history[h] := history[h - 1];
    end;
    history[1] := current.row;
  endif;
  if pending.retire then
    undefine current;
    current.valid := false;
  endif;

  for k := 0 to 4 do
    if next[k].valid then
      stage[k] := next[k];
    else
      undefine stage[k];
      stage[k].valid := false;
    endif;
  end;

  -- each pass is planned from the state at the start of its P2 cycle
  if stage[2].valid then
    plan_pass();
  endif;

  if drained() | pending.retire then
    quiet := 0;
  else
    quiet := quiet + 1;
  endif;
end;

function can_accept(): boolean;
begin
  return issued < OP_BUDGET & !(stage[0].valid & stage[2].valid & !stage[2].last);
end;

-- stencils cover the whole group, so every lane can take a partial mask
ruleset g: group_t; first_mask: mask_t; last_mask: mask_t do
  rule "stencil"
    can_accept()
  ==>
  var op: op_t;
  begin
    undefine op;
    op.kind := stencil_op;
    op.group := g;
    op.first := 0;
    op.last := LANES - 1;
    op.mask[0] := first_mask;
    op.mask[LANES - 1] := last_mask;
    op.serial := issued;
    issued := issued + 1;
    cycle(true, op);
  end;
end;

ruleset g: group_t; first: lane_t; last: lane_t do
  rule "cover"
    can_accept() & first <= last
  ==>
  var op: op_t;
  begin
    undefine op;
    op.kind := cover_op;
    op.group := g;
    op.first := first;
    op.last := last;
    op.serial := issued;
    issued := issued + 1;
    cycle(true, op);
  end;
end;

rule "bubble"
  !drained() | issued < OP_BUDGET
==>
var op: op_t;
begin
  undefine op;
  cycle(false, op);
end;

rule "drained"
  drained() & issued = OP_BUDGET
==>
begin
end;

-- part of each bank is held by pixels outside the model
function taken(preset: preset_t; b: bank_t): 0..BANK_SIZE;
begin
  switch preset
    case 0:
      return 0;
    case 1:
      return b = 0 ? 0 : BANK_SIZE;
    case 2:
      return b = 0 ? CAPACITY - 1 - BANK_SIZE : BANK_SIZE;
  else
      return b = 0 ? (CAPACITY - 1) / 2 : CAPACITY - 1 - (CAPACITY - 1) / 2;
  endswitch;
end;

ruleset preset: preset_t do
  startstate "pool"
  var taken0: 0..BANK_SIZE;
      taken1: 0..BANK_SIZE;
  begin
    taken0 := taken(preset, 0);
    taken1 := taken(preset, 1);
    undefine index_memory;
    undefine truth;
    for g: group_t do
      for l: lane_t do
        index_memory[g][l].split := false;
        index_memory[g][l].value := 0;
        truth[g][l].split := false;
        truth[g][l].base := 0;
      end;
    end;
    undefine fragment_memory;
    for p: pointer_t do
      background[p] := (bank_of(p) = 0 & p < taken0) | (bank_of(p) = 1 & p - BANK_SIZE < taken1);
      free[p] := !background[p];
      wait[p] := 0;
      reserved[p] := false;
    end;
    undefine stage;
    for k := 0 to 4 do
      stage[k].valid := false;
    end;
    undefine history;
    for h := 1 to HISTORY_DEPTH do
      history[h].valid := false;
    end;
    undefine current;
    current.valid := false;
    undefine forward;
    for b: bank_t do
      for w := 1 to WINDOW do
        forward[b][w].valid := false;
      end;
    end;
    free_count[0] := BANK_SIZE - taken0;
    free_count[1] := BANK_SIZE - taken1;
    more_free1 := free_count[1] > free_count[0];
    more_free1_after0 := free_count[1] + 1 > free_count[0];
    more_free1_after1 := free_count[1] > free_count[0] + 1;
    for b: bank_t do
      released_seen[b] := 0;
      take_seen[b] := false;
    end;
    held := taken0 + taken1;
    truth_held := taken0 + taken1;
    issued := 0;
    retired := 0;
    quiet := 0;
  end;
end;

invariant "every fragment has exactly one owner"
  forall p: pointer_t do owners(p) = 1 end;

invariant "pipeline drains"
  quiet < QUIET_LIMIT;

invariant "drained state matches the reference"
  drained() ->
    (held = truth_held &
     forall g: group_t do forall l: lane_t do
       index_memory[g][l].split = truth[g][l].split &
       index_memory[g][l].value = truth[g][l].base &
       (truth[g][l].split -> forall s: sample_t do fragment_memory[index_memory[g][l].pointer][s] = truth[g][l].delta[s] end)
     end end);
