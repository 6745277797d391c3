const
  NUM_BANKS: 2;
  NUM_KEYS: 2;
  SKID_DEPTH: 2;
  HASH_DEPTH: 2;

type
  bank_t: 0..NUM_BANKS - 1;
  key_t: 0..NUM_KEYS - 1;
  count_t: 0..NUM_BANKS;
  skid_count_t: 0..SKID_DEPTH;
  hash_count_t: 0..HASH_DEPTH;

  -- rank is the insert order among live entries, 0 the oldest. It stands for
  -- the insert-time compare, which is exact while no live entry is 2^15 old.
  entry_t: record
    valid: boolean;
    key: key_t;
    rank: 0..NUM_BANKS - 1;
    expired: boolean;
  end;

  message_kind_t: enum { WRITE, RETIRE, TIMEOUT, FLUSH, REHASH };

  message_t: record
    kind: message_kind_t;
    bank: bank_t;
    key: key_t;
  end;

  read_t: record
    busy: boolean;
    key: key_t;
    snapshot: array [bank_t] of boolean;
    visible: count_t;
  end;

var
  enable: boolean;
  rebuilding: boolean;

  -- once frozen, no register is written again, so that the liveness
  -- property below cannot be met by a flush or a polynomial write
  frozen: boolean;

  skid_count: skid_count_t;
  skid: array [0..SKID_DEPTH - 1] of key_t;
  hash_count: hash_count_t;
  hash: array [0..HASH_DEPTH - 1] of key_t;

  table: array [bank_t] of entry_t;

  lookup: read_t;
  scan: read_t;

  -- expected order of each key, oldest first, as banks
  order_count: array [key_t] of count_t;
  order: array [key_t] of array [0..NUM_BANKS - 1] of bank_t;

function live_count(): count_t;
var
  total: count_t;
begin
  total := 0;
  for b: bank_t do
    if table[b].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function total_order_count(): 0..NUM_BANKS * NUM_KEYS;
var
  total: 0..NUM_BANKS * NUM_KEYS;
begin
  total := 0;
  for k: key_t do
    total := total + order_count[k];
  end;
  return total;
end;

function free_bank_exists(): boolean;
begin
  return exists b: bank_t do !table[b].valid end;
end;

function lowest_free_bank(): bank_t;
begin
  for b: bank_t do
    if !table[b].valid then
      return b;
    end;
  end;
  error "no free bank";
end;

-- expected order bookkeeping
procedure order_append(key: key_t; bank: bank_t);
begin
  assert order_count[key] < NUM_BANKS "expected order overflows";
  order[key][order_count[key]] := bank;
  order_count[key] := order_count[key] + 1;
end;

procedure order_remove(key: key_t; bank: bank_t);
var
  position: count_t;
  found: boolean;
begin
  found := false;
  for i: 0..NUM_BANKS - 1 do
    if !found & i < order_count[key] & order[key][i] = bank then
      found := true;
      position := i;
    end;
  end;
  assert found "an entry leaves that the expected order does not hold";

  for i: 0..NUM_BANKS - 2 do
    if i >= position & i + 1 < order_count[key] then
      order[key][i] := order[key][i + 1];
    end;
  end;
  order_count[key] := order_count[key] - 1;
  undefine order[key][order_count[key]];

  if lookup.busy & lookup.key = key & position < lookup.visible then
    lookup.visible := lookup.visible - 1;
  end;
end;

procedure remove_entry(bank: bank_t);
var
  rank: 0..NUM_BANKS - 1;
begin
  order_remove(table[bank].key, bank);

  rank := table[bank].rank;
  for b: bank_t do
    if table[b].valid & table[b].rank > rank then
      table[b].rank := table[b].rank - 1;
    end;
  end;

  -- a read in flight forgets the entry as it leaves, so that a bank written
  -- again before the decision is not taken for the entry that was read
  if lookup.busy then
    lookup.snapshot[bank] := false;
  end;
  if scan.busy then
    scan.snapshot[bank] := false;
  end;

  table[bank].valid := false;
  undefine table[bank].key;
  undefine table[bank].rank;
  undefine table[bank].expired;
end;

-- the table's handler: any message that the entry's state does not expect is an error
procedure deliver(message: message_t);
var
  bank: bank_t;
begin
  bank := message.bank;
  switch message.kind
  case WRITE:
    if table[bank].valid then
      error "write to a live entry";
    end;
    table[bank].rank := live_count();
    table[bank].valid := true;
    table[bank].key := message.key;
    table[bank].expired := false;
    order_append(message.key, bank);

  case RETIRE:
    if !table[bank].valid then
      error "retire of a free entry";
    end;
    if table[bank].key != message.key then
      error "lookup retires an entry of another key";
    end;
    remove_entry(bank);

  case TIMEOUT:
    if !table[bank].valid then
      error "timeout of a free entry";
    end;
    if !table[bank].expired then
      error "timeout of an entry that has not expired";
    end;
    remove_entry(bank);

  case FLUSH, REHASH:
    if enable then
      error "flush or rehash while enabled";
    end;
    for b: bank_t do
      if table[b].valid then
        remove_entry(b);
      end;
    end;
  end;
end;

procedure send(kind: message_kind_t; bank: bank_t; key: key_t);
var
  message: message_t;
begin
  message.kind := kind;
  message.bank := bank;
  message.key := key;
  deliver(message);
end;

-- idle fields are undefined to keep the state space small
procedure clear_read(var read: read_t);
begin
  read.busy := false;
  undefine read.key;
  undefine read.snapshot;
  undefine read.visible;
end;

function oldest_candidate(read: read_t; var bank: bank_t): boolean;
var
  found: boolean;
begin
  found := false;
  for b: bank_t do
    if read.snapshot[b] & table[b].valid then
      if !found then
        found := true;
        bank := b;
      elsif table[b].rank < table[bank].rank then
        bank := b;
      end;
    end;
  end;
  return found;
end;

startstate "reset"
begin
  enable := false;
  rebuilding := false;
  frozen := false;
  skid_count := 0;
  undefine skid;
  hash_count := 0;
  undefine hash;
  for b: bank_t do
    table[b].valid := false;
    undefine table[b].key;
    undefine table[b].rank;
    undefine table[b].expired;
  end;
  clear_read(lookup);
  clear_read(scan);
  for k: key_t do
    order_count[k] := 0;
    undefine order[k];
  end;
end;

-- expected stream
ruleset key: key_t do
  rule "expected transaction"
    skid_count < SKID_DEPTH
  ==>
  begin
    skid[skid_count] := key;
    skid_count := skid_count + 1;
  end;
end;

rule "insert leaves the skid buffer"
  enable & !rebuilding & skid_count > 0 & hash_count < HASH_DEPTH
==>
begin
  hash[hash_count] := skid[0];
  hash_count := hash_count + 1;
  for i: 0..SKID_DEPTH - 2 do
    if i + 1 < skid_count then
      skid[i] := skid[i + 1];
    end;
  end;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
end;

procedure hash_pop();
begin
  for i: 0..HASH_DEPTH - 2 do
    if i + 1 < hash_count then
      hash[i] := hash[i + 1];
    end;
  end;
  hash_count := hash_count - 1;
  undefine hash[hash_count];
end;

-- an insert waits here while every bank is full
rule "insert write"
  hash_count > 0 & free_bank_exists()
==>
begin
  send(WRITE, lowest_free_bank(), hash[0]);
  hash_pop();
end;

-- observed stream
ruleset key: key_t do
  rule "lookup read"
    enable & !rebuilding & !lookup.busy
  ==>
  begin
    lookup.busy := true;
    lookup.key := key;
    for b: bank_t do
      lookup.snapshot[b] := table[b].valid & table[b].key = key;
    end;
    lookup.visible := order_count[key];
  end;
end;

rule "lookup decision"
  lookup.busy
==>
var
  bank: bank_t;
begin
  if oldest_candidate(lookup, bank) then
    assert lookup.visible > 0 "lookup matches an entry that it must not see";
    assert order[lookup.key][0] = bank "lookup does not retire the oldest entry of its key";
    send(RETIRE, bank, lookup.key);
  else
    assert lookup.visible = 0 "lookup misses an entry that it must see";
  end;
  clear_read(lookup);
end;

-- aging: entries expire oldest first
ruleset bank: bank_t do
  rule "entry expires"
    table[bank].valid & !table[bank].expired &
    forall b: bank_t do
      !table[b].valid | table[b].rank >= table[bank].rank | table[b].expired
    end
  ==>
  begin
    table[bank].expired := true;
  end;
end;

rule "scanner read"
  !scan.busy
==>
begin
  scan.busy := true;
  for b: bank_t do
    scan.snapshot[b] := table[b].valid & table[b].expired;
  end;
end;

-- a timeout is not taken when the event queue has no room
ruleset taken: boolean do
  rule "scanner decision"
    scan.busy
  ==>
  var
    bank: bank_t;
  begin
    if taken & oldest_candidate(scan, bank) then
      send(TIMEOUT, bank, table[bank].key);
    end;
    clear_read(scan);
  end;
end;

-- registers
rule "registers frozen"
  !frozen
==>
begin
  frozen := true;
end;

ruleset value: boolean do
  rule "enable written"
    !frozen & enable != value
  ==>
  begin
    enable := value;
  end;
end;

-- a flush also discards the insert whose write falls in its own cycle
ruleset discard: boolean do
  rule "flush"
    !frozen & !enable & (!discard | (hash_count > 0 & free_bank_exists()))
  ==>
  begin
    if discard then
      hash_pop();
    end;
    send(FLUSH, 0, 0);
  end;
end;

rule "polynomial write"
  !frozen & !enable
==>
begin
  send(REHASH, 0, 0);
  hash_count := 0;
  undefine hash;
  rebuilding := true;
end;

rule "rebuild done"
  rebuilding
==>
begin
  rebuilding := false;
end;

-- ownership
invariant "every live entry is in the expected order of its key exactly once"
  forall b: bank_t do
    table[b].valid ->
      exists i: 0..NUM_BANKS - 1 do
        i < order_count[table[b].key] & order[table[b].key][i] = b
      end
  end
  & total_order_count() = live_count();

invariant "insert order matches the ranks"
  forall k: key_t do
    forall i: 0..NUM_BANKS - 2 do
      i + 1 < order_count[k] ->
        table[order[k][i]].rank < table[order[k][i + 1]].rank
    end
  end;

-- deadlock
liveness "a waiting insert is freed"
  !(hash_count > 0 & !free_bank_exists());
