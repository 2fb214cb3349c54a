const
  -- depths, scaled down
  SLICES: 4;
  FEEDER_DEPTH: 2;
  INPUT_DEPTH: 1;
  COLLECTOR_DEPTH: 2;
  STAGES: 3;
  HELD_STAGES: 2;
  QUAD_BUDGET: 3;
  CREDIT_AT_P0: true;

type
  slice_t: 0..SLICES - 1;
  quad_t: enum { no_quad, stencil_one, cover_all };
  stage_t: 0..STAGES - 1;
  tag_t: 0..QUAD_BUDGET - 1;
  budget_t: 0..QUAD_BUDGET;
  kind_t: enum { stencil_op, cover_op };

  op_t: record
    kind: kind_t;
    tag: tag_t;
  end;

  queue_t: record
    count: 0..COLLECTOR_DEPTH;
    entry: array [0..COLLECTOR_DEPTH - 1] of op_t;
  end;

  slice_state_t: record
    input: queue_t;
    ready: boolean;
    stage: array [stage_t] of record
      valid: boolean;
      op: op_t;
    end;
    credits: 0..COLLECTOR_DEPTH;
    credit_taken: boolean;
    credit_return: boolean;
  end;

  input_t: record
    valid: boolean;
    op: op_t;
  end;

var
  feeder: array [slice_t] of queue_t;
  slice: array [slice_t] of slice_state_t;
  collector_input: array [slice_t] of input_t;
  collector: array [slice_t] of queue_t;
  coverage: record
    valid: boolean;
    tag: tag_t;
  end;
  issued: budget_t;
  covers: budget_t;
  delivered: budget_t;

function gives_result(op: op_t): boolean;
begin
  return op.kind != stencil_op;
end;

procedure push(var q: queue_t; depth: 1..COLLECTOR_DEPTH; op: op_t);
begin
  if q.count >= depth then
    error "message arrives at a full queue";
  endif;
  q.entry[q.count] := op;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  assert q.count > 0 "pop from an empty queue";
  for i := 0 to COLLECTOR_DEPTH - 2 do
    q.entry[i] := q.entry[i + 1];
  end;
  undefine q.entry[COLLECTOR_DEPTH - 1];
  q.count := q.count - 1;
  if q.count < COLLECTOR_DEPTH then
    for i := q.count to COLLECTOR_DEPTH - 1 do
      undefine q.entry[i];
    end;
  endif;
end;

function results_in_flight(s: slice_t): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  for k: stage_t do
    if slice[s].stage[k].valid then
      if gives_result(slice[s].stage[k].op) then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function drained(): boolean;
begin
  return !coverage.valid &
    forall s: slice_t do
      feeder[s].count = 0 & collector[s].count = 0 & !collector_input[s].valid & slice[s].input.count = 0 &
      forall k: stage_t do !slice[s].stage[k].valid end
    end;
end;

procedure cycle(quad: quad_t; target: slice_t; holding: boolean; held: slice_t; cov_ready: boolean);
var take: boolean;
    start: boolean;
    op: op_t;
    targets: array [slice_t] of boolean;
    room: boolean;
    queue_room: boolean;
    before: array [stage_t] of record
      valid: boolean;
      op: op_t;
    end;
begin
  -- coverage register and merge
  if coverage.valid & cov_ready then
    assert coverage.tag = delivered "beats leave out of order";
    delivered := delivered + 1;
    coverage.valid := false;
    undefine coverage.tag;
  endif;
  take := !coverage.valid & forall s: slice_t do collector[s].count > 0 end;
  if take then
    for s: slice_t do
      for t: slice_t do
        if collector[s].entry[0].tag != collector[t].entry[0].tag then
          error "results of one beat come from different quads";
        endif;
      end;
      coverage.tag := collector[s].entry[0].tag;
    end;
    coverage.valid := true;
  endif;

  for s: slice_t do
    alias sl: slice[s] do
      -- credits come back two cycles after the merge takes an entry
      if sl.credit_return then
        if sl.credits = COLLECTOR_DEPTH then
          error "credit returned to a slice that holds all of them";
        endif;
        sl.credits := sl.credits + 1;
      endif;
      sl.credit_return := sl.credit_taken;
      sl.credit_taken := take;

      -- the input register moves on while the head and store have room before the take, and holds otherwise
      queue_room := collector[s].count < COLLECTOR_DEPTH - 1;
      if take then
        pop(collector[s]);
      endif;
      if collector_input[s].valid & queue_room then
        push(collector[s], COLLECTOR_DEPTH - 1, collector_input[s].op);
        undefine collector_input[s].op;
        collector_input[s].valid := false;
      endif;

      -- P4 result into the collector's input register
      if sl.stage[STAGES - 1].valid then
        if gives_result(sl.stage[STAGES - 1].op) then
          if !CREDIT_AT_P0 then
            if sl.credits = 0 then
              error "result leaves P4 without a credit";
            endif;
            sl.credits := sl.credits - 1;
          endif;
          if collector_input[s].valid then
            error "result arrives at a full collector input";
          endif;
          collector_input[s].valid := true;
          collector_input[s].op := sl.stage[STAGES - 1].op;
        endif;
      endif;

      -- P0 and P1 wait while another op runs its passes, the later stages never stall
      before := sl.stage;
      for k: stage_t do
        if k > HELD_STAGES then
          sl.stage[k] := before[k - 1];
        endif;
      end;
      if holding & held = s then
        undefine sl.stage[HELD_STAGES];
        sl.stage[HELD_STAGES].valid := false;
      else
        for k: stage_t do
          if k > 0 & k <= HELD_STAGES then
            sl.stage[k] := before[k - 1];
          endif;
        end;
        undefine sl.stage[0];
        sl.stage[0].valid := false;
        start := false;
        if sl.input.count > 0 then
          op := sl.input.entry[0];
          if !gives_result(op) then
            start := true;
          elsif sl.credits > 0 then
            start := true;
            if CREDIT_AT_P0 then
              sl.credits := sl.credits - 1;
            endif;
          endif;
        endif;
        if start then
          sl.stage[0].valid := true;
          sl.stage[0].op := op;
          pop(sl.input);
        endif;
      endif;
    end;
  end;

  -- feeder to slice over valid and a registered ready
  for s: slice_t do
    alias sl: slice[s] do
      if sl.ready & feeder[s].count > 0 then
        push(sl.input, INPUT_DEPTH, feeder[s].entry[0]);
        pop(feeder[s]);
      endif;
      sl.ready := sl.input.count < INPUT_DEPTH;
    end;
  end;

  -- distributor hands a quad to every slice it targets in the same cycle
  if quad != no_quad then
    for s: slice_t do
      targets[s] := quad != stencil_one | target = s;
    end;
    room := forall s: slice_t do !targets[s] | feeder[s].count < FEEDER_DEPTH end;
    if room then
      for s: slice_t do
        if targets[s] then
          undefine op;
          if quad = cover_all then
            op.kind := cover_op;
            op.tag := covers;
          else
            op.kind := stencil_op;
          endif;
          push(feeder[s], FEEDER_DEPTH, op);
        endif;
      end;
      if quad = cover_all then
        covers := covers + 1;
      endif;
      issued := issued + 1;
    endif;
  endif;
end;

-- target and held only matter for a one-slice stencil and a hold
ruleset quad: quad_t; target: slice_t; holding: boolean; held: slice_t; cov_ready: boolean do
  rule "cycle"
    (quad = no_quad | issued < QUAD_BUDGET) & (quad = stencil_one | target = 0) & (holding | held = 0)
  ==>
  begin
    cycle(quad, target, holding, held, cov_ready);
  end;
end;

startstate "reset"
begin
  undefine feeder;
  undefine slice;
  undefine collector;
  undefine collector_input;
  for s: slice_t do
    feeder[s].count := 0;
    collector[s].count := 0;
    collector_input[s].valid := false;
    slice[s].input.count := 0;
    slice[s].ready := true;
    for k: stage_t do
      slice[s].stage[k].valid := false;
    end;
    slice[s].credits := COLLECTOR_DEPTH;
    slice[s].credit_taken := false;
    slice[s].credit_return := false;
  end;
  undefine coverage;
  coverage.valid := false;
  issued := 0;
  covers := 0;
  delivered := 0;
end;

invariant "credits and collector entries add up"
  CREDIT_AT_P0 ->
    forall s: slice_t do
      slice[s].credits + results_in_flight(s) + collector[s].count + (collector_input[s].valid ? 1 : 0) +
        (slice[s].credit_taken ? 1 : 0) + (slice[s].credit_return ? 1 : 0) = COLLECTOR_DEPTH
    end;

liveness "every beat is delivered"
  drained() & delivered = covers;
