-- ===========================================================================
-- lds_arbiter.m: LDS-direct and vector-memory arbitration messages
-- ===========================================================================

-- One rule firing is one rising edge of clk. Two LDS banks hold the even
-- and the odd dwords. Only dword 0 carries data. An LDS-direct read is of
-- dword 0, which every slice can share, or of the slice's own even dword.
-- Vector-memory lanes pick dword 0, dword 1 or the next even dwords. The
-- SRAM read at edge 5 at the latest, checked here, puts the value into the
-- slice at edge 7, because the return register adds two fixed edges.
-- Slices from SHARED_READS up read only their own dword.

-- ===========================================================================
-- Sizes and rule options
-- ===========================================================================

const
  SLICES       : 4;
  LANES        : 2;
  LANE_CHOICES : 25;
  DWORDS       : 10;
  HOLD_WAIT    : 8;
  DONE_LIMIT   : 16;
  HOLD_ENABLE  : true;
  VMEM_ENABLE  : true;
  SHARED_READS : 1;
  BANK0_LANES  : false;

type
  slice_t    : 0..SLICES-1;
  lane_t     : 0..LANES-1;
  dword_t    : 0..DWORDS-1;
  bit_t      : 0..1;
  mask_t     : 0..3;
  age_t      : 0..8;
  vmem_age_t : 0..DONE_LIMIT;
  spacing_t  : 0..3;
  entry_t    : 0..1;
  issue_t    : 0..2;
  lane_pick_t: 0..LANES+2;
  store_t    : 0..LANE_CHOICES-1;

  -- slice side: reads issued and not yet returned, oldest first
  outstanding : record
    count   : 0..2;
    watched : array [entry_t] of boolean;
    allowed : array [entry_t] of mask_t;
  end;

  -- top side: request register, SRAM read in flight and return register
  top_read : record
    pending      : boolean;
    addr         : dword_t;
    age          : age_t;
    access       : boolean;
    access_data  : bit_t;
    access_watch : boolean;
    ret          : boolean;
    ret_data     : bit_t;
    ret_watch    : boolean;
  end;

  vmem_request : record
    active : boolean;
    age    : vmem_age_t;
    lane_on   : array [lane_t] of boolean;
    lane_addr : array [lane_t] of dword_t;
    lane_data : array [lane_t] of bit_t;
  end;

var
  slice_ready : array [slice_t] of boolean;
  since_issue : array [slice_t] of spacing_t;
  reads       : array [slice_t] of outstanding;
  request     : array [slice_t] of boolean;
  request_addr: array [slice_t] of dword_t;
  top         : array [slice_t] of top_read;

  vmem        : vmem_request;
  vmem_done   : boolean;
  lds_hold    : boolean;

  sram_word   : bit_t;
  done_value  : bit_t;

-- ===========================================================================
-- Procedures
-- ===========================================================================

function bank_of(a : dword_t) : 0..1;
begin
  return a % 2;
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

-- lane pick: 0 off, 1 and 2 dword 0 with data 0 and 1, 3 dword 1, then
-- dwords 2, 4 and so on
function pick_addr(p : lane_pick_t) : dword_t;
begin
  if p <= 2 then
    return 0;
  elsif p = 3 then
    return 1;
  else
    return 2 * (p - 3);
  end;
end;

-- for loops cannot be used here, because a loop from 1 to 0 runs in rumur
function lane_pick(v : store_t; l : lane_t) : lane_pick_t;
begin
  if l = 0 then
    return v % (LANES + 3);
  elsif l = 1 then
    return (v / (LANES + 3)) % (LANES + 3);
  else
    return (v / ((LANES + 3) * (LANES + 3))) % (LANES + 3);
  end;
end;

-- issue choice: 0 none, 1 dword 0, 2 the slice's own dword
function issue_addr(c : issue_t; s : slice_t) : dword_t;
begin
  if c = 1 then
    return 0;
  else
    return 2 * (s + 1);
  end;
end;

-- lanes of bank 0 only and data 0 only, for the completion bound
function bank0_lanes(v : store_t) : boolean;
begin
  for l : lane_t do
    if lane_pick(v, l) = 2 | lane_pick(v, l) = 3 then
      return false;
    end;
  end;
  return true;
end;

function issue_choice(c : 0..80; s : slice_t) : issue_t;
begin
  if s = 0 then
    return c % 3;
  elsif s = 1 then
    return (c / 3) % 3;
  elsif s = 2 then
    return (c / 9) % 3;
  else
    return (c / 27) % 3;
  end;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "reset"
begin
  for s : slice_t do
    slice_ready[s] := true;
    since_issue[s] := 3;
    reads[s].count := 0;
    undefine reads[s].watched;
    undefine reads[s].allowed;
    request[s] := false;
    undefine request_addr[s];
    top[s].pending := false;
    undefine top[s].addr;
    undefine top[s].age;
    top[s].access := false;
    undefine top[s].access_data;
    undefine top[s].access_watch;
    top[s].ret := false;
    undefine top[s].ret_data;
    undefine top[s].ret_watch;
  end;
  vmem.active := false;
  undefine vmem.age;
  undefine vmem.lane_on;
  undefine vmem.lane_addr;
  undefine vmem.lane_data;
  vmem_done := false;
  lds_hold := false;
  sram_word := 0;
  done_value := 0;
end;

-- ===========================================================================
-- Clock edge
-- ===========================================================================

-- issue: one base-3 digit per slice
-- store: 0 none, else one lane pick per base LANES+3 digit, plus one
ruleset issue : 0..80; store : 0..LANE_CHOICES do
  rule "edge"
    (store = 0 | (VMEM_ENABLE & !vmem.active & store != 1 & (!BANK0_LANES | bank0_lanes(store - 1))))
    & (forall s : slice_t do
         issue_choice(issue, s) = 0
         | (slice_ready[s] & (issue_choice(issue, s) = 2 | s < SHARED_READS))
       end)
  ==>
  var
    winner      : slice_t;
    found       : boolean;
    first_lane  : lane_t;
    lane_found  : boolean;
    served_addr : dword_t;
    write_data  : bit_t;
    written     : boolean;
    busy        : boolean;
    pick        : lane_pick_t;
    choice      : issue_t;
  begin

    -- data return into the slice
    for s : slice_t do
      if top[s].ret then
        assert reads[s].count > 0 "data return with no LDS-direct read outstanding";
        if reads[s].watched[0] then
          assert has_bit(reads[s].allowed[0], top[s].ret_data) "LDS-direct read misses a completed store";
        end;
        if reads[s].count = 2 then
          reads[s].watched[0] := reads[s].watched[1];
          if reads[s].watched[1] then
            reads[s].allowed[0] := reads[s].allowed[1];
          else
            undefine reads[s].allowed[0];
          end;
        end;
        undefine reads[s].watched[reads[s].count - 1];
        undefine reads[s].allowed[reads[s].count - 1];
        reads[s].count := reads[s].count - 1;
        top[s].ret := false;
        undefine top[s].ret_data;
        undefine top[s].ret_watch;
      end;
    end;

    -- return register
    for s : slice_t do
      if top[s].access then
        top[s].ret := true;
        top[s].ret_watch := top[s].access_watch;
        if top[s].access_watch then
          top[s].ret_data := top[s].access_data;
        end;
        top[s].access := false;
        undefine top[s].access_data;
        undefine top[s].access_watch;
      end;
    end;

    -- store completion seen by the sequencer
    if vmem_done then
      done_value := sram_word;
    end;
    vmem_done := false;

    -- bank arbitration
    written := false;
    for b : 0..1 do
      found := false;
      winner := 0;
      for s : slice_t do
        if top[s].pending then
          if bank_of(top[s].addr) = b then
            if !found | top[s].age > top[winner].age then
              winner := s;
              found := true;
            end;
          end;
        end;
      end;

      if found then
        -- one access serves every read of the winning dword
        served_addr := top[winner].addr;
        for s : slice_t do
          if top[s].pending then
            if top[s].addr = served_addr then
              assert top[s].age <= 4 "LDS-direct read waits more than three cycles";
              top[s].access := true;
              top[s].access_watch := served_addr = 0;
              if served_addr = 0 then
                top[s].access_data := sram_word;
              else
                undefine top[s].access_data;
              end;
              top[s].pending := false;
              undefine top[s].addr;
              undefine top[s].age;
            end;
          end;
        end;
      elsif vmem.active then
        -- lowest waiting lane, merged with every lane of its dword
        lane_found := false;
        first_lane := 0;
        for l : lane_t do
          if !lane_found & vmem.lane_on[l] then
            if bank_of(vmem.lane_addr[l]) = b then
              first_lane := l;
              lane_found := true;
            end;
          end;
        end;
        if lane_found then
          served_addr := vmem.lane_addr[first_lane];
          for l : lane_t do
            if vmem.lane_on[l] then
              if vmem.lane_addr[l] = served_addr then
                if served_addr = 0 then
                  write_data := vmem.lane_data[l];
                end;
                vmem.lane_on[l] := false;
                undefine vmem.lane_addr[l];
                undefine vmem.lane_data[l];
              end;
            end;
          end;
          if served_addr = 0 then
            written := true;
          end;
        end;
      end;
    end;
    if written then
      sram_word := write_data;
      for s : slice_t do
        for k : entry_t do
          if k < reads[s].count then
            if reads[s].watched[k] then
              reads[s].allowed[k] := with_bit(reads[s].allowed[k], write_data);
            end;
          end;
        end;
      end;
    end;

    -- store completion
    if vmem.active then
      busy := false;
      for l : lane_t do
        if vmem.lane_on[l] then
          busy := true;
        end;
      end;
      if busy then
        vmem.age := vmem.age + 1;
        assert vmem.age < DONE_LIMIT "vector-memory request not done within its bound";
      else
        vmem.active := false;
        undefine vmem.age;
        undefine vmem.lane_on;
        undefine vmem.lane_addr;
        undefine vmem.lane_data;
        vmem_done := true;
      end;
    end;

    -- top request registers take the slices' requests
    for s : slice_t do
      if top[s].pending then
        top[s].age := top[s].age + 1;
      end;
      if request[s] then
        assert !top[s].pending "LDS-direct request while the previous one waits";
        top[s].pending := true;
        top[s].addr := request_addr[s];
        top[s].age := 1;
        request[s] := false;
        undefine request_addr[s];
      end;
    end;

    -- issue
    for s : slice_t do
      choice := issue_choice(issue, s);
      if choice != 0 then
        assert reads[s].count < 2 "third LDS-direct read outstanding in a slice";
        request[s] := true;
        request_addr[s] := issue_addr(choice, s);
        reads[s].watched[reads[s].count] := issue_addr(choice, s) = 0;
        if issue_addr(choice, s) = 0 then
          reads[s].allowed[reads[s].count] := with_bit(bit_mask(done_value), sram_word);
        else
          undefine reads[s].allowed[reads[s].count];
        end;
        reads[s].count := reads[s].count + 1;
      end;
    end;

    -- vector-memory request
    if store != 0 then
      vmem.active := true;
      vmem.age := 0;
      for l : lane_t do
        pick := lane_pick(store - 1, l);
        vmem.lane_on[l] := pick != 0;
        if pick != 0 then
          vmem.lane_addr[l] := pick_addr(pick);
          if pick_addr(pick) = 0 then
            vmem.lane_data[l] := pick - 1;
          else
            undefine vmem.lane_data[l];
          end;
        else
          undefine vmem.lane_addr[l];
          undefine vmem.lane_data[l];
        end;
      end;
    end;

    -- issue ready and LDS hold registers
    for s : slice_t do
      if issue_choice(issue, s) != 0 then
        since_issue[s] := 0;
      elsif since_issue[s] < 3 then
        since_issue[s] := since_issue[s] + 1;
      end;
      slice_ready[s] := since_issue[s] = 3 & !lds_hold;
    end;
    lds_hold := false;
    if HOLD_ENABLE & vmem.active then
      if vmem.age >= HOLD_WAIT then
        lds_hold := true;
      end;
    end;
  end;
end;
