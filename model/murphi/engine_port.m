-- Cuero-RDO engine store port

const
  -- Sizes
  OPS: 2;
  ROWS: 2;
  DESCRIPTORS: 4;
  COMMANDS: 3;

  -- Rule under test, 1 as specified and 0 to show what goes wrong without it
  HELD_OUTSIDE: 1;

type
  entry_t: 0..OPS-1;
  round_t: scalarset(2);
  bank_t: scalarset(2);
  row_t: 0..ROWS;
  index_t: 0..DESCRIPTORS-1;
  count_t: 0..DESCRIPTORS;

  phase_t: enum { C_FETCH, C_PRICE, C_WRITE };
  kind_t: enum { Q_PREFETCH, Q_WRITEBACK, Q_WRITE, Q_COPY_READ, Q_COPY_WRITE, Q_SOURCE_READ };
  command_t: enum { L_NONE, L_WRITE, L_COPY_READ, L_SOURCE_READ, L_RETIRE };
  broadcast_t: enum { B_NONE, B_SINGLE, B_MARKER };

  candidate_t: record
    round: round_t;
    bank: bank_t;
    banked: boolean;
    fetched: row_t;
    landed: row_t;
    wrote: row_t;
    groups: 0..2;
    active: boolean;
    phase: phase_t;
    hold: array[entry_t] of boolean;
    before: array[entry_t] of boolean;
  end;

  request_t: record
    valid: boolean;
    kind: kind_t;
    bank: bank_t;
    round: round_t;
    last: boolean;
    age: 0..7;
    copy: 0..1;
  end;

  op_t: record
    armed: boolean;
    here: boolean;
    round: round_t;
    running: boolean;
    left: 0..COMMANDS;
  end;

var
  cand: array[index_t] of candidate_t;
  count: count_t;
  rates: 0..2;
  has: array[round_t] of boolean;
  written: array[round_t] of boolean;
  op: array[entry_t] of op_t;
  older: entry_t;

  -- Port pipeline
  request: request_t;
  macro: request_t;
  output_copy: 0..1;
  copy_due: array[0..1] of boolean;
  due_tag: array[0..1] of 0..1;
  copy_tag: 0..1;


-- Engine occupancy
function buffered(): 0..2;
var n: 0..2*DESCRIPTORS;
begin
  n := 0;
  for i: index_t do
    if i < count then
      n := n + cand[i].groups;
    end;
  end;
  assert n <= 2 "input buffer overflow";
  return n;
end;

function bank_free(b: bank_t): boolean;
begin
  return !exists i: index_t do i < count & cand[i].banked & cand[i].bank = b end;
end;

function held(i: index_t): boolean;
begin
  return exists j: entry_t do cand[i].hold[j] end;
end;

function pricing(): 0..1;
begin
  if exists i: index_t do i < count & cand[i].phase = C_PRICE end then
    return 1;
  end;
  return 0;
end;

-- Lane status
function entry_clear(j: entry_t): boolean;
begin
  if !op[j].armed then
    return false;
  end;
  if exists i: index_t do i < count & cand[i].before[j] end then
    return false;
  end;
  return !op[j].here | written[op[j].round];
end;

-- Arbiter requests
function writeback_request(): count_t;
begin
  for i: index_t do
    if i < count then
      if cand[i].phase = C_WRITE & cand[i].wrote < ROWS then
        return i;
      end;
    end;
  end;
  return DESCRIPTORS;
end;

function prefetch_request(with_held: boolean): count_t;
begin
  for i: index_t do
    if i < count then
      if cand[i].banked & cand[i].fetched < ROWS & (with_held | !held(i)) then
        return i;
      end;
    end;
  end;
  return DESCRIPTORS;
end;

function blocked(): boolean;
begin
  return HELD_OUTSIDE = 0 & request.valid & request.kind = Q_PREFETCH
    & exists i: index_t do i < count & cand[i].banked & cand[i].bank = request.bank & held(i) end;
end;

-- One clock edge
procedure clock(broadcast: broadcast_t; group_round: round_t; holds: boolean;
                marker_hits: boolean; marker_here: boolean;
                command: command_t; start: boolean; price_done: boolean; rate_out: boolean;
                decide: boolean);
var granted: boolean;
var k: count_t;
var j: entry_t;
var next: request_t;
var lands: boolean;
var land_bank: bank_t;
begin
  -- grant the port
  granted := false;
  undefine next;
  next.valid := false;
  if copy_due[0] then
    assert command = L_NONE | command = L_RETIRE "lane command collides with a copy write";
    assert !blocked() "copy write finds the port blocked by a held prefetch";
    assert output_copy = due_tag[0] "copy write takes the output of another read";
    next.valid := true;
    next.kind := Q_COPY_WRITE;
    granted := true;
  elsif command != L_NONE & command != L_RETIRE then
    assert !blocked() "lane command finds the port blocked by a held prefetch";
    next.valid := true;
    if command = L_WRITE then
      next.kind := Q_WRITE;
    elsif command = L_COPY_READ then
      next.kind := Q_COPY_READ;
      next.copy := (copy_tag + 1) % 2;
    else
      next.kind := Q_SOURCE_READ;
      for r: round_t do
        if op[older].running & op[older].here & r = op[older].round then
          assert written[r] "source read overtakes the winner's write-back";
        end;
      end;
    end;
    granted := true;
  elsif blocked() then
    next := request;
    if next.age < 7 then
      next.age := next.age + 1;
    end;
  else
    k := writeback_request();
    if k < DESCRIPTORS then
      next.valid := true;
      next.kind := Q_WRITEBACK;
      next.bank := cand[k].bank;
      next.round := cand[k].round;
      next.last := cand[k].wrote + 1 = ROWS;
      cand[k].wrote := cand[k].wrote + 1;
      granted := true;
    else
      k := prefetch_request(HELD_OUTSIDE = 0);
      if k < DESCRIPTORS then
        next.valid := true;
        next.kind := Q_PREFETCH;
        next.bank := cand[k].bank;
        next.age := 1;
        cand[k].fetched := cand[k].fetched + 1;
        granted := true;
      end;
    end;
  end;
  if writeback_request() < DESCRIPTORS & !granted then
    error "write-back waits while the port is idle";
  end;

  -- advance the macro and fill the bank
  lands := macro.valid & macro.kind = Q_PREFETCH;
  if lands then
    assert macro.age <= 2 "prefetch row misses the cache three cycles after its grant";
    land_bank := macro.bank;
  end;
  if request.valid & !blocked() then
    if request.kind = Q_WRITEBACK & request.last then
      written[request.round] := written[request.round] | has[request.round];
    end;
    if request.kind = Q_COPY_READ then
      output_copy := request.copy;
    end;
    macro := request;
    if macro.kind = Q_PREFETCH then
      macro.age := macro.age + 1;
    end;
  else
    undefine macro;
    macro.valid := false;
  end;
  request := next;
  if next.valid & next.kind = Q_COPY_READ then
    copy_tag := next.copy;
  end;
  copy_due[0] := copy_due[1];
  due_tag[0] := due_tag[1];
  copy_due[1] := command = L_COPY_READ;
  if command = L_COPY_READ then
    due_tag[1] := copy_tag;
  end;
  if lands then
    for i: index_t do
      if i < count then
        if cand[i].banked & cand[i].bank = land_bank & cand[i].phase = C_FETCH then
          cand[i].landed := cand[i].landed + 1;
          if cand[i].landed = ROWS then
            for e: entry_t do
              cand[i].before[e] := false;
            end;
          end;
        end;
      end;
    end;
  end;

  -- start and finish pricing
  for i: index_t do
    if i < count then
      if (i = 0 | cand[i - 1].phase = C_WRITE) & cand[i].phase != C_WRITE then
        alias c: cand[i] do
          if c.phase = C_FETCH then
            if c.landed = ROWS & rates + pricing() < 2 then
              c.phase := C_PRICE;
              c.groups := c.groups - 1;
              c.active := true;
            end;
          elsif c.active then
            if price_done then
              c.active := false;
              if c.groups = 0 then
                c.phase := C_WRITE;
                rates := rates + 1;
              end;
            end;
          elsif c.groups > 0 then
            c.groups := c.groups - 1;
            c.active := true;
          end;
        end;
      end;
    end;
  end;
  if rate_out & rates > 0 then
    rates := rates - 1;
  end;

  -- free the descriptor after its write-back
  if count > 0 then
    if cand[0].phase = C_WRITE & cand[0].wrote = ROWS then
      for i: 0..DESCRIPTORS-2 do
        if i + 1 < count then
          cand[i] := cand[i + 1];
        end;
      end;
      undefine cand[count - 1];
      count := count - 1;
    end;
  end;

  -- give free banks to waiting candidates
  for b: bank_t do
    if bank_free(b) then
      for i: index_t do
        if i < count & bank_free(b) then
          if !cand[i].banked then
            cand[i].banked := true;
            cand[i].bank := b;
          end;
        end;
      end;
    end;
  end;

  -- retire and start operations
  if command = L_RETIRE then
    j := older;
    op[j].armed := false;
    op[j].running := false;
    undefine op[j].left;
    for i: index_t do
      if i < count then
        cand[i].hold[j] := false;
      end;
    end;
    older := (older + 1) % OPS;
  end;
  if start then
    op[older].running := true;
    op[older].left := COMMANDS;
  end;
  if command != L_NONE & command != L_RETIRE & !isundefined(op[older].left) then
    op[older].left := op[older].left - 1;
  end;
  if decide then
    has[group_round] := false;
  end;

  -- record a marker
  if broadcast = B_MARKER then
    if op[older].armed then
      j := (older + 1) % OPS;
    else
      j := older;
    end;
    op[j].armed := true;
    op[j].here := marker_here;
    if marker_here then
      op[j].round := group_round;
    else
      undefine op[j].round;
    end;
    for i: index_t do
      if i < count then
        if cand[i].landed < ROWS & marker_hits then
          cand[i].before[j] := true;
        end;
      end;
    end;
  end;

  -- take a group into the input buffer
  if broadcast = B_SINGLE then
    assert count < DESCRIPTORS "engine needs another candidate descriptor";
    alias c: cand[count] do
      c.round := group_round;
      c.banked := false;
      undefine c.bank;
      c.fetched := 0;
      c.landed := 0;
      c.wrote := 0;
      c.groups := 1;
      c.active := false;
      c.phase := C_FETCH;
      for e: entry_t do
        c.before[e] := false;
        c.hold[e] := op[e].armed & holds;
      end;
    end;
    count := count + 1;
    has[group_round] := true;
    written[group_round] := false;
  end;
end;


startstate "reset"
begin
  undefine cand;
  count := 0;
  rates := 0;
  for r: round_t do
    has[r] := false;
    written[r] := false;
  end;
  for j: entry_t do
    undefine op[j];
    op[j].armed := false;
    op[j].here := false;
    op[j].running := false;
  end;
  older := 0;
  undefine request;
  request.valid := false;
  undefine macro;
  macro.valid := false;
  output_copy := 0;
  copy_due[0] := false;
  copy_due[1] := false;
  copy_tag := 0;
  due_tag[0] := 0;
  due_tag[1] := 0;
end;


-- Every input combination that the dispatcher, lane, collector and mode decision may present in one cycle
ruleset broadcast: broadcast_t; r: round_t; flag: boolean; marker_hits: boolean;
        command: command_t; price_done: boolean; rate_out: boolean; decide: boolean do
  rule "clock edge"
    -- groups follow the dispatcher's rules, and a marker takes the place of a group
    (broadcast = B_MARKER | !marker_hits)
    & (broadcast != B_NONE | !flag)
    & (broadcast != B_SINGLE | buffered() < 2 & !has[r])
    & (broadcast != B_MARKER | !(op[0].armed & op[OPS - 1].armed))
    & (broadcast != B_MARKER | !flag | has[r] & !exists j: entry_t do op[j].armed & op[j].here & op[j].round = r end)

    -- the collector retires the running operation after its store commands
    & (command != L_RETIRE | op[older].running & !copy_due[0] & !copy_due[1])
    & (command = L_NONE | command = L_RETIRE | op[older].running & op[older].left > 0 & !copy_due[0])
    & (command != L_SOURCE_READ | op[older].here)

    -- mode decision frees a round that no operation here still needs
    & (!decide | broadcast = B_NONE & has[r] & !exists j: entry_t do op[j].armed & op[j].here & op[j].round = r end)
  ==>
  begin
    clock(broadcast, r, broadcast = B_SINGLE & flag, marker_hits, broadcast = B_MARKER & flag, command,
          op[older].armed & !op[older].running & entry_clear(older), price_done, rate_out, decide);
  end;
end;


-- Properties
invariant "a prefetch row reaches the cache three cycles after its grant"
  (!request.valid | request.kind != Q_PREFETCH | request.age = 1) & (!macro.valid | macro.kind != Q_PREFETCH | macro.age = 2);

liveness "every operation reaches armed and clear"
  forall j: entry_t do !op[j].armed | op[j].running | entry_clear(j) end;

liveness "the engine drains"
  count = 0 & rates = 0 & !request.valid & !macro.valid & forall j: entry_t do !op[j].armed end;
