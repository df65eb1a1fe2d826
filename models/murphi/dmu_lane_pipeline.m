-- ============================================================================
-- dmu_lane_pipeline.m : one lane's cache, fill and reorder, per cycle
-- ============================================================================

-- Each rule firing is one core cycle of one lane. A set of the model stands
-- for a set of the cache and also for the bank that serves it, because the
-- bank bits are the low bits of the set number. Responses come back in
-- request order per bank, after any delay.
--
-- Left out: the pending-miss FIFO, credits and banks (checked in the message
-- model), more than two sets, and a second tag in set 1 (three tags there
-- took 9.9 million states and 11 minutes). The load is one cycle that
-- clears the valid bits of an idle lane.

-- Set 0 takes three tags, so its fills evict. Set 1 takes one tag and is
-- there for a second bank answering in the same cycle.
const
  SETS  : 2;
  WAYS  : 2;
  TAGS  : 3;
  SLOTS : 2;
  DRAIN : 16;

  -- Broken variants for the fault run
  --   1  a fill writes the other way from the set read by its own lookup
  --   2  a newer response replaces a fill that has already read its set
  --   3  the load clears the valid bits while a fill is pending
  FAULT : 0;

type
  Set   : 0..SETS-1;
  Way   : 0..WAYS-1;
  Tag   : 0..TAGS-1;
  Slot  : 0..SLOTS-1;
  Code  : 0..TAGS+1;
  Mask  : 0..(1 << SETS)-1;

  -- 0 is the current dictionary, 1 any older one
  Age   : 0..1;

  State : enum { FREE, LOOKUP, WAITING, DONE };
  Fill  : enum { FILL_IDLE, FILL_WAITING, FILL_READ };

  Value : record
    set : Set;
    tag : Tag;
    age : Age;
  end;

  WayData : record
    tag   : Tag;
    value : Value;
  end;

  SetData : array [Way] of WayData;

  -- Pipeline registers
  Stage : record
    valid : boolean;
    slot  : Slot;
    set   : Set;
    tag   : Tag;
    data  : SetData;
  end;

  HitData : record
    valid : boolean;
    slot  : Slot;
    hit   : boolean;
    value : Value;
    data  : SetData;
  end;

  ReorderEntry : record
    state : State;
    set   : Set;
    tag   : Tag;
    value : Value;
    data  : SetData;
  end;

  FillRegister : record
    state : Fill;
    set   : Set;
    tag   : Tag;
    value : Value;
    data  : SetData;
  end;

  Lane : record
    cache     : array [Set] of SetData;
    valid     : array [Set] of array [Way] of boolean;
    lru       : array [Set] of Way;
    input     : Stage;
    address   : Stage;
    hit_data  : HitData;
    reorder   : array [Slot] of ReorderEntry;
    next_slot : Slot;
    head      : Slot;
    fill      : FillRegister;
  end;

var
  lane : Lane;

-- ============================================================================
-- Functions
-- ============================================================================

function is_current(var value : Value; set : Set; tag : Tag) : boolean;
begin
  return value.set = set & value.tag = tag & value.age = 0;
end;

procedure make_current(var value : Value; set : Set; tag : Tag);
begin
  value.set := set;
  value.tag := tag;
  value.age := 0;
end;

procedure clear_stage(var stage : Stage);
begin
  stage.valid := false;
  undefine stage.slot;
  undefine stage.set;
  undefine stage.tag;
  undefine stage.data;
end;

procedure clear_hit_data(var hit_data : HitData);
begin
  hit_data.valid := false;
  undefine hit_data.slot;
  undefine hit_data.hit;
  undefine hit_data.value;
  undefine hit_data.data;
end;

procedure clear_fill(var fill : FillRegister);
begin
  fill.state := FILL_IDLE;
  undefine fill.set;
  undefine fill.tag;
  undefine fill.value;
  undefine fill.data;
end;

-- Oldest waiting miss of one bank, in reorder order from the head
function oldest_miss(var d : Lane; set : Set; var slot : Slot) : boolean;
var
  s : Slot;
begin
  for k : Slot do
    s := (d.head + k) % SLOTS;
    if d.reorder[s].state = WAITING & d.reorder[s].set = set then
      slot := s;
      return true;
    end;
  end;
  return false;
end;

function has_miss(var d : Lane; set : Set) : boolean;
var
  slot : Slot;
begin
  return oldest_miss(d, set, slot);
end;

function lane_idle(var d : Lane) : boolean;
begin
  for s : Slot do
    if d.reorder[s].state != FREE then
      return false;
    end;
  end;
  return !d.input.valid & !d.address.valid & !d.hit_data.valid;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

-- Registers are updated back to front, so every stage reads what the stage
-- before it held at the start of the cycle. The macro port is used by the
-- row in the lane input register, else by the fill.

procedure cycle(var d : Lane; code : Code; responses : Mask; head_ready : boolean);
var
  lookup_free : boolean;
  slot        : Slot;
  found       : boolean;
  filled      : boolean;
  arrival     : FillRegister;
  victim      : Way;
  hit         : boolean;
  way         : Way;
  set         : Set;
begin
  lookup_free := !d.input.valid;

  -- Reorder head
  slot := d.head;
  if head_ready & d.reorder[slot].state = DONE then
    assert is_current(d.reorder[slot].value, d.reorder[slot].set, d.reorder[slot].tag)
      "row leaves with a value that is not current";
    d.reorder[slot].state := FREE;
    undefine d.reorder[slot].set;
    undefine d.reorder[slot].tag;
    undefine d.reorder[slot].value;
    undefine d.reorder[slot].data;
    d.head := (slot + 1) % SLOTS;
  end;

  -- Responses, one per bank, lowest bank kept for the fill
  filled := false;
  clear_fill(arrival);
  for b : Set do
    if ((responses >> b) & 1) = 1 then
      found := oldest_miss(d, b, slot);
      if !found then
        error "response for a lane with no miss to that bank";
      end;
      d.reorder[slot].state := DONE;
      make_current(d.reorder[slot].value, b, d.reorder[slot].tag);
      if !filled then
        filled        := true;
        arrival.set   := b;
        arrival.tag   := d.reorder[slot].tag;
        arrival.value := d.reorder[slot].value;
        arrival.data  := d.reorder[slot].data;
      end;
      undefine d.reorder[slot].data;
    end;
  end;

  -- Hit data to reorder entry
  if d.hit_data.valid then
    slot := d.hit_data.slot;
    if d.reorder[slot].state != LOOKUP then
      error "lookup result for a slot that is not looking up";
    end;
    if d.hit_data.hit then
      d.reorder[slot].state := DONE;
      d.reorder[slot].value := d.hit_data.value;
    else
      d.reorder[slot].state := WAITING;
      if FAULT = 1 then
        d.reorder[slot].data := d.hit_data.data;
      end;
    end;
    clear_hit_data(d.hit_data);
  end;

  -- Tag compare and way select
  if d.address.valid then
    set := d.address.set;
    hit := false;
    for w : Way do
      if !hit & d.valid[set][w] then
        if d.address.data[w].tag = d.address.tag then
          hit := true;
          way := w;
        end;
      end;
    end;
    d.hit_data.valid := true;
    d.hit_data.slot  := d.address.slot;
    d.hit_data.hit   := hit;
    if hit then
      assert is_current(d.address.data[way].value, set, d.address.tag)
        "lookup hits a value that is not current";
      d.hit_data.value := d.address.data[way].value;
      d.lru[set] := (way + 1) % WAYS;
    end;
    if FAULT = 1 then
      d.hit_data.data := d.address.data;
    end;
    clear_stage(d.address);
  end;

  -- Lane input to cache address, the macro reads the set
  if d.input.valid then
    d.address      := d.input;
    d.address.data := d.cache[d.input.set];
    clear_stage(d.input);
  end;

  -- Fill read, then fill write, each in a cycle without a lookup. The
  -- fill's way becomes most recent even when a hit to the set is compared
  -- in the same cycle.
  if lookup_free then
    if d.fill.state = FILL_WAITING then
      d.fill.data  := d.cache[d.fill.set];
      d.fill.state := FILL_READ;
    elsif d.fill.state = FILL_READ then
      set := d.fill.set;
      if !d.valid[set][0] then
        victim := 0;
      elsif !d.valid[set][1] then
        victim := 1;
      else
        victim := d.lru[set];
      end;
      d.cache[set] := d.fill.data;
      d.cache[set][victim].tag   := d.fill.tag;
      d.cache[set][victim].value := d.fill.value;
      d.valid[set][victim] := true;
      d.lru[set] := (victim + 1) % WAYS;
      clear_fill(d.fill);
    end;
  end;

  -- A response fills a register that is free at the end of this cycle or
  -- has not read its set, and is dropped otherwise
  if filled then
    if FAULT = 1 then
      d.fill       := arrival;
      d.fill.state := FILL_READ;
    elsif d.fill.state = FILL_IDLE | (d.fill.state = FILL_WAITING & !lookup_free) then
      d.fill       := arrival;
      d.fill.state := FILL_WAITING;
      undefine d.fill.data;
    elsif FAULT = 2 then
      d.fill.set   := arrival.set;
      d.fill.tag   := arrival.tag;
      d.fill.value := arrival.value;
    end;
  end;

  -- Input, when the row's reorder slot is free
  if code != 0 then
    slot := d.next_slot;
    if d.reorder[slot].state != FREE then
      error "row enters a reorder slot that is not free";
    end;
    d.reorder[slot].state := LOOKUP;
    if code <= TAGS then
      d.reorder[slot].set := 0;
      d.reorder[slot].tag := code - 1;
    else
      d.reorder[slot].set := 1;
      d.reorder[slot].tag := 0;
    end;
    d.input.valid := true;
    d.input.slot  := slot;
    d.input.set   := d.reorder[slot].set;
    d.input.tag   := d.reorder[slot].tag;
    d.next_slot   := (slot + 1) % SLOTS;
  end;
end;

-- The load's first beat clears every valid bit and ages every value
procedure load_clear(var d : Lane);
begin
  for s : Set do
    for w : Way do
      d.valid[s][w] := false;
      if !isundefined(d.cache[s][w].value.age) then
        d.cache[s][w].value.age := 1;
      end;
      if d.fill.state = FILL_READ & !isundefined(d.fill.data[w].value.age) then
        d.fill.data[w].value.age := 1;
      end;
    end;
  end;
  if d.fill.state != FILL_IDLE then
    d.fill.value.age := 1;
  end;
end;

-- Quiet inputs with every bank answering and the head always taken. A lane
-- that has not drained after DRAIN cycles is taken as deadlocked.
function drained(var d : Lane) : boolean;
begin
  return lane_idle(d) & d.fill.state = FILL_IDLE;
end;

function drains(var d : Lane) : boolean;
var
  copy      : Lane;
  responses : Mask;
begin
  copy := d;
  for n : 1..DRAIN do
    if drained(copy) then
      return true;
    end;
    responses := 0;
    for b : Set do
      if has_miss(copy, b) then
        responses := responses + (1 << b);
      end;
    end;
    cycle(copy, 0, responses, true);
  end;
  return drained(copy);
end;

-- ============================================================================
-- Reset
-- ============================================================================

-- The macro is not reset, so its contents start undefined
startstate "reset"
begin
  undefine lane.cache;
  for s : Set do
    for w : Way do
      lane.valid[s][w] := false;
    end;
    lane.lru[s] := 0;
  end;
  clear_stage(lane.input);
  clear_stage(lane.address);
  clear_hit_data(lane.hit_data);
  for s : Slot do
    lane.reorder[s].state := FREE;
    undefine lane.reorder[s].set;
    undefine lane.reorder[s].tag;
    undefine lane.reorder[s].value;
    undefine lane.reorder[s].data;
  end;
  lane.next_slot := 0;
  lane.head      := 0;
  clear_fill(lane.fill);
end;

-- ============================================================================
-- Inputs
-- ============================================================================

-- A code (a set and tag, 0 for none), the banks that answer, and whether the
-- top takes the reorder head. Choices that cannot change the next state are
-- pinned to one value.

ruleset code : Code; responses : Mask; head_ready : boolean do
rule "cycle"
  (code != 0 -> lane.reorder[lane.next_slot].state = FREE)
  & (forall b : Set do ((responses >> b) & 1) = 1 -> has_miss(lane, b) end)
  & (!head_ready -> lane.reorder[lane.head].state = DONE)
==>
begin
  cycle(lane, code, responses, head_ready);
end;
end;

-- A load is taken only when no row is in flight and no fill is pending
rule "load"
  lane_idle(lane) & (lane.fill.state = FILL_IDLE | FAULT = 3)
==>
begin
  load_clear(lane);
end;

-- ============================================================================
-- Properties
-- ============================================================================

ruleset s : Set; w : Way do
  invariant "a valid way holds the current value of its tag"
    lane.valid[s][w] ->
      !isundefined(lane.cache[s][w].tag)
      & !isundefined(lane.cache[s][w].value.age)
      & is_current(lane.cache[s][w].value, s, lane.cache[s][w].tag);
end;

invariant "the lane drains under quiet inputs" drains(lane);
