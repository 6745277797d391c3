-- One firing of the clock rule is one edge. Its parameters are the inputs
-- of the cycle before it, and every register takes its next value at once.

const
  NUM_BANKS: 2;
  NUM_KEYS: 2;
  SKID_DEPTH: 2;
  MAX_STAMP: 7;

  -- A lookup read can take the edge at which the scanner is ready again, so
  -- a step lasts up to three cycles, not two.
  STEP_CYCLES: 3;
  VISIT_STEPS: NUM_BANKS + 1;

type
  bank_t: 0..NUM_BANKS - 1;
  key_t: 0..NUM_KEYS - 1;
  input_key_t: 0..NUM_KEYS;
  skid_count_t: 0..SKID_DEPTH;

  -- Stamps stand for insert times. They are renumbered after every edge, so
  -- only their order is kept, which is all that the age compare decides
  -- while every live entry is younger than 2^15 cycles.
  stamp_t: 0..MAX_STAMP;
  boundary_t: 0..MAX_STAMP + 1;
  stamp_set_t: array [stamp_t] of boolean;

  data_t: record
    key: key_t;
    stamp: stamp_t;
  end;

  command_t: enum { IDLE, ENABLE, DISABLE, FLUSH };
  read_kind_t: enum { NONE, LOOKUP, SCAN };
  position_t: enum { HERE, AWAY };

  insert_t: record
    valid: boolean;
    key: key_t;
  end;

  -- visible is not hardware: it records the entries that the lookup must see
  read_stage_t: record
    kind: read_kind_t;
    key: key_t;
    here: boolean;
    data: array [bank_t] of data_t;
    visible: array [bank_t] of stamp_t;
  end;

  decide_stage_t: record
    kind: read_kind_t;
    key: key_t;
    candidate: array [bank_t] of boolean;
    stamp: array [bank_t] of stamp_t;
    visible: array [bank_t] of stamp_t;
  end;

  forward_t: record
    valid: boolean;
    bank: bank_t;
    data: data_t;
  end;

var
  enable: boolean;
  frozen: boolean;

  -- insert pipeline
  skid_count: skid_count_t;
  skid: array [0..SKID_DEPTH - 1] of key_t;
  i2: insert_t;

  -- tables
  valid: array [bank_t] of boolean;
  bank_data: array [bank_t] of data_t;
  forward: forward_t;

  -- lookup pipeline
  l0: insert_t;
  l2: read_stage_t;
  l3: decide_stage_t;

  -- scanner
  scan_wait: 1..STEP_CYCLES;
  scan_position: position_t;
  scan_steps: 0..VISIT_STEPS;
  visit_boundary: boundary_t;
  lookup_gap: 1..3;

  -- entries with a stamp below the boundary have expired
  boundary: boundary_t;

procedure clear_read_stage(var stage: read_stage_t);
begin
  stage.kind := NONE;
  undefine stage.key;
  undefine stage.here;
  undefine stage.data;
  undefine stage.visible;
end;

procedure clear_decide_stage(var stage: decide_stage_t);
begin
  stage.kind := NONE;
  undefine stage.key;
  undefine stage.candidate;
  undefine stage.stamp;
  undefine stage.visible;
end;

function count_below(used: stamp_set_t; limit: boundary_t): boundary_t;
var
  total: boundary_t;
begin
  total := 0;
  for s: stamp_t do
    if used[s] & s < limit then
      total := total + 1;
    end;
  end;
  return total;
end;

-- stamp renumbering
procedure compact_stamps();
var
  used: stamp_set_t;
  rank: array [stamp_t] of stamp_t;
  below: 0..MAX_STAMP + 1;
begin
  for s: stamp_t do
    used[s] := false;
  end;

  for b: bank_t do
    if valid[b] then
      used[bank_data[b].stamp] := true;
    end;
    if forward.valid & forward.bank = b then
      used[forward.data.stamp] := true;
    end;
    if l2.kind != NONE then
      if !isundefined(l2.data[b].stamp) then
        used[l2.data[b].stamp] := true;
      end;
      if !isundefined(l2.visible[b]) then
        used[l2.visible[b]] := true;
      end;
    end;
    if l3.kind != NONE then
      if l3.candidate[b] then
        used[l3.stamp[b]] := true;
      end;
      if !isundefined(l3.visible[b]) then
        used[l3.visible[b]] := true;
      end;
    end;
  end;

  below := 0;
  for s: stamp_t do
    if used[s] then
      rank[s] := below;
      below := below + 1;
    end;
  end;
  assert below <= MAX_STAMP "too many stamps for the stamp range";

  for b: bank_t do
    if valid[b] then
      bank_data[b].stamp := rank[bank_data[b].stamp];
    end;
    if forward.valid & forward.bank = b then
      forward.data.stamp := rank[forward.data.stamp];
    end;
    if l2.kind != NONE then
      if !isundefined(l2.data[b].stamp) then
        l2.data[b].stamp := rank[l2.data[b].stamp];
      end;
      if !isundefined(l2.visible[b]) then
        l2.visible[b] := rank[l2.visible[b]];
      end;
    end;
    if l3.kind != NONE then
      if l3.candidate[b] then
        l3.stamp[b] := rank[l3.stamp[b]];
      end;
      if !isundefined(l3.visible[b]) then
        l3.visible[b] := rank[l3.visible[b]];
      end;
    end;
  end;

  -- a boundary counts the used stamps below it
  boundary := count_below(used, boundary);
  if scan_position = HERE & scan_steps > 0 then
    visit_boundary := count_below(used, visit_boundary);
  end;
end;

function read_data(bank: bank_t): data_t;
begin
  if forward.valid & forward.bank = bank then
    return forward.data;
  end;
  return l2.data[bank];
end;

function can_expire(): boolean;
begin
  return exists b: bank_t do valid[b] & bank_data[b].stamp >= boundary end;
end;

function writing_possible(): boolean;
begin
  return i2.valid & exists b: bank_t do !valid[b] end;
end;

startstate "reset"
begin
  enable := false;
  frozen := false;
  skid_count := 0;
  undefine skid;
  i2.valid := false;
  undefine i2.key;
  for b: bank_t do
    valid[b] := false;
  end;
  undefine bank_data;
  forward.valid := false;
  undefine forward.bank;
  undefine forward.data;
  l0.valid := false;
  undefine l0.key;
  clear_read_stage(l2);
  clear_decide_stage(l3);
  scan_wait := 2;
  scan_position := HERE;
  scan_steps := 0;
  undefine visit_boundary;
  lookup_gap := 3;
  boundary := 0;
end;

-- once frozen, no register is written again, so that the liveness
-- property cannot be met by a flush
rule "registers frozen"
  !frozen
==>
begin
  frozen := true;
end;

ruleset expected: input_key_t; observed: input_key_t; expire: boolean;
        arrive: boolean; command: command_t do
rule "clock edge"
  (expected = NUM_KEYS | skid_count < SKID_DEPTH) &
  (observed = NUM_KEYS | (enable & !l0.valid)) &
  (!expire | can_expire() | (writing_possible())) &
  (!arrive | (l2.kind = SCAN & !l2.here)) &
  (command = IDLE | (!frozen &
    ((command = ENABLE & !enable) | (command = DISABLE & enable) |
     (command = FLUSH & !enable))))
==>
var
  retiring: boolean;
  retire_bank: bank_t;
  expected_found: boolean;
  expected_stamp: stamp_t;
  writing: boolean;
  write_bank: bank_t;
  insert_taken: boolean;
  flushing: boolean;
  data: data_t;
  found: boolean;
  lookup_reading: boolean;
  scan_reading: boolean;
  next_valid: array [bank_t] of boolean;
  next_bank_data: array [bank_t] of data_t;
  next_l2: read_stage_t;
  next_l3: decide_stage_t;
  oldest: stamp_t;
  expiring: boolean;
begin
  -- L3 decision
  retiring := false;
  if l3.kind != NONE then
    for b: bank_t do
      if l3.candidate[b] & valid[b] then
        if !retiring then
          retiring := true;
          retire_bank := b;
        elsif l3.stamp[b] < l3.stamp[retire_bank] then
          retire_bank := b;
        end;
      end;
    end;

    if retiring then
      assert bank_data[retire_bank].stamp = l3.stamp[retire_bank]
        "decision retires an entry written after its read";
    end;

    if l3.kind = LOOKUP then
      expected_found := false;
      for b: bank_t do
        if !isundefined(l3.visible[b]) then
          if valid[b] & bank_data[b].stamp = l3.visible[b] then
            if !expected_found | l3.visible[b] < expected_stamp then
              expected_found := true;
              expected_stamp := l3.visible[b];
            end;
          end;
        end;
      end;

      if retiring then
        assert bank_data[retire_bank].key = l3.key
          "lookup retires an entry of another key";
        assert expected_found & bank_data[retire_bank].stamp = expected_stamp
          "lookup does not retire the oldest entry that it must see";
      else
        assert !expected_found "lookup misses an entry that it must see";
      end;
    else
      if retiring then
        assert bank_data[retire_bank].stamp < boundary
          "timeout of an entry that has not expired";
      end;
    end;
  end;

  -- I2 free-bank choice, from the valid bits of the cycle before
  writing := false;
  if i2.valid then
    for b: bank_t do
      if !valid[b] & !writing then
        writing := true;
        write_bank := b;
      end;
    end;
  end;
  insert_taken := writing;

  -- a flush discards the insert whose valid bit it would set on its own edge
  flushing := command = FLUSH;
  if flushing then
    writing := false;
  end;

  if retiring & writing then
    assert retire_bank != write_bank "write and retire of one bank on one edge";
  end;

  -- L2 compare and snapshot
  clear_decide_stage(next_l3);
  if l2.kind = LOOKUP then
    next_l3.kind := LOOKUP;
    next_l3.key := l2.key;
    next_l3.visible := l2.visible;
    for b: bank_t do
      next_l3.candidate[b] := false;
      if valid[b] then
        data := read_data(b);
        if data.key = l2.key then
          next_l3.candidate[b] := true;
          next_l3.stamp[b] := data.stamp;
        end;
      end;
    end;
  elsif l2.kind = SCAN & l2.here then
    found := false;
    for b: bank_t do
      next_l3.candidate[b] := false;
      if valid[b] then
        data := read_data(b);
        if data.stamp < boundary then
          next_l3.candidate[b] := true;
          next_l3.stamp[b] := data.stamp;
          found := true;
        end;
      end;
    end;

    if found then
      next_l3.kind := SCAN;
      for b: bank_t do
        undefine next_l3.visible[b];
      end;
    else
      clear_decide_stage(next_l3);
    end;

    -- revisit while an expired entry was read, at most VISIT_STEPS steps a visit
    if !found | scan_steps = VISIT_STEPS then
      for b: bank_t do
        if valid[b] then
          data := read_data(b);
          assert data.stamp >= visit_boundary
            "scanner leaves an entry that had expired at its first read of the index";
        end;
      end;
      scan_position := AWAY;
      scan_steps := 0;
      undefine visit_boundary;
    end;
  elsif l2.kind = SCAN then
    if arrive then
      scan_position := HERE;
    end;
  end;

  -- valid bits and bank contents
  for b: bank_t do
    next_valid[b] := valid[b] & !flushing & !(retiring & retire_bank = b);
    if next_valid[b] then
      next_bank_data[b] := bank_data[b];
    else
      undefine next_bank_data[b];
    end;
  end;
  if writing then
    next_valid[write_bank] := true;
    next_bank_data[write_bank].key := i2.key;
    next_bank_data[write_bank].stamp := MAX_STAMP;
  end;

  -- read edge: a lookup in L1 has the read port, else the scanner when ready
  lookup_reading := l0.valid;
  scan_reading := !l0.valid & scan_wait >= 2;
  clear_read_stage(next_l2);
  if lookup_reading | scan_reading then
    if lookup_reading then
      next_l2.kind := LOOKUP;
      next_l2.key := l0.key;
      next_l2.here := true;
    else
      next_l2.kind := SCAN;
      next_l2.here := scan_position = HERE;
    end;

    if next_l2.here then
      for b: bank_t do
        -- a read of the address written on the same edge returns X
        if next_valid[b] & !(writing & write_bank = b) then
          next_l2.data[b] := bank_data[b];
        end;
        if lookup_reading & next_valid[b] then
          if next_bank_data[b].key = l0.key then
            next_l2.visible[b] := next_bank_data[b].stamp;
          end;
        end;
      end;
    end;
  end;

  -- step timing
  if scan_reading then
    if next_l2.here then
      assert scan_steps < VISIT_STEPS "scanner stays too long at one index";
      scan_steps := scan_steps + 1;
    end;
    scan_wait := 1;
  elsif scan_wait >= 2 then
    assert lookup_gap >= 3 "scanner step lost to a lookup without a gap";
    assert scan_wait < STEP_CYCLES "scanner step too long";
    scan_wait := scan_wait + 1;
  else
    scan_wait := 2;
  end;

  if lookup_reading then
    lookup_gap := 1;
  elsif lookup_gap < 3 then
    lookup_gap := lookup_gap + 1;
  end;

  -- insert pipeline moves
  if !i2.valid | insert_taken then
    if enable & skid_count > 0 then
      i2.valid := true;
      i2.key := skid[0];
      for i: 0..SKID_DEPTH - 2 do
        if i + 1 < skid_count then
          skid[i] := skid[i + 1];
        end;
      end;
      skid_count := skid_count - 1;
      undefine skid[skid_count];
    else
      i2.valid := false;
      undefine i2.key;
    end;
  end;

  if expected != NUM_KEYS then
    skid[skid_count] := expected;
    skid_count := skid_count + 1;
  end;

  if observed != NUM_KEYS then
    l0.valid := true;
    l0.key := observed;
  else
    l0.valid := false;
    undefine l0.key;
  end;

  -- The oldest live entry that has not expired crosses the timeout. It can be
  -- the entry written on this edge, because an insert that waited in I2 keeps
  -- the insert time of its hash cycle.
  if expire then
    expiring := false;
    for b: bank_t do
      if next_valid[b] & next_bank_data[b].stamp >= boundary then
        if !expiring | next_bank_data[b].stamp < oldest then
          expiring := true;
          oldest := next_bank_data[b].stamp;
        end;
      end;
    end;
    if expiring then
      boundary := oldest + 1;
    end;
  end;

  -- registers take their next values
  if writing then
    forward.valid := true;
    forward.bank := write_bank;
    forward.data := next_bank_data[write_bank];
  else
    forward.valid := false;
    undefine forward.bank;
    undefine forward.data;
  end;
  valid := next_valid;
  bank_data := next_bank_data;
  l2 := next_l2;
  l3 := next_l3;

  if scan_reading & next_l2.here & scan_steps = 1 then
    visit_boundary := boundary;
  end;

  switch command
  case ENABLE:
    enable := true;
  case DISABLE:
    enable := false;
  else
  end;

  compact_stamps();
end;
end;

-- deadlock
liveness "a waiting insert is freed"
  !(i2.valid & forall b: bank_t do valid[b] end);
