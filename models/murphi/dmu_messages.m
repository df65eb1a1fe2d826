-- ============================================================================
-- dmu_messages.m : misses, credits, reorder and load rule
-- ============================================================================

-- Each rule firing is one core cycle of the whole block. The offset table,
-- heap and rotator are folded into one response register per bank, and each
-- crossbar is one register, so every miss sees the shortest loop. A lane's
-- code picks its bank directly, and its cache holds one entry per bank.
--
-- Left out: reorder depths above 2 (depth 3 with fills that wait took 3.6
-- million states and 17 minutes), queues deeper than one entry, head buffers
-- deeper than one entry, the fill's read-modify-write (checked in the lane
-- pipeline model), the ENABLE bit, base copies and both resets.

const
  LANES   : 2;
  BANKS   : 2;
  SLOTS   : 2;
  CREDITS : 1;
  DRAIN   : 24;

  -- Broken variants for the fault run
  --   1  a bank returns a queue credit twice
  --   2  load beats are accepted while a fill is pending
  --   3  a lane takes one response per cycle and drops the others
  FAULT   : 0;

type
  Lane    : 0..LANES-1;
  Bank    : 0..BANKS-1;
  Slot    : 0..SLOTS-1;
  Row     : 0..2*SLOTS-1;
  Count   : 0..SLOTS;
  Credit  : 0..CREDITS;
  Pattern : 0..BANKS*BANKS-1;
  Mask    : 0..(1 << LANES)-1;

  -- 0 is the current dictionary, 1 any older one
  Age     : 0..1;

  Phase   : enum { QUERY_OPEN, QUERY_LAST, BETWEEN, LOAD_TAKEN, LOAD_ACTIVE };
  Load    : enum { LOAD_IDLE, LOAD_BEAT, LOAD_LAST };
  State   : enum { FREE, WAITING, DONE };

  -- Lane tables
  CacheEntry : record
    valid : boolean;
    age   : Age;
  end;

  FillRegister : record
    valid : boolean;
    bank  : Bank;
    age   : Age;
  end;

  Miss : record
    bank : Bank;
    slot : Slot;
  end;

  Request : record
    valid : boolean;
    bank  : Bank;
    slot  : Slot;
  end;

  ReorderEntry : record
    state : State;
    row   : Row;
    age   : Age;
  end;

  HeadBuffer : record
    valid : boolean;
    row   : Row;
    age   : Age;
  end;

  LaneState : record
    cache         : array [Bank] of CacheEntry;
    fill          : FillRegister;
    pending       : array [Slot] of Miss;
    pending_count : Count;
    credit        : array [Bank] of Credit;
    request       : Request;
    reorder       : array [Slot] of ReorderEntry;
    head          : Slot;
    head_buffer   : HeadBuffer;
  end;

  -- Bank tables
  Queue : record
    entry : array [0..CREDITS-1] of Slot;
    count : Credit;
  end;

  Response : record
    valid : boolean;
    lane  : Lane;
    slot  : Slot;
    age   : Age;
  end;

  CreditReturn : record
    valid : boolean;
    lane  : Lane;
  end;

  BankState : record
    queue         : array [Lane] of Queue;
    pointer       : Lane;
    response      : Response;
    credit_return : CreditReturn;
  end;

  Block : record
    phase     : Phase;
    next_row  : Row;
    release   : Row;
    in_flight : Count;
    lane      : array [Lane] of LaneState;
    bank      : array [Bank] of BankState;
  end;

var
  dmu : Block;

-- ============================================================================
-- Functions
-- ============================================================================

function code_bank(pattern : Pattern; l : Lane) : Bank;
var
  rest : Pattern;
begin
  rest := pattern;
  for i : Lane do
    if i = l then
      return rest % BANKS;
    end;
    rest := rest / BANKS;
  end;
  return 0;
end;

function fill_pending(var d : Block) : boolean;
begin
  for l : Lane do
    if d.lane[l].fill.valid then
      return true;
    end;
  end;
  return false;
end;

function codes_ready(var d : Block) : boolean;
begin
  return (d.phase = QUERY_OPEN | d.phase = BETWEEN) & d.in_flight < SLOTS;
end;

function load_ready(var d : Block) : boolean;
begin
  return d.phase = LOAD_ACTIVE
       | (d.phase = LOAD_TAKEN & d.in_flight = 0 & (FAULT = 2 | !fill_pending(d)));
end;

function fill_choice(var d : Block; code_valid : boolean; fill_mask : Mask) : boolean;
begin
  for l : Lane do
    if ((fill_mask >> l) & 1) = 1 & (!d.lane[l].fill.valid | (code_valid & codes_ready(d))) then
      return false;
    end;
  end;
  return true;
end;

function rows_complete(var d : Block) : boolean;
begin
  for l : Lane do
    if !d.lane[l].head_buffer.valid then
      return false;
    end;
  end;
  return true;
end;

procedure clear_reorder(var entry : ReorderEntry);
begin
  entry.state := FREE;
  undefine entry.row;
  undefine entry.age;
end;

procedure clear_response(var response : Response);
begin
  response.valid := false;
  undefine response.lane;
  undefine response.slot;
  undefine response.age;
end;

procedure clear_credit_return(var credit_return : CreditReturn);
begin
  credit_return.valid := false;
  undefine credit_return.lane;
end;

procedure clear_fill(var fill : FillRegister);
begin
  fill.valid := false;
  undefine fill.bank;
  undefine fill.age;
end;

procedure clear_request(var request : Request);
begin
  request.valid := false;
  undefine request.bank;
  undefine request.slot;
end;

procedure clear_head_buffer(var head_buffer : HeadBuffer);
begin
  head_buffer.valid := false;
  undefine head_buffer.row;
  undefine head_buffer.age;
end;

-- The load's first beat makes every value held anywhere one dictionary old
procedure age_values(var d : Block);
begin
  for l : Lane do
    for b : Bank do
      d.lane[l].cache[b].valid := false;
      undefine d.lane[l].cache[b].age;
    end;
    if d.lane[l].fill.valid then
      d.lane[l].fill.age := 1;
    end;
    for s : Slot do
      if d.lane[l].reorder[s].state = DONE then
        d.lane[l].reorder[s].age := 1;
      end;
    end;
    if d.lane[l].head_buffer.valid then
      d.lane[l].head_buffer.age := 1;
    end;
  end;
  for b : Bank do
    if d.bank[b].response.valid then
      d.bank[b].response.age := 1;
    end;
  end;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

-- Registers are updated back to front, so every stage reads what the stage
-- before it held at the start of the cycle.

procedure cycle(var d : Block; code_valid : boolean; pattern : Pattern;
                code_last : boolean; load : Load; output_ready : boolean;
                fill_mask : Mask);
var
  accept      : boolean;
  load_accept : boolean;
  first_beat  : boolean;
  slot        : Slot;
  buffer_free : array [Lane] of boolean;
  filler      : Bank;
  filled      : boolean;
  b           : Bank;
  l           : Lane;
  taken       : boolean;
begin

  -- Handshakes from registered state
  accept      := code_valid & codes_ready(d);
  load_accept := load != LOAD_IDLE & load_ready(d);
  first_beat  := load_accept & d.phase = LOAD_TAKEN;

  for i : Lane do
    buffer_free[i] := !d.lane[i].head_buffer.valid;
  end;

  -- Packer
  if output_ready & rows_complete(d) then
    for i : Lane do
      assert d.lane[i].head_buffer.row = d.release "row released out of order";
      assert d.lane[i].head_buffer.age = 0 "row carries a value of an old dictionary";
      clear_head_buffer(d.lane[i].head_buffer);
    end;
    d.release   := (d.release + 1) % (2 * SLOTS);
    d.in_flight := d.in_flight - 1;
  end;

  -- Reorder head to head buffer
  for i : Lane do
    slot := d.lane[i].head;
    if buffer_free[i] & d.lane[i].reorder[slot].state = DONE then
      d.lane[i].head_buffer.valid := true;
      d.lane[i].head_buffer.row   := d.lane[i].reorder[slot].row;
      d.lane[i].head_buffer.age   := d.lane[i].reorder[slot].age;
      clear_reorder(d.lane[i].reorder[slot]);
      d.lane[i].head := (slot + 1) % SLOTS;
    end;
  end;

  -- Fill write in a cycle without a lookup, or later
  for i : Lane do
    if d.lane[i].fill.valid & !accept & ((fill_mask >> i) & 1) = 1 then
      b := d.lane[i].fill.bank;
      d.lane[i].cache[b].valid := true;
      d.lane[i].cache[b].age   := d.lane[i].fill.age;
      clear_fill(d.lane[i].fill);
    end;
  end;

  -- Responses, every bank to every lane
  for i : Lane do
    filled := false;
    for j : Bank do
      if d.bank[j].response.valid & d.bank[j].response.lane = i & !(FAULT = 3 & filled) then
        slot := d.bank[j].response.slot;
        if d.lane[i].reorder[slot].state != WAITING then
          error "response for a slot that is not waiting";
        end;
        d.lane[i].reorder[slot].state := DONE;
        d.lane[i].reorder[slot].age   := d.bank[j].response.age;
        if !filled then
          filler := j;
        end;
        filled := true;
      end;
    end;

    -- The lowest bank fills, replacing a fill not yet written
    if filled then
      d.lane[i].fill.valid := true;
      d.lane[i].fill.bank  := filler;
      d.lane[i].fill.age   := d.bank[filler].response.age;
    end;
  end;
  for j : Bank do
    if d.bank[j].response.valid then
      clear_response(d.bank[j].response);
    end;
  end;

  -- Bank arbiters
  for j : Bank do
    taken := false;
    for k : Lane do
      l := (d.bank[j].pointer + k) % LANES;
      if !taken & d.bank[j].queue[l].count > 0 then
        taken := true;
        if d.phase = LOAD_ACTIVE | first_beat then
          error "bank reads its tables during a load";
        end;

        d.bank[j].response.valid := true;
        d.bank[j].response.lane  := l;
        d.bank[j].response.slot  := d.bank[j].queue[l].entry[0];
        d.bank[j].response.age   := 0;

        for e : 0..CREDITS-1 do
          if e < CREDITS - 1 then
            d.bank[j].queue[l].entry[e] := d.bank[j].queue[l].entry[e + 1];
          end;
        end;
        d.bank[j].queue[l].count := d.bank[j].queue[l].count - 1;
        undefine d.bank[j].queue[l].entry[d.bank[j].queue[l].count];

        if d.bank[j].credit_return.valid then
          error "credit return register overwritten";
        end;
        d.bank[j].credit_return.valid := true;
        d.bank[j].credit_return.lane  := l;
        if FAULT = 1 then
          if d.lane[l].credit[j] = CREDITS then
            error "credit returned to a lane that holds them all";
          end;
          d.lane[l].credit[j] := d.lane[l].credit[j] + 1;
        end;

        d.bank[j].pointer := (l + 1) % LANES;
      end;
    end;
  end;

  -- Request crossbar into the lane queues
  for i : Lane do
    if d.lane[i].request.valid then
      b := d.lane[i].request.bank;
      if d.bank[b].queue[i].count = CREDITS then
        error "request into a full lane queue";
      end;
      d.bank[b].queue[i].entry[d.bank[b].queue[i].count] := d.lane[i].request.slot;
      d.bank[b].queue[i].count := d.bank[b].queue[i].count + 1;
      clear_request(d.lane[i].request);
    end;
  end;

  -- Pending misses leave in order, each with a credit
  for i : Lane do
    if d.lane[i].pending_count > 0 then
      b := d.lane[i].pending[0].bank;
      if d.lane[i].credit[b] > 0 then
        d.lane[i].credit[b]     := d.lane[i].credit[b] - 1;
        d.lane[i].request.valid := true;
        d.lane[i].request.bank  := b;
        d.lane[i].request.slot  := d.lane[i].pending[0].slot;
        for e : 0..SLOTS-2 do
          d.lane[i].pending[e] := d.lane[i].pending[e + 1];
        end;
        d.lane[i].pending_count := d.lane[i].pending_count - 1;
        undefine d.lane[i].pending[d.lane[i].pending_count];
      end;
    end;
  end;

  -- Credit return registers
  for j : Bank do
    if d.bank[j].credit_return.valid then
      l := d.bank[j].credit_return.lane;
      if d.lane[l].credit[j] = CREDITS then
        error "credit returned to a lane that holds them all";
      end;
      d.lane[l].credit[j] := d.lane[l].credit[j] + 1;
      clear_credit_return(d.bank[j].credit_return);
    end;
  end;

  -- Input stage and lookups
  if accept then
    if first_beat then
      error "code beat accepted with the first load beat";
    end;
    slot := d.next_row % SLOTS;
    for i : Lane do
      if d.lane[i].reorder[slot].state != FREE then
        error "row enters a reorder slot that is not free";
      end;
      b := code_bank(pattern, i);
      d.lane[i].reorder[slot].row := d.next_row;
      if d.lane[i].cache[b].valid then
        d.lane[i].reorder[slot].state := DONE;
        d.lane[i].reorder[slot].age   := d.lane[i].cache[b].age;
      else
        d.lane[i].reorder[slot].state := WAITING;
        if d.lane[i].pending_count = SLOTS then
          error "pending-miss FIFO overflow";
        end;
        d.lane[i].pending[d.lane[i].pending_count].bank := b;
        d.lane[i].pending[d.lane[i].pending_count].slot := slot;
        d.lane[i].pending_count := d.lane[i].pending_count + 1;
      end;
    end;
    d.next_row  := (d.next_row + 1) % (2 * SLOTS);
    d.in_flight := d.in_flight + 1;
  end;

  -- Load beats
  if load_accept then
    if d.in_flight != 0 then
      error "load beat accepted with rows in flight";
    end;
    if first_beat then
      age_values(d);
    end;
  end;

  -- Query and load state
  switch d.phase
  case QUERY_OPEN:
    if accept & code_last then
      d.phase := QUERY_LAST;
    end;
  case QUERY_LAST:
    if load != LOAD_IDLE then
      d.phase := LOAD_TAKEN;
    else
      d.phase := BETWEEN;
    end;
  case BETWEEN:
    if accept then
      if code_last then
        d.phase := QUERY_LAST;
      else
        d.phase := QUERY_OPEN;
      end;
    elsif load != LOAD_IDLE then
      d.phase := LOAD_TAKEN;
    end;
  case LOAD_TAKEN, LOAD_ACTIVE:
    if load_accept then
      if load = LOAD_LAST then
        d.phase := BETWEEN;
      else
        d.phase := LOAD_ACTIVE;
      end;
    end;
  end;
end;

-- Quiet inputs with the output ready and a waiting load sent in one beat.
-- A block that has not drained after DRAIN cycles is taken as deadlocked.
function drained(var d : Block) : boolean;
begin
  return d.in_flight = 0
       & d.phase != LOAD_TAKEN
       & d.phase != LOAD_ACTIVE
       & !fill_pending(d);
end;

function drains(var d : Block) : boolean;
var
  copy : Block;
  load : Load;
begin
  copy := d;
  for n : 1..DRAIN do
    if drained(copy) then
      return true;
    end;
    if copy.phase = LOAD_TAKEN | copy.phase = LOAD_ACTIVE then
      load := LOAD_LAST;
    else
      load := LOAD_IDLE;
    end;
    cycle(copy, false, 0, false, load, true, (1 << LANES) - 1);
  end;
  return drained(copy);
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  dmu.phase     := BETWEEN;
  dmu.next_row  := 0;
  dmu.release   := 0;
  dmu.in_flight := 0;

  for l : Lane do
    for b : Bank do
      dmu.lane[l].cache[b].valid := false;
      undefine dmu.lane[l].cache[b].age;
      dmu.lane[l].credit[b] := CREDITS;
    end;
    clear_fill(dmu.lane[l].fill);
    undefine dmu.lane[l].pending;
    dmu.lane[l].pending_count := 0;
    clear_request(dmu.lane[l].request);
    for s : Slot do
      clear_reorder(dmu.lane[l].reorder[s]);
    end;
    dmu.lane[l].head := 0;
    clear_head_buffer(dmu.lane[l].head_buffer);
  end;

  for b : Bank do
    for l : Lane do
      undefine dmu.bank[b].queue[l].entry;
      dmu.bank[b].queue[l].count := 0;
    end;
    dmu.bank[b].pointer := 0;
    clear_response(dmu.bank[b].response);
    clear_credit_return(dmu.bank[b].credit_return);
  end;
end;

-- ============================================================================
-- Inputs
-- ============================================================================

-- A code beat (each lane's bank and tlast), a load beat, the packer's
-- output ready, and which lanes write a waiting fill. Choices that cannot
-- change the next state are pinned to one value, so each successor is
-- computed once. A fill may wait any number of lookup-free cycles, which
-- covers the two cycles of its read-modify-write.

ruleset code_valid : boolean; pattern : Pattern; code_last : boolean;
        load : Load; output_ready : boolean; fill_mask : Mask do
rule "cycle"
  (code_valid -> codes_ready(dmu))
  & (!code_valid -> (pattern = 0 & !code_last))
  & (load = LOAD_BEAT -> load_ready(dmu))
  & (load = LOAD_LAST -> dmu.phase != QUERY_OPEN)
  & (!output_ready -> rows_complete(dmu))
  & fill_choice(dmu, code_valid, fill_mask)
==>
begin
  cycle(dmu, code_valid, pattern, code_last, load, output_ready, fill_mask);
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Credits
ruleset l : Lane; b : Bank do
  invariant "queue credits are conserved"
    dmu.lane[l].credit[b]
    + (dmu.lane[l].request.valid & dmu.lane[l].request.bank = b ? 1 : 0)
    + dmu.bank[b].queue[l].count
    + (dmu.bank[b].credit_return.valid & dmu.bank[b].credit_return.lane = l ? 1 : 0)
    = CREDITS;
end;

invariant "an idle block holds every credit"
  dmu.in_flight = 0 ->
    forall l : Lane do forall b : Bank do dmu.lane[l].credit[b] = CREDITS end end;

-- Ownership
invariant "rows in flight match the row counters"
  (dmu.release + dmu.in_flight) % (2 * SLOTS) = dmu.next_row;

ruleset l : Lane; s : Slot do
  invariant "a busy slot holds a row in flight"
    dmu.lane[l].reorder[s].state != FREE ->
      (dmu.lane[l].reorder[s].row + 2 * SLOTS - dmu.release) % (2 * SLOTS) < dmu.in_flight
      & dmu.lane[l].reorder[s].row % SLOTS = s;
end;

-- Progress
invariant "the block drains under quiet inputs" drains(dmu);
