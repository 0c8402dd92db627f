-- ===========================================================================
-- slice_pipeline.m: slice bank arbiter, write buffer and bypass
-- ===========================================================================

-- One rule firing is one rising edge of clk. Every register quarter keeps
-- its timing, but data is carried only for the watched quarter, so the
-- queues of the other banks reduce to counts. Each run watches one quarter.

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
  LOAD_WAIT_LIMIT   : 14;
  LOAD_ROOM         : 1;
  LOAD_CANCEL       : true;
  STALL_EVERY_CYCLE : true;
  WB_ANY_ORDER      : false;
  MIXED_SOURCES     : false;
  LOADS_ANY_REG     : false;
  A1_PRIORITY       : false;
  A1_THRESHOLD      : 2;
  QUEUE_BYPASS      : true;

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
  op_t      : 0..8;
  pick_t    : 0..9;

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

  wb_busy       : boolean;
  wb_reg        : reg_t;
  wb_next       : quarter_t;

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

function source_reg(op : op_t; i : source_t) : reg_t;
var code : 0..7;
begin
  code := op - 1;
  if i = 1 then
    code := code / 2;
  elsif i = 2 then
    code := code / 4;
  end;
  return code % 2;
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

function wants_bank(s : slot_t; i : source_t; b : bank_t) : boolean;
begin
  return slot[s].active & slot[s].age >= 1 & slot[s].age <= 4
       & slot[s].status[i][b] != DONE;
end;

-- Value a read of the watched quarter gets. The newest matching queue entry
-- wins over the bank, and the load register wins over the queue, but only
-- for an operation accepted at or after the load.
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

-- First tries of one bank in slot age order, then source order
procedure try_first(b : bank_t; older : slot_t; younger : slot_t; var granted : boolean);
var order : slot_t;
begin
  for o : slot_t do
    if o = 0 then order := older; else order := younger; end;
    for i : source_t do
      if !granted & wants_bank(order, i, b) then
        if slot[order].status[i][b] = FIRST then
          granted := true;
          if slot[order].reg[i] = WATCH_REG & quarter_in(WATCH_REG, b) = WATCH_QUARTER then
            assert has_bit(slot[order].allowed[i], read_value(order, b)) "read data out of order";
          end;
          slot[order].status[i][b] := DONE;
        end;
      end;
    end;
  end;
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

  wb_busy := false;
  undefine wb_reg;
  undefine wb_next;
end;

-- ===========================================================================
-- Clock edge
-- ===========================================================================

-- op: 0 no issue, else three VGPR sources, each v0 or v1 (1 all v0, 8 all v1)
-- wb, ld: 0 none, else register and quarter
ruleset op : op_t; wb : pick_t; ld : pick_t do
  rule "edge"
    (op = 0 | (issue_ready & (MIXED_SOURCES | op = 1 | op = 8)))
    & (WB_ANY_ORDER
       | (wb_busy & wb != 0 & pick_reg(wb) = wb_reg & pick_quarter(wb) = wb_next)
       | (!wb_busy & (wb = 0 | pick_quarter(wb) = 0)))
    & (ld = 0 | (!load.valid & (LOADS_ANY_REG | pick_reg(ld) = WATCH_REG)))
  ==>
  var
    older       : slot_t;
    younger     : slot_t;
    order       : slot_t;
    granted     : boolean;
    pop         : array [bank_t] of boolean;
    blocked     : boolean;
    drain       : boolean;
    load_bank   : bank_t;
    wb_bank     : bank_t;
    push        : count_t;
    new_load    : boolean;
    is_watched  : boolean;
    occupancy   : 0..BANKS*QUEUE_DEPTH+1;
    reads_first : boolean;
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

    -- Entries of the whole write buffer. A write-back of the last edge is
    -- already queued here, where the RTL holds it in its input register.
    occupancy := 0;
    for b : bank_t do
      occupancy := occupancy + queue[b].count;
    end;
    if load.valid then
      occupancy := occupancy + 1;
    end;
    reads_first := A1_PRIORITY & occupancy < A1_THRESHOLD;

    -- bank arbitration
    for b : bank_t do
      granted := false;
      pop[b] := false;

      -- replays, oldest slot first, then source order
      for o : slot_t do
        if o = 0 then order := older; else order := younger; end;
        for i : source_t do
          if !granted & wants_bank(order, i, b) then
            if slot[order].status[i][b] = REPLAY then
              granted := true;
              if slot[order].reg[i] = WATCH_REG & quarter_in(WATCH_REG, b) = WATCH_QUARTER then
                assert has_bit(slot[order].allowed[i], read_value(order, b)) "read data out of order";
              end;
              slot[order].status[i][b] := DONE;
            end;
          end;
        end;
      end;

      -- first tries ahead of the write while the write buffer is nearly empty
      if reads_first then
        try_first(b, older, younger, granted);
      end;

      -- write queue head
      if !granted & queue[b].count > 0 then
        granted := true;
        pop[b] := true;
        if queue[b].entry[0] != 0 then
          memory := queue[b].entry[0] - 1;
        end;
      end;

      -- first tries
      try_first(b, older, younger, granted);

      -- losers replay
      for s : slot_t do
        for i : source_t do
          if wants_bank(s, i, b) then
            if slot[s].status[i][b] = FIRST then
              slot[s].status[i][b] := REPLAY;
            end;
          end;
        end;
      end;
    end;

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

    -- load register drain, ahead of this edge's write-back
    drain := false;
    if load.valid & !blocked then
      load_bank := bank_of(load.reg, load.quarter);
      push := 0;
      if wb != 0 then
        if bank_of(pick_reg(wb), pick_quarter(wb)) = load_bank then
          push := 1;
        end;
      end;
      if queue[load_bank].count + push < LOAD_ROOM then
        drain := true;
        if watched(load.reg, load.quarter) then
          queue[load_bank].entry[queue[load_bank].count] := load.data + 1;
        else
          queue[load_bank].entry[queue[load_bank].count] := 0;
        end;
        queue[load_bank].count := queue[load_bank].count + 1;
        load.valid := false;
        undefine load.reg;
        undefine load.quarter;
        undefine load.data;
        undefine load.wait;
        undefine load.older;
      end;
    end;

    -- load return handshake
    new_load := ld != 0;

    -- write-back
    if wb != 0 then
      wb_bank := bank_of(pick_reg(wb), pick_quarter(wb));
      assert queue[wb_bank].count < QUEUE_DEPTH "write-back lost on a full queue";
      is_watched := watched(pick_reg(wb), pick_quarter(wb));
      if is_watched then
        queue[wb_bank].entry[queue[wb_bank].count] := pick_data(wb) + 1;
      else
        queue[wb_bank].entry[queue[wb_bank].count] := 0;
      end;
      queue[wb_bank].count := queue[wb_bank].count + 1;

      if LOAD_CANCEL then
        if load.valid & load.reg = pick_reg(wb) & load.quarter = pick_quarter(wb) then
          load.valid := false;
          undefine load.reg;
          undefine load.quarter;
          undefine load.data;
          undefine load.wait;
          undefine load.older;
        end;
        if ld != 0 & pick_reg(ld) = pick_reg(wb) & pick_quarter(ld) = pick_quarter(wb) then
          new_load := false;
        end;
      end;

      -- reference order and the read window of edges 1 to 5
      if is_watched then
        latest := pick_data(wb);
        for s : slot_t do
          if slot[s].active & slot[s].age <= 4 then
            for i : source_t do
              if slot[s].reg[i] = WATCH_REG then
                slot[s].allowed[i] := with_bit(slot[s].allowed[i], pick_data(wb));
              end;
            end;
          end;
        end;
      end;
    end;

    -- write-back sequence
    if wb != 0 then
      if pick_quarter(wb) = 3 then
        wb_busy := false;
        undefine wb_reg;
        undefine wb_next;
      else
        wb_busy := true;
        wb_reg := pick_reg(wb);
        wb_next := pick_quarter(wb) + 1;
      end;
    end;

    -- load register fill
    if load.valid then
      load.wait := load.wait + 1;
      assert load.wait < LOAD_WAIT_LIMIT "load register never drains";
    end;
    if ld != 0 then
      if new_load then
        load.valid := true;
        load.reg := pick_reg(ld);
        load.quarter := pick_quarter(ld);
        if watched(load.reg, load.quarter) then
          load.data := pick_data(ld);
        else
          undefine load.data;
        end;
        load.wait := 0;
        for s : slot_t do
          load.older[s] := slot[s].active;
        end;
      end;
      if watched(pick_reg(ld), pick_quarter(ld)) & !(wb != 0 & pick_reg(wb) = pick_reg(ld) & pick_quarter(wb) = pick_quarter(ld)) then
        latest := pick_data(ld);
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
        slot[next_slot].reg[i] := source_reg(op, i);
        for b : bank_t do
          slot[next_slot].status[i][b] := FIRST;
        end;
        if source_reg(op, i) = WATCH_REG then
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
