-- ===========================================================================
-- slice_pipeline.m: slice bank arbiter, write buffer and bypass
-- ===========================================================================

-- One rule firing is one rising edge of clk. Every register quarter keeps
-- its timing, but data is carried only for the watched quarter, so the
-- queues of the other banks reduce to counts. Each run watches one quarter.
-- A write-back waits one edge in the input register before it is queued.

-- ===========================================================================
-- Sizes and rule options
-- ===========================================================================

const
  WATCH_REG         : 0;
  WATCH_QUARTER     : 0;
  SLOTS             : 2;
  BANKS             : 4;
  REGS              : 2;
  QUEUE_DEPTH       : 3;
  LOAD_WAIT_LIMIT   : 15;
  LOAD_ROOM         : 1;
  LOAD_CANCEL       : true;
  STALL_EVERY_CYCLE : true;
  WB_ANY_ORDER      : false;
  A1_PRIORITY       : false;
  A1_THRESHOLD      : 2;
  QUEUE_BYPASS      : true;

  -- pick of the watched quarter with data 0
  WATCH_PICK        : WATCH_REG * 4 + WATCH_QUARTER + 1;

type
  slot_t    : 0..SLOTS-1;
  source_t  : 0..2;
  bank_t    : 0..BANKS-1;
  quarter_t : 0..3;
  reg_t     : 0..REGS-1;
  bit_t     : 0..1;
  mask_t    : 0..3;
  age_t     : 0..7;
  status_t  : enum { FIRST, REPLAY, DONE };
  entry_t   : 0..2;
  index_t   : 0..QUEUE_DEPTH-1;
  count_t   : 0..QUEUE_DEPTH;
  wait_t    : 0..LOAD_WAIT_LIMIT;
  spacing_t : 0..3;
  op_t      : 0..2;
  pick_t    : 0..9;
  load_t    : 0..5;

  slot_state : record
    active  : boolean;
    age     : age_t;
    reg     : array [source_t] of reg_t;
    status  : array [source_t] of array [bank_t] of status_t;
    allowed : array [source_t] of mask_t;
  end;

  -- entry 0 is any other quarter, 1 and 2 are the watched quarter with data
  -- 0 and 1
  queue_state : record
    count : count_t;
    entry : array [index_t] of entry_t;
  end;

  load_state : record
    valid   : boolean;
    reg     : reg_t;
    quarter : quarter_t;
    data    : bit_t;
    wait    : wait_t;
    older   : array [slot_t] of boolean;
  end;

var
  latest        : bit_t;
  memory        : bit_t;

  slot          : array [slot_t] of slot_state;
  next_slot     : slot_t;
  since_issue   : spacing_t;
  issue_ready   : boolean;
  issue_stall   : boolean;

  queue         : array [bank_t] of queue_state;
  load          : load_state;

  -- write-back input register, and the quarter that must follow it (0 when
  -- a new register may start)
  wb_held       : pick_t;
  wb_follow     : pick_t;

  -- A1: the write buffer was counted below the threshold at the last decode
  first_low     : boolean;

-- ===========================================================================
-- Procedures
-- ===========================================================================

function bank_of(r : reg_t; q : quarter_t) : bank_t;
begin
  return (r + q) % BANKS;
end;

function quarter_in(r : reg_t; b : bank_t) : quarter_t;
begin
  return (b + BANKS - r) % BANKS;
end;

-- pick 9 is the watched quarter written with data 1
function pick_reg(p : pick_t) : reg_t;
begin
  if p = 9 then
    return WATCH_REG;
  else
    return (p - 1) / 4;
  end;
end;

function pick_quarter(p : pick_t) : quarter_t;
begin
  if p = 9 then
    return WATCH_QUARTER;
  else
    return (p - 1) % 4;
  end;
end;

function pick_data(p : pick_t) : bit_t;
begin
  if p = 9 then
    return 1;
  else
    return 0;
  end;
end;

function watched(r : reg_t; q : quarter_t) : boolean;
begin
  return r = WATCH_REG & q = WATCH_QUARTER;
end;

function held_bank_is(b : bank_t) : boolean;
begin
  if wb_held = 0 then
    return false;
  else
    return bank_of(pick_reg(wb_held), pick_quarter(wb_held)) = b;
  end;
end;

function queue_entry(p : pick_t) : entry_t;
begin
  if watched(pick_reg(p), pick_quarter(p)) then
    return pick_data(p) + 1;
  else
    return 0;
  end;
end;

-- loads are of the watched register, 5 being the watched quarter with data 1
function load_pick(l : load_t) : pick_t;
begin
  if l = 0 then
    return 0;
  elsif l = 5 then
    return 9;
  else
    return WATCH_REG * 4 + l;
  end;
end;

function bit_mask(d : bit_t) : mask_t;
begin
  if d = 0 then
    return 1;
  else
    return 2;
  end;
end;

function has_bit(m : mask_t; d : bit_t) : boolean;
begin
  if d = 0 then
    return m = 1 | m = 3;
  else
    return m = 2 | m = 3;
  end;
end;

function with_bit(m : mask_t; d : bit_t) : mask_t;
begin
  if has_bit(m, d) then
    return m;
  else
    return m + bit_mask(d);
  end;
end;

-- Value a read of the watched quarter gets. The newest matching queue entry
-- wins over the bank, and the load register wins over the queue, but only
-- for an operation accepted at or after the load. A write-back still in the
-- input register is not seen.
function read_value(s : slot_t; b : bank_t) : bit_t;
var value : bit_t;
begin
  value := memory;
  if QUEUE_BYPASS then
    for k : index_t do
      if k < queue[b].count then
        if queue[b].entry[k] != 0 then
          value := queue[b].entry[k] - 1;
        end;
      end;
    end;
  end;
  if load.valid & watched(load.reg, load.quarter) & !load.older[s] then
    value := load.data;
  end;
  return value;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "reset"
begin
  latest := 0;
  memory := 0;

  for s : slot_t do
    slot[s].active := false;
    undefine slot[s].age;
    undefine slot[s].reg;
    undefine slot[s].status;
    undefine slot[s].allowed;
  end;
  next_slot := 0;
  since_issue := 3;
  issue_ready := true;
  issue_stall := false;

  for b : bank_t do
    queue[b].count := 0;
    undefine queue[b].entry;
  end;
  load.valid := false;
  undefine load.reg;
  undefine load.quarter;
  undefine load.data;
  undefine load.wait;
  undefine load.older;

  wb_held := 0;
  wb_follow := 0;
  first_low := false;
end;

-- ===========================================================================
-- Clock edge
-- ===========================================================================

-- op: 0 no issue, 1 three sources of v0, 2 three sources of v1
-- wb: 0 none, else register and quarter
-- The guard calls no function, because it is evaluated for every choice in
-- every state and dominates the run time.
ruleset op : op_t; wb : pick_t; ld : load_t do
  rule "edge"
    (WB_ANY_ORDER
     | (wb_follow = 0 & (wb = 0 | (wb = 9 & WATCH_QUARTER = 0) | (wb != 9 & (wb - 1) % 4 = 0)))
     | (wb_follow != 0 & (wb = wb_follow | (wb = 9 & wb_follow = WATCH_PICK))))
    & (ld = 0 | !load.valid)
    & (op = 0 | issue_ready)
  ==>
  var
    older       : slot_t;
    younger     : slot_t;
    order       : slot_t;
    granted     : boolean;
    pop         : array [bank_t] of boolean;
    reading     : array [slot_t] of boolean;
    blocked     : boolean;
    drain       : boolean;
    cancel      : boolean;
    direct      : boolean;
    load_bank   : bank_t;
    held_bank   : bank_t;
    room        : 0..QUEUE_DEPTH+1;
    lp          : pick_t;
    occupancy   : 0..BANKS+4;
    reads_first : boolean;
    decoding    : boolean;
    deep        : boolean;
    first_wait  : boolean;
  begin

    -- slot order by age
    older := 0;
    younger := 1;
    if slot[1].active & (!slot[0].active | slot[1].age > slot[0].age) then
      older := 1;
      younger := 0;
    end;

    -- load drain hazard, from the reads pending before this edge
    blocked := false;
    if load.valid then
      for s : slot_t do
        for i : source_t do
          if slot[s].active & load.older[s] then
            if slot[s].age <= 4 & slot[s].reg[i] = load.reg then
              if slot[s].status[i][bank_of(load.reg, load.quarter)] != DONE then
                blocked := true;
              end;
            end;
          end;
        end;
      end;
    end;

    -- The held write-back cancels a load of its quarter. It also counts
    -- against the room in its queue, which is judged before the edge, so a
    -- load never drains into a queue that is just emptying.
    cancel := false;
    drain := false;
    if load.valid then
      load_bank := bank_of(load.reg, load.quarter);
      if LOAD_CANCEL & wb_held != 0 then
        cancel := pick_reg(wb_held) = load.reg & pick_quarter(wb_held) = load.quarter;
      end;
      room := queue[load_bank].count;
      if held_bank_is(load_bank) then
        room := room + 1;
      end;
      drain := !blocked & !cancel & room < LOAD_ROOM;
    end;

    -- A1: the first try at this edge follows the count registered at the
    -- decode edge before it
    reads_first := first_low;
    decoding := false;
    for s : slot_t do
      if slot[s].active & slot[s].age = 0 then
        decoding := true;
      end;
    end;

    -- bank arbitration, for slots at edges 2 to 5
    for s : slot_t do
      reading[s] := slot[s].active & slot[s].age >= 1 & slot[s].age <= 4;
    end;
    direct := false;
    for b : bank_t do
      granted := false;
      pop[b] := false;

      -- replays, oldest slot first, then source order
      for o : slot_t do
        if o = 0 then order := older; else order := younger; end;
        for i : source_t do
          if !granted & reading[order] then
            if slot[order].status[i][b] = REPLAY then
              granted := true;
              if slot[order].reg[i] = WATCH_REG & quarter_in(WATCH_REG, b) = WATCH_QUARTER then
                assert has_bit(slot[order].allowed[i], read_value(order, b)) "read data out of order";
                undefine slot[order].allowed[i];
              end;
              slot[order].status[i][b] := DONE;
            end;
          end;
        end;
      end;

      -- A1: a first try keeps the bank from the write
      first_wait := false;
      if reads_first then
        for s : slot_t do
          for i : source_t do
            if reading[s] then
              if slot[s].status[i][b] = FIRST then
                first_wait := true;
              end;
            end;
          end;
        end;
      end;

      -- write queue head, or the held write-back into an empty queue
      if !granted & !first_wait & queue[b].count > 0 then
        granted := true;
        pop[b] := true;
        if queue[b].entry[0] != 0 then
          memory := queue[b].entry[0] - 1;
        end;
      elsif !granted & !first_wait & held_bank_is(b) then
        granted := true;
        direct := true;
        if queue_entry(wb_held) != 0 then
          memory := queue_entry(wb_held) - 1;
        end;
      end;

      -- first tries
      for o : slot_t do
        if o = 0 then order := older; else order := younger; end;
        for i : source_t do
          if !granted & reading[order] then
            if slot[order].status[i][b] = FIRST then
              granted := true;
              if slot[order].reg[i] = WATCH_REG & quarter_in(WATCH_REG, b) = WATCH_QUARTER then
                assert has_bit(slot[order].allowed[i], read_value(order, b)) "read data out of order";
                undefine slot[order].allowed[i];
              end;
              slot[order].status[i][b] := DONE;
            end;
          end;
        end;
      end;

      -- losers replay
      for s : slot_t do
        for i : source_t do
          if reading[s] then
            if slot[s].status[i][b] = FIRST then
              slot[s].status[i][b] := REPLAY;
            end;
          end;
        end;
      end;
    end;

    -- A1 count at a decode edge: a queue of two or more entries makes the
    -- buffer busy, and otherwise every entry that stays after this edge
    -- counts, with the load register as it was before the edge and the
    -- write-back and load accepted at it
    deep := false;
    occupancy := 0;
    for b : bank_t do
      if queue[b].count >= 2 then
        deep := true;
      elsif queue[b].count = 1 & !pop[b] then
        occupancy := occupancy + 1;
      end;
    end;
    if wb_held != 0 & !direct then
      occupancy := occupancy + 1;
    end;
    if load.valid then
      occupancy := occupancy + 1;
    end;
    if wb != 0 then
      occupancy := occupancy + 1;
    end;
    if ld != 0 then
      occupancy := occupancy + 1;
    end;
    first_low := A1_PRIORITY & decoding & !deep & occupancy < A1_THRESHOLD;

    -- queue pops
    for b : bank_t do
      if pop[b] then
        for k : index_t do
          if k + 1 < queue[b].count then
            queue[b].entry[k] := queue[b].entry[k + 1];
          end;
        end;
        undefine queue[b].entry[queue[b].count - 1];
        queue[b].count := queue[b].count - 1;
      end;
    end;

    -- load register drain, ahead of the held write-back
    if drain then
      if watched(load.reg, load.quarter) then
        queue[load_bank].entry[queue[load_bank].count] := load.data + 1;
      else
        queue[load_bank].entry[queue[load_bank].count] := 0;
      end;
      queue[load_bank].count := queue[load_bank].count + 1;
    end;
    if drain | cancel then
      load.valid := false;
      undefine load.reg;
      undefine load.quarter;
      undefine load.data;
      undefine load.wait;
      undefine load.older;
    end;

    -- held write-back into its queue
    if wb_held != 0 & !direct then
      held_bank := bank_of(pick_reg(wb_held), pick_quarter(wb_held));
      assert queue[held_bank].count < QUEUE_DEPTH "write-back lost on a full queue";
      queue[held_bank].entry[queue[held_bank].count] := queue_entry(wb_held);
      queue[held_bank].count := queue[held_bank].count + 1;
    end;

    -- write-back accepted into the input register, and the reference order
    -- and read window of edges 1 to 5
    wb_held := wb;
    if wb = 0 then
      wb_follow := 0;
    elsif pick_quarter(wb) = 3 then
      wb_follow := 0;
    elsif wb = 9 then
      wb_follow := WATCH_PICK + 1;
    else
      wb_follow := wb + 1;
    end;
    if wb != 0 then
      if watched(pick_reg(wb), pick_quarter(wb)) then
        latest := pick_data(wb);
        for s : slot_t do
          if slot[s].active & slot[s].age <= 4 then
            for i : source_t do
              if slot[s].reg[i] = WATCH_REG & slot[s].status[i][bank_of(WATCH_REG, WATCH_QUARTER)] != DONE then
                slot[s].allowed[i] := with_bit(slot[s].allowed[i], pick_data(wb));
              end;
            end;
          end;
        end;
      end;
    end;

    -- load register fill, and the bound on its wait: a load accepted at edge
    -- t must leave by edge t + LOAD_WAIT_LIMIT
    if load.valid then
      load.wait := load.wait + 1;
      assert load.wait < LOAD_WAIT_LIMIT "load register never drains";
    end;
    if ld != 0 then
      lp := load_pick(ld);
      load.valid := true;
      load.reg := pick_reg(lp);
      load.quarter := pick_quarter(lp);
      if watched(load.reg, load.quarter) then
        load.data := pick_data(lp);
      else
        undefine load.data;
      end;
      load.wait := 0;
      for s : slot_t do
        load.older[s] := slot[s].active & slot[s].age <= 3;
      end;
      if watched(load.reg, load.quarter) & !(wb != 0 & pick_reg(wb) = load.reg & pick_quarter(wb) = load.quarter) then
        latest := load.data;
      end;
    end;

    -- pipeline ages
    for s : slot_t do
      if slot[s].active then
        slot[s].age := slot[s].age + 1;
        if slot[s].age = 5 then
          for i : source_t do
            for b : bank_t do
              assert slot[s].status[i][b] = DONE "read not done by edge 5";
            end;
          end;
          undefine slot[s].reg;
          undefine slot[s].status;
          undefine slot[s].allowed;
          if load.valid then
            load.older[s] := false;
          end;
        elsif slot[s].age = 7 then
          slot[s].active := false;
          undefine slot[s].age;
        end;
      end;
    end;

    -- issue
    if op != 0 then
      assert !slot[next_slot].active "slot reused while its operands are sent";
      slot[next_slot].active := true;
      slot[next_slot].age := 0;
      for i : source_t do
        slot[next_slot].reg[i] := op - 1;
        for b : bank_t do
          slot[next_slot].status[i][b] := FIRST;
        end;
        if op - 1 = WATCH_REG then
          slot[next_slot].allowed[i] := bit_mask(latest);
        else
          undefine slot[next_slot].allowed[i];
        end;
      end;
      if load.valid then
        load.older[next_slot] := false;
      end;
      next_slot := (next_slot + 1) % SLOTS;
    end;

    -- issue ready and load stall registers
    if op != 0 then
      since_issue := 0;
    elsif since_issue < 3 then
      since_issue := since_issue + 1;
    end;
    issue_ready := since_issue = 3 & !issue_stall;
    if STALL_EVERY_CYCLE then
      issue_stall := load.valid & load.wait >= 4;
    else
      issue_stall := load.valid & load.wait = 4;
    end;
  end;
end;
