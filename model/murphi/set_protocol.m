-- Cuero-RDO set operation protocol

const
  -- Sizes
  ENGINES: 4;
  STREAMS: 5;
  SETS: 2;
  PAGES: 2;
  OPS: 2;
  SKID: 1;
  DEPTH: 4;
  ORDER: 4;
  PARTS: 2;

  -- What the environment may do, and how many candidates and results it keeps at once
  LIVE: 3;
  RESULTS: 4;
  UNDECIDED: 4;
  INITS: 1;
  COMMITS: 1;
  MISSING_ENGINE: 0;
  MULTI: 1;
  MIDDLE: 1;
  EAGER_RATES: 0;

  -- Detail kept, 0 where a run folds a step into its neighbour
  PREFETCH: 1;
  WRITE_AT_ONCE: 0;
  LINEAGE: 1;

  -- Rules under test, 1 as decided and 0 to show what goes wrong without them
  DECIDE_AT_PLACE: 1;
  CHECK_WINNER_TAG: 1;
  RESULT_NEEDS_LAST: 1;
  WRITTEN_BY_YOUNGEST: 1;
  RETIRE_LANES_FIRST: 1;
  FREE_AFTER_LOW: 1;
  CLOSE_BEFORE_NEXT_ROUND: 1;
  BEFORE_BITS: 1;
  HOLD_LATER: 1;
  HAZARD_ON_INIT: 1;
  HAZARD_EXCUSES: 1;

  -- Drain check by Rumur liveness, and cases a run must reach
  DRAIN_CHECK: 1;
  COVER_FULL: 0;
  COVER_WRAP: 0;
  COVER_ORDER: 0;
  COVER_STALE: 0;

type
  engine_t: scalarset(ENGINES);
  stream_t: scalarset(STREAMS);
  set_t: scalarset(SETS);
  page_t: scalarset(PAGES);
  entry_t: scalarset(OPS);
  round_t: 0..3;
  part_t: 0..PARTS-1;
  depth_t: 0..DEPTH-1;
  lag_t: 0..OPS;
  ahead_t: 0..ORDER-1;

  verdict_t: enum { V_DROP, V_WAIT, V_GO };
  round_state_t: enum { R_FREE, R_OPEN, R_DECIDING };
  phase_t: enum { C_FETCH, C_PRICE, C_WRITE };
  kind_t: enum { K_COMMIT, K_INIT };
  init_t: enum { I_IDLE, I_PENDING, I_BUSY };

  group_t: record
    first: boolean;
    last: boolean;
    stream: stream_t;
    round: round_t;
    src: set_t;
    page: page_t;
  end;

  candidate_t: record
    round: round_t;
    src: set_t;
    page: page_t;
    phase: phase_t;
    parts: 0..PARTS;
    groups: 0..2;
    closed: boolean;
    stale: boolean;
    lag: lag_t;
    ahead: ahead_t;
    before: array[entry_t] of boolean;
    hold: array[entry_t] of boolean;
  end;

  result_t: record
    has: boolean;
    done: boolean;
    src: set_t;
    page: page_t;
    written: boolean;
    slot: page_t;
    broken: boolean;
    excused: boolean;
  end;

  engine_state_t: record
    cand: array[depth_t] of candidate_t;
    count: 0..DEPTH;
    rates: array[0..1] of ahead_t;
    rate_count: 0..2;
    result: array[round_t] of result_t;
  end;

  stream_state_t: record
    open: boolean;
    engine: engine_t;
    round: round_t;
  end;

  round_info_t: record
    state: round_state_t;
    count: 0..ENGINES;
    src: array[set_t] of boolean;
  end;

  op_t: record
    kind: kind_t;
    target: set_t;
    page: page_t;
    all: boolean;
    round: round_t;
    winner: engine_t;
    src: set_t;
  end;

  command_t: record
    valid: boolean;
    release: boolean;
    round: round_t;
    missing: boolean;
    engine: engine_t;
    target: set_t;
    src: set_t;
    page: page_t;
  end;

var
  -- Ports
  skid: array[0..SKID-1] of group_t;
  skid_count: 0..SKID;
  command: command_t;
  init_state: init_t;
  init_set: set_t;

  -- Dispatcher, with rounds numbered from the current one
  stream: array[stream_t] of stream_state_t;
  round: array[round_t] of round_info_t;
  started: boolean;
  entry_busy: array[entry_t] of boolean;
  op: array[entry_t] of op_t;
  order: array[0..ORDER-1] of engine_t;
  order_count: 0..ORDER;

  -- Engines and lane
  engine: array[engine_t] of engine_state_t;
  armed: array[entry_t] of boolean;

  -- Collector
  queue: array[0..OPS-1] of entry_t;
  queue_count: 0..OPS;
  status_late: array[entry_t] of boolean;
  lane_retire: entry_t;
  dispatch_retire: entry_t;

  -- Versions and lineage
  behind: array[set_t] of array[page_t] of array[part_t] of lag_t;
  mixed: boolean;
  inits_left: 0..INITS;


-- Row sets
function changes(j: entry_t; s: set_t; p: page_t): boolean;
begin
  return op[j].target = s & (op[j].all | op[j].page = p);
end;

function later_changes(s: set_t; p: page_t): lag_t;
var n: lag_t;
begin
  n := 0;
  for k: 0..OPS-1 do
    if k > 0 & k < queue_count then
      if changes(queue[k], s, p) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Engine occupancy
function buffered(e: engine_t): 0..2;
var n: 0..DEPTH*2;
begin
  n := 0;
  for i: depth_t do
    if i < engine[e].count then
      n := n + engine[e].cand[i].groups;
    end;
  end;
  assert n <= 2 "input buffer overflow";
  return n;
end;

function banks_used(e: engine_t): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for i: depth_t do
    if i < engine[e].count then
      if engine[e].cand[i].parts > 0 then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function engine_open(e: engine_t): boolean;
begin
  return exists s: stream_t do stream[s].open & stream[s].engine = e end;
end;

function open_streams(): 0..STREAMS;
var n: 0..STREAMS;
begin
  n := 0;
  for s: stream_t do
    if stream[s].open then
      n := n + 1;
    end;
  end;
  return n;
end;

function held(e: engine_t; i: depth_t): boolean;
begin
  return exists j: entry_t do engine[e].cand[i].hold[j] end;
end;

-- Environment bounds
function first_groups_waiting(): 0..SKID;
var n: 0..SKID;
begin
  n := 0;
  for k: 0..SKID-1 do
    if k < skid_count then
      if skid[k].first then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function room_for_candidate(): boolean;
var live: 0..ENGINES*DEPTH+SKID;
var results: 0..ENGINES*4+SKID;
begin
  live := first_groups_waiting();
  results := live;
  for e: engine_t do
    live := live + engine[e].count;
    for r: round_t do
      if engine[e].result[r].has then
        results := results + 1;
      end;
    end;
  end;
  return live < LIVE & results < RESULTS;
end;

function undecided_below(r: round_t): boolean;
var n: 0..4;
begin
  n := 0;
  for k: round_t do
    if round[k].state != R_FREE then
      n := n + 1;
    end;
  end;
  return r = 0 | round[r].state != R_FREE | n < UNDECIDED;
end;

-- Closed streams look alike, so a new candidate always takes the first one
function closed_stream(): stream_t;
begin
  for t: stream_t do
    if !stream[t].open then
      return t;
    end;
  end;
  error "every stream is open";
end;

-- Lane status
function entry_clear(j: entry_t): boolean;
begin
  if !armed[j] then
    return false;
  end;
  for e: engine_t do
    for i: depth_t do
      if i < engine[e].count then
        if engine[e].cand[i].before[j] then
          return false;
        end;
      end;
    end;
  end;
  if op[j].kind = K_COMMIT then
    return engine[op[j].winner].result[op[j].round].written;
  end;
  return true;
end;

-- Status as the collector sees it, which still shows a retired entry armed and clear for a while
function seen_ready(j: entry_t): boolean;
begin
  return status_late[j] | entry_clear(j);
end;

-- Dispatcher checks
function eligible(e: engine_t; r: round_t): boolean;
begin
  return !engine_open(e) & buffered(e) < 2 & !engine[e].result[r].has;
end;

function first_verdict(g: group_t): verdict_t;
var fresh: boolean;
begin
  fresh := !started | g.round != 0;
  if started then
    if g.round = 0 then
      if round[0].state != R_OPEN then
        return V_DROP;
      end;
    elsif g.round = 1 then
      if CLOSE_BEFORE_NEXT_ROUND = 1 & open_streams() > 0 then
        return V_DROP;
      end;
    else
      return V_DROP;
    end;
  end;
  if stream[g.stream].open then
    return V_DROP;
  end;
  if !fresh & round[g.round].count = ENGINES then
    return V_DROP;
  end;
  if open_streams() = ENGINES then
    return V_DROP;
  end;
  if fresh & round[g.round].state != R_FREE then
    return V_WAIT;
  end;
  if g.last & order_count = ORDER then
    return V_WAIT;
  end;
  if !exists e: engine_t do eligible(e, g.round) end then
    return V_WAIT;
  end;
  return V_GO;
end;

function later_verdict(g: group_t): verdict_t;
begin
  if !stream[g.stream].open then
    return V_DROP;
  end;
  if g.round != 0 | g.round != stream[g.stream].round then
    return V_DROP;
  end;
  if buffered(stream[g.stream].engine) = 2 then
    return V_WAIT;
  end;
  if g.last & order_count = ORDER then
    return V_WAIT;
  end;
  return V_GO;
end;

function group_verdict(g: group_t): verdict_t;
begin
  if g.first then
    return first_verdict(g);
  end;
  return later_verdict(g);
end;

function command_verdict(): verdict_t;
var w: engine_t;
var r: round_t;
begin
  r := command.round;
  if round[r].state != R_OPEN then
    return V_DROP;
  end;
  if command.release then
    return V_GO;
  end;
  if command.missing then
    return V_DROP;
  end;
  w := command.engine;
  if RESULT_NEEDS_LAST = 1 then
    if !engine[w].result[r].done then
      return V_DROP;
    end;
  else
    if !engine[w].result[r].has then
      return V_DROP;
    end;
  end;
  if CHECK_WINNER_TAG = 1 then
    if engine[w].result[r].src != command.src | engine[w].result[r].page != command.page then
      return V_DROP;
    end;
  end;
  if !exists j: entry_t do !entry_busy[j] end then
    return V_WAIT;
  end;
  return V_GO;
end;

-- Free entries look alike, so the dispatcher always takes the first one
function free_entry(): entry_t;
begin
  for j: entry_t do
    if !entry_busy[j] then
      return j;
    end;
  end;
  error "operation table is full";
end;

function committed(r: round_t): boolean;
begin
  return exists j: entry_t do entry_busy[j] & op[j].kind = K_COMMIT & op[j].round = r end;
end;

function hazard(o: op_t): boolean;
begin
  if o.kind = K_COMMIT then
    if o.all then
      return exists r: round_t do r != o.round & round[r].state = R_OPEN & !committed(r) & round[r].src[o.target] end;
    end;
  elsif HAZARD_ON_INIT = 1 then
    return exists r: round_t do round[r].state = R_OPEN & !committed(r) & round[r].src[o.target] end;
  end;
  return false;
end;

-- Shared steps
procedure pop_skid();
begin
  for k: 0..SKID-1 do
    if k + 1 < skid_count then
      skid[k] := skid[k + 1];
    end;
  end;
  undefine skid[skid_count - 1];
  skid_count := skid_count - 1;
end;

procedure clear_command();
begin
  undefine command;
  command.valid := false;
end;

procedure free_round(r: round_t);
begin
  round[r].state := R_FREE;
  round[r].count := 0;
  for s: set_t do
    round[r].src[s] := false;
  end;
  for e: engine_t do
    alias x: engine[e].result[r] do
      if DECIDE_AT_PLACE = 1 then
        undefine x;
        x.written := false;
      else
        undefine x.src;
        undefine x.page;
      end;
      x.has := false;
      x.done := false;
      x.broken := false;
      x.excused := false;
    end;
    for i: depth_t do
      if i < engine[e].count then
        if engine[e].cand[i].round = r then
          engine[e].cand[i].stale := true;
        end;
      end;
    end;
  end;
end;

-- Renumber every round so that the next round becomes round 0
procedure advance_rounds();
var first_round: round_info_t;
var first_result: result_t;
begin
  first_round := round[0];
  for r: 0..2 do
    round[r] := round[r + 1];
  end;
  round[3] := first_round;
  for e: engine_t do
    first_result := engine[e].result[0];
    for r: 0..2 do
      engine[e].result[r] := engine[e].result[r + 1];
    end;
    engine[e].result[3] := first_result;
    for i: depth_t do
      if i < engine[e].count then
        engine[e].cand[i].round := (engine[e].cand[i].round + 3) % 4;
      end;
    end;
  end;
  for s: stream_t do
    if stream[s].open then
      stream[s].round := (stream[s].round + 3) % 4;
    end;
  end;
  for k: 0..SKID-1 do
    if k < skid_count then
      skid[k].round := (skid[k].round + 3) % 4;
    end;
  end;
  if command.valid then
    command.round := (command.round + 3) % 4;
  end;
  for j: entry_t do
    if entry_busy[j] | armed[j] then
      if op[j].kind = K_COMMIT then
        op[j].round := (op[j].round + 3) % 4;
      end;
    end;
  end;
end;

procedure place(j: entry_t; o: op_t);
var flagged: boolean;
begin
  assert !entry_busy[j] "dispatcher reuses a busy table entry";
  assert !armed[j] "marker reaches a lane whose entry is still armed";
  flagged := hazard(o);
  entry_busy[j] := true;
  op[j] := o;
  queue[queue_count] := j;
  queue_count := queue_count + 1;

  -- mark undecided results that rest on the replaced set
  if o.kind = K_COMMIT then
    if HAZARD_EXCUSES = 0 & engine[o.winner].result[o.round].broken then
      mixed := true;
    end;
  end;
  if LINEAGE = 1 & o.all then
    for e: engine_t do
      for r: round_t do
        alias x: engine[e].result[r] do
          if x.has & round[r].state = R_OPEN & !committed(r) then
            if x.src = o.target then
              x.excused := flagged & (x.excused | !x.broken);
              x.broken := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- count the writes now owed
  for s: set_t do
    for p: page_t do
      if changes(j, s, p) then
        for part: part_t do
          behind[s][p][part] := behind[s][p][part] + 1;
        end;
      end;
    end;
  end;

  -- mark unfinished prefetches at the lanes
  armed[j] := true;
  for e: engine_t do
    for i: depth_t do
      if i < engine[e].count then
        alias c: engine[e].cand[i] do
          if c.parts < PARTS & changes(j, c.src, c.page) then
            c.lag := c.lag + 1;
            if BEFORE_BITS = 1 then
              c.before[j] := true;
            end;
          end;
        end;
      end;
    end;
  end;
end;

function prefetch_ready(e: engine_t; i: depth_t): boolean;
begin
  return i < engine[e].count & engine[e].cand[i].parts < PARTS & !held(e, i)
    & (engine[e].cand[i].parts > 0 | (banks_used(e) < 2 & (i = 0 | engine[e].cand[i - 1].parts > 0)));
end;

function price_ready(e: engine_t; i: depth_t): boolean;
begin
  return i < engine[e].count & engine[e].cand[i].phase != C_WRITE
    & (i = 0 | engine[e].cand[i - 1].phase = C_WRITE)
    & engine[e].cand[i].groups > 0
    & (engine[e].cand[i].phase = C_PRICE | (engine[e].cand[i].parts = PARTS & engine[e].rate_count < 2));
end;

function dispatch_retire_ready(): boolean;
begin
  return !isundefined(dispatch_retire)
    & (RETIRE_LANES_FIRST = 0 | isundefined(lane_retire))
    & (FREE_AFTER_LOW = 0 | !status_late[dispatch_retire]);
end;

function collector_ready(): boolean;
begin
  return queue_count > 0 & seen_ready(queue[0])
    & isundefined(lane_retire) & isundefined(dispatch_retire);
end;

function rate_ready(): boolean;
begin
  return order_count > 0 & engine[order[0]].rate_count > 0;
end;

procedure rate_leaves();
begin
  alias head: engine[order[0]] do
    assert head.rates[0] = 0 "rate leaves out of the order of last groups";
    if head.rate_count = 2 then
      head.rates[0] := head.rates[1];
      undefine head.rates[1];
    else
      undefine head.rates[0];
    end;
    head.rate_count := head.rate_count - 1;
  end;
  for k: 0..ORDER-2 do
    if k + 1 < order_count then
      order[k] := order[k + 1];
    end;
  end;
  undefine order[order_count - 1];
  order_count := order_count - 1;
  for e: engine_t do
    for k: 0..1 do
      if k < engine[e].rate_count then
        engine[e].rates[k] := engine[e].rates[k] - 1;
      end;
    end;
    for i: depth_t do
      if i < engine[e].count then
        if engine[e].cand[i].closed & engine[e].cand[i].phase != C_WRITE then
          engine[e].cand[i].ahead := engine[e].cand[i].ahead - 1;
        end;
      end;
    end;
  end;
end;

procedure write_back(e: engine_t);
var r: round_t;
var younger: boolean;
begin
  r := engine[e].cand[0].round;
  alias x: engine[e].result[r] do
    assert isundefined(x.slot)
      | (DECIDE_AT_PLACE = 0 & !exists j: entry_t do entry_busy[j] & op[j].kind = K_COMMIT & op[j].winner = e & op[j].round = r end)
      "write-back overwrites a result that a placed commit has still to read";
    if !engine[e].cand[0].stale | DECIDE_AT_PLACE = 0 then
      x.slot := engine[e].cand[0].page;
    end;
    younger := exists k: depth_t do k > 0 & k < engine[e].count & engine[e].cand[k].round = r end;
    if (x.has | DECIDE_AT_PLACE = 0) & (WRITTEN_BY_YOUNGEST = 0 | !younger) then
      x.written := true;
    end;
  end;
  for k: 0..DEPTH-2 do
    if k + 1 < engine[e].count then
      engine[e].cand[k] := engine[e].cand[k + 1];
    end;
  end;
  undefine engine[e].cand[engine[e].count - 1];
  engine[e].count := engine[e].count - 1;
end;

procedure dispatcher_retire();
var j: entry_t;
begin
  j := dispatch_retire;
  assert entry_busy[j] "retire for a free table entry";
  entry_busy[j] := false;
  if op[j].kind = K_COMMIT then
    if DECIDE_AT_PLACE = 1 then
      assert round[op[j].round].state = R_DECIDING "commit retires a round that another command freed";
    else
      assert round[op[j].round].state = R_OPEN "commit retires a round that another command freed";
    end;
    free_round(op[j].round);
  else
    init_state := I_IDLE;
  end;
  if !armed[j] then
    undefine op[j];
  end;
  undefine dispatch_retire;
end;

procedure lanes_retire();
var j: entry_t;
begin
  j := lane_retire;
  assert armed[j] "retire for an entry that the lanes do not hold";
  armed[j] := false;
  status_late[j] := true;
  for e: engine_t do
    for i: depth_t do
      if i < engine[e].count then
        assert !engine[e].cand[i].before[j] "retire while an earlier prefetch waits";
        engine[e].cand[i].hold[j] := false;
      end;
    end;
  end;
  if !entry_busy[j] then
    undefine op[j];
  end;
  undefine lane_retire;
end;

procedure place_command(j: entry_t);
var o: op_t;
begin
  o.kind := K_COMMIT;
  o.target := command.target;
  o.page := command.page;
  o.all := command.target != command.src;
  o.round := command.round;
  o.winner := command.engine;
  o.src := command.src;
  place(j, o);
  if DECIDE_AT_PLACE = 1 then
    round[o.round].state := R_DECIDING;
  end;
  clear_command();
end;

procedure accept_first(e: engine_t; g: group_t);
var i: depth_t;
var r: round_t;
begin
  r := g.round;
  if started & r = 1 then
    advance_rounds();
    r := 0;
  end;
  assert engine[e].count < DEPTH "engine holds more candidates than descriptors";
  assert !engine[e].result[r].has "engine takes two candidates of one round";
  i := engine[e].count;
  engine[e].count := engine[e].count + 1;
  alias c: engine[e].cand[i] do
    c.round := r;
    c.src := g.src;
    c.page := g.page;
    c.phase := C_FETCH;
    if PREFETCH = 1 then
      c.parts := 0;
    else
      c.parts := PARTS;
    end;
    c.groups := 1;
    c.closed := g.last;
    c.stale := false;
    c.lag := 0;
    for j: entry_t do
      c.before[j] := false;
      c.hold[j] := PREFETCH = 1 & HOLD_LATER = 1 & armed[j] & changes(j, g.src, g.page);
    end;
    if g.last then
      c.ahead := order_count;
    end;
  end;

  -- record the result in the lane and dispatcher tables
  alias x: engine[e].result[r] do
    x.has := true;
    x.done := g.last;
    x.src := g.src;
    x.page := g.page;
    x.written := false;
    x.broken := false;
    x.excused := false;
  end;
  if round[r].state = R_FREE then
    round[r].state := R_OPEN;
    started := true;
  end;
  round[r].count := round[r].count + 1;
  round[r].src[g.src] := true;
  if g.last then
    order[order_count] := e;
    order_count := order_count + 1;
  else
    stream[g.stream].open := true;
    stream[g.stream].engine := e;
    stream[g.stream].round := r;
  end;
end;

procedure accept_later(g: group_t);
var e: engine_t;
var i: depth_t;
begin
  e := stream[g.stream].engine;
  assert engine[e].count > 0 "later group for an engine without a candidate";
  i := engine[e].count - 1;
  alias c: engine[e].cand[i] do
    assert !c.closed "later group for a closed candidate";
    assert c.groups < 2 "later group overflows the input buffer";
    c.groups := c.groups + 1;
    if g.last then
      c.closed := true;
      c.ahead := order_count;
      engine[e].result[c.round].done := true;
      order[order_count] := e;
      order_count := order_count + 1;
      undefine stream[g.stream];
      stream[g.stream].open := false;
    end;
  end;
end;


startstate "reset"
begin
  undefine skid;
  skid_count := 0;
  clear_command();
  init_state := I_IDLE;
  undefine init_set;
  undefine stream;
  for s: stream_t do
    stream[s].open := false;
  end;
  for r: round_t do
    round[r].state := R_FREE;
    round[r].count := 0;
    for s: set_t do
      round[r].src[s] := false;
    end;
  end;
  started := false;
  for j: entry_t do
    entry_busy[j] := false;
    armed[j] := false;
    status_late[j] := false;
  end;
  undefine op;
  undefine order;
  order_count := 0;
  undefine engine;
  for e: engine_t do
    engine[e].count := 0;
    engine[e].rate_count := 0;
    for r: round_t do
      engine[e].result[r].has := false;
      engine[e].result[r].done := false;
      engine[e].result[r].written := false;
      engine[e].result[r].broken := false;
      engine[e].result[r].excused := false;
    end;
  end;
  undefine queue;
  queue_count := 0;
  undefine lane_retire;
  undefine dispatch_retire;
  for s: set_t do
    for p: page_t do
      for part: part_t do
        behind[s][p][part] := 0;
      end;
    end;
  end;
  mixed := false;
  inits_left := INITS;
end;


-- Quantizer
ruleset r: 0..1; s: set_t; p: page_t; last: boolean; e: engine_t do
  rule "quantizer sends a first group that an engine takes at once"
    (MULTI = 1 | last) & skid_count = 0 & (started | r = 0) & !engine_open(e) & undecided_below(r) & room_for_candidate()
  ==>
  var g: group_t;
  begin
    g.first := true;
    g.last := last;
    g.stream := closed_stream();
    g.round := r;
    g.src := s;
    g.page := p;
    if first_verdict(g) = V_GO & eligible(e, r) then
      accept_first(e, g);
    end;
  end;
end;

ruleset r: 0..1; s: set_t; p: page_t; last: boolean do
  rule "quantizer sends a first group that waits"
    (MULTI = 1 | last) & skid_count < SKID & (started | r = 0) & undecided_below(r) & room_for_candidate()
  ==>
  var g: group_t;
  begin
    g.first := true;
    g.last := last;
    g.stream := closed_stream();
    g.round := r;
    g.src := s;
    g.page := p;
    if skid_count > 0 | first_verdict(g) = V_WAIT then
      skid[skid_count] := g;
      skid_count := skid_count + 1;
    end;
  end;
end;

ruleset t: stream_t; last: boolean do
  rule "quantizer sends a later group"
    MULTI = 1 & (MIDDLE = 1 | last) & skid_count < SKID & (stream[t].open | skid_count > 0)
  ==>
  var g: group_t;
  begin
    undefine g;
    g.first := false;
    g.last := last;
    g.stream := t;
    g.round := 0;
    if skid_count > 0 | later_verdict(g) = V_WAIT then
      skid[skid_count] := g;
      skid_count := skid_count + 1;
    elsif later_verdict(g) = V_GO then
      accept_later(g);
    end;
  end;
end;

-- Mode decision and software
ruleset r: round_t do
  rule "mode decision sends a release"
    !command.valid & round[r].state = R_OPEN
  ==>
  begin
    free_round(r);
  end;
end;

procedure send_commit(r: round_t; w: engine_t; t: set_t; s: set_t; p: page_t);
begin
  command.valid := true;
  command.release := false;
  command.round := r;
  command.missing := false;
  command.engine := w;
  command.target := t;
  command.src := s;
  command.page := p;
  if command_verdict() = V_DROP then
    clear_command();
  elsif command_verdict() = V_GO then
    place_command(free_entry());
  end;
end;

ruleset r: round_t; w: engine_t; t: set_t do
  rule "mode decision sends a commit"
    COMMITS = 1 & !command.valid & round[r].state = R_OPEN & engine[w].result[r].has
  ==>
  begin
    send_commit(r, w, t, engine[w].result[r].src, engine[w].result[r].page);
  end;
end;

ruleset r: round_t; w: engine_t; t: set_t; s: set_t; p: page_t do
  rule "mode decision sends a commit with a wrong tag"
    COMMITS = 1 & CHECK_WINNER_TAG = 0 & !command.valid & round[r].state = R_OPEN & engine[w].result[r].has
    & (engine[w].result[r].src != s | engine[w].result[r].page != p)
  ==>
  begin
    send_commit(r, w, t, s, p);
  end;
end;

rule "mode decision names a missing engine"
  COMMITS = 1 & MISSING_ENGINE = 1 & !command.valid
==>
begin
  command.valid := true;
  command.release := false;
  command.round := 0;
  command.missing := true;
  assert command_verdict() = V_DROP "commit to a missing engine is not dropped";
  clear_command();
end;

ruleset s: set_t do
  rule "software starts an init"
    init_state = I_IDLE & inits_left > 0
  ==>
  begin
    inits_left := inits_left - 1;
    init_state := I_PENDING;
    init_set := s;
  end;
end;

rule "rate leaves the block"
  EAGER_RATES = 0 & rate_ready()
==>
begin
  rate_leaves();
end;


-- Dispatcher
rule "dispatcher drops a group"
  skid_count > 0 & group_verdict(skid[0]) = V_DROP
==>
begin
  pop_skid();
end;

ruleset e: engine_t do
  rule "dispatcher gives a first group to an engine"
    skid_count > 0 & skid[0].first & first_verdict(skid[0]) = V_GO & eligible(e, skid[0].round)
  ==>
  var g: group_t;
  begin
    g := skid[0];
    pop_skid();
    accept_first(e, g);
  end;
end;

rule "dispatcher gives a later group to its engine"
  skid_count > 0 & !skid[0].first & later_verdict(skid[0]) = V_GO
==>
var g: group_t;
begin
  g := skid[0];
  pop_skid();
  accept_later(g);
end;

rule "dispatcher drops a command"
  command.valid & command_verdict() = V_DROP
==>
begin
  clear_command();
end;

rule "dispatcher places a commit"
  command.valid & !command.release & command_verdict() = V_GO
==>
begin
  place_command(free_entry());
end;

rule "dispatcher places an init"
  init_state = I_PENDING & exists j: entry_t do !entry_busy[j] end
==>
var o: op_t;
begin
  undefine o;
  o.kind := K_INIT;
  o.target := init_set;
  o.all := true;
  place(free_entry(), o);
  init_state := I_BUSY;
  undefine init_set;
end;

rule "dispatcher takes the retire"
  dispatch_retire_ready()
==>
begin
  dispatcher_retire();
end;


-- Engines
ruleset e: engine_t; i: depth_t do
  rule "engine reads a prefetch row"
    prefetch_ready(e, i)
  ==>
  begin
    alias c: engine[e].cand[i] do
      assert behind[c.src][c.page][c.parts] = c.lag "prefetch reads a version that its place in the order does not give";
      c.parts := c.parts + 1;
      if c.parts = PARTS then
        for j: entry_t do
          c.before[j] := false;
        end;
        c.lag := 0;
      end;
    end;
  end;
end;

ruleset e: engine_t; i: depth_t do
  rule "engine prices a group"
    price_ready(e, i)
  ==>
  begin
    alias c: engine[e].cand[i] do
      c.phase := C_PRICE;
      c.groups := c.groups - 1;
      if c.closed & c.groups = 0 then
        engine[e].rates[engine[e].rate_count] := c.ahead;
        engine[e].rate_count := engine[e].rate_count + 1;
        undefine c.ahead;
        c.phase := C_WRITE;
        if WRITE_AT_ONCE = 1 & i = 0 then
          write_back(e);
        end;
        while EAGER_RATES = 1 & rate_ready() do
          rate_leaves();
        end;
      end;
    end;
  end;
end;

ruleset e: engine_t do
  rule "engine writes a result back"
    engine[e].count > 0 & engine[e].cand[0].phase = C_WRITE
  ==>
  begin
    write_back(e);
  end;
end;


-- Lanes
ruleset j: entry_t do
  rule "collector sees a retired entry fall"
    status_late[j]
  ==>
  begin
    status_late[j] := false;
  end;
end;

rule "lanes take the retire"
  !isundefined(lane_retire)
==>
begin
  lanes_retire();
end;


-- Collector
rule "collector runs the oldest operation"
  collector_ready()
==>
var j: entry_t;
begin
  j := queue[0];
  alias o: op[j] do

    -- copy the other pages
    if o.kind = K_COMMIT & o.all then
      for p: page_t do
        if p != o.page then
          for part: part_t do
            assert behind[o.src][p][part] = later_changes(o.src, p) "copy reads a source row out of order";
            assert behind[o.target][p][part] > 0 "copy writes a row that no operation owes";
            behind[o.target][p][part] := behind[o.target][p][part] - 1;
          end;
        end;
      end;
    end;

    -- read the winner's page
    if o.kind = K_COMMIT then
      assert !isundefined(engine[o.winner].result[o.round].slot) "source read finds no result of the winner";
      assert engine[o.winner].result[o.round].slot = o.page "source read streams a page that the winner did not write";
    end;

    -- write the target rows
    for p: page_t do
      if o.kind = K_INIT | p = o.page then
        for part: part_t do
          assert behind[o.target][p][part] > 0 "write to a row that no operation owes";
          behind[o.target][p][part] := behind[o.target][p][part] - 1;
        end;
      end;
    end;
  end;

  -- send the retire
  lane_retire := j;
  dispatch_retire := j;
  if RETIRE_LANES_FIRST = 1 & FREE_AFTER_LOW = 1 then
    lanes_retire();
    status_late[j] := false;
    dispatcher_retire();
  end;
  for k: 0..OPS-1 do
    if k + 1 < queue_count then
      queue[k] := queue[k + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;


-- Properties
invariant "every undecided result on a replaced set was flagged"
  HAZARD_EXCUSES = 0 | forall e: engine_t do forall r: round_t do
    !engine[e].result[r].broken | engine[e].result[r].excused
  end end;

invariant "context sets are never mixed"
  HAZARD_EXCUSES = 1 | !mixed;

invariant "one open candidate per engine"
  forall s: stream_t do forall t: stream_t do
    s = t | !stream[s].open | !stream[t].open | stream[s].engine != stream[t].engine
  end end;

-- Something inside the block can move, or the environment can still unblock it
function internal_enabled(): boolean;
begin
  if skid_count > 0 then
    if group_verdict(skid[0]) != V_WAIT then
      return true;
    end;
  end;
  if command.valid then
    if command_verdict() != V_WAIT then
      return true;
    end;
  end;
  if init_state = I_PENDING & exists j: entry_t do !entry_busy[j] end then
    return true;
  end;
  if dispatch_retire_ready() | !isundefined(lane_retire) | collector_ready() | rate_ready() then
    return true;
  end;
  if exists j: entry_t do status_late[j] end then
    return true;
  end;
  return exists e: engine_t do
    engine[e].count > 0 & engine[e].cand[0].phase = C_WRITE
    | exists i: depth_t do prefetch_ready(e, i) | price_ready(e, i) end
  end;
end;

function input_helps(): boolean;
var g: group_t;
begin
  if !command.valid & exists r: round_t do round[r].state = R_OPEN end then
    return true;
  end;
  for t: stream_t do
    if stream[t].open then
      undefine g;
      g.first := false;
      g.last := true;
      g.stream := t;
      g.round := 0;
      if skid_count < SKID & later_verdict(g) != V_DROP then
        return true;
      end;
    end;
  end;
  return false;
end;

function drained(): boolean;
begin
  return skid_count = 0 & !command.valid & init_state = I_IDLE & queue_count = 0 & order_count = 0
    & isundefined(lane_retire) & isundefined(dispatch_retire)
    & (forall e: engine_t do engine[e].count = 0 end)
    & (forall r: round_t do round[r].state = R_FREE end)
    & (forall j: entry_t do !entry_busy[j] & !status_late[j] end);
end;

invariant "the block never stalls"
  drained() | internal_enabled() | input_helps();

-- Cases that the run must reach
cover "every stream open, so a new first group is STREAM_FULL"
  COVER_FULL = 0 | open_streams() = ENGINES;

cover "current round full, so another candidate of it is ROUND_FULL"
  COVER_FULL = 0 | started & round[0].count = ENGINES;

cover "fifth-round first group waits while the oldest round's commit is placed"
  COVER_WRAP = 0 | skid_count > 0 & skid[0].first & skid[0].round = 1 & round[1].state != R_FREE & committed(1);

cover "candidate held by one operation and waited for by the next"
  COVER_ORDER = 0 | exists e: engine_t do exists i: depth_t do i < engine[e].count
    & (exists j: entry_t do engine[e].cand[i].hold[j] end)
    & (exists j: entry_t do engine[e].cand[i].before[j] end) end end;

cover "two results of one round number on one engine, the older one stale"
  COVER_STALE = 0 | exists e: engine_t do exists i: depth_t do exists k: depth_t do
    i < k & k < engine[e].count & engine[e].cand[i].stale & engine[e].cand[i].round = engine[e].cand[k].round
  end end end;

cover "copy commit placed"
  COVER_ORDER = 0 | exists j: entry_t do entry_busy[j] & op[j].kind = K_COMMIT & op[j].all end;

liveness "the block can drain"
  DRAIN_CHECK = 0 | drained();
