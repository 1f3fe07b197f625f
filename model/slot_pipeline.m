const
  FRAME : 24;
  BUNDLES : 4;
  SLOTS : 2;                    -- line slots per bundle, ACTs two cycles apart
  BANKS : 2;
  ENTRIES : 3;
  TABLES : 5;
  DATA_DELAY : 3;               -- ACT to first data cycle
  DATA_CYCLES : 2;
  TRC_READ : 3;
  TRC_WRITE : 4;
  LAST_CAS : 2;                 -- ACT to RDA or WRA
  GAP_LIMIT : 6;
  BYPASS : true;
  OVERLAP_CHECK : true;

type
  cycle_t : 0..FRAME - 1;
  bundle_t : 0..BUNDLES - 1;
  bundle_pointer_t : 0..BUNDLES;
  slot_t : 0..SLOTS - 1;
  bank_t : 0..BANKS - 1;
  entry_index_t : 0..ENTRIES - 1;
  entry_count_t : 0..ENTRIES;
  table_index_t : 0..TABLES - 1;
  timer_t : 0..TRC_WRITE;
  since_t : 0..GAP_LIMIT;
  bus_t : 0..DATA_DELAY + DATA_CYCLES - 1;
  cas_t : 0..LAST_CAS;
  rank_t : 0..1;
  arrival_t : enum { ARRIVE_NONE, ARRIVE_READ, ARRIVE_WRITE };

  bundle_entry_t : record
    enable : boolean;
    write : boolean;
    rank : rank_t;
    start : cycle_t;            -- cycle of the first ACT in the frame
  end;

  queue_entry_t : record
    valid : boolean;
    write : boolean;
    bank : bank_t;
  end;

var
  slot_table : array [bundle_t] of bundle_entry_t;
  cycle : cycle_t;

  -- sequencer
  bundle_pointer : bundle_pointer_t;
  bundle_started : boolean;
  next_slot : slot_t;
  head_act : cycle_t;
  since_last : since_t;         -- cycles since the previous bundle's last slot decision
  last_rank : rank_t;
  last_write : boolean;
  overlap_error : boolean;
  decided_last_cycle : boolean;

  -- decision register, which is also the ACT command register
  decision_valid : boolean;
  decision_rank : rank_t;
  decision_write : boolean;
  decision_bank : bank_t;
  decision_entry : entry_index_t;

  -- trackers of rank 0
  timer : array [bank_t] of timer_t;
  bank_ready : array [bank_t] of boolean;

  -- intake
  entry : array [entry_index_t] of queue_entry_t;

  -- DRAM banks and data bus, ghost state
  cas_left : array [bank_t] of cas_t;
  bus_busy : bus_t;             -- cycles until the last data window ends
  bus_rank : rank_t;
  bus_write : boolean;

-- HELPERS

-- Idle data cycles needed between two lines, in controller cycles
function gap(from_rank : rank_t; from_write : boolean; to_rank : rank_t; to_write : boolean) : since_t;
begin
  if from_rank != to_rank then
    return 1;
  end;
  if from_write & !to_write then
    return 3;
  end;
  if !from_write & to_write then
    return 1;
  end;
  return 0;
end;

function eligible(e : entry_index_t; write : boolean) : boolean;
begin
  if !entry[e].valid then
    return false;
  end;
  if decision_valid & decision_rank = 0 then
    if decision_entry = e then
      return false;
    end;
  end;
  return entry[e].write = write & bank_ready[entry[e].bank];
end;

function entries_used() : entry_count_t;
var
  n : entry_count_t;
begin
  n := 0;
  for e : entry_index_t do
    if entry[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure load_table(t : table_index_t);
begin
  for b : bundle_t do
    slot_table[b].enable := true;
  end;
  slot_table[0].write := false;
  slot_table[0].rank := 0;
  slot_table[0].start := 1;
  slot_table[1].write := true;
  slot_table[1].rank := 1;
  slot_table[1].start := 6;
  slot_table[2].write := false;
  slot_table[2].rank := 1;
  slot_table[2].start := 13;
  slot_table[3].write := true;
  slot_table[3].rank := 0;
  slot_table[3].start := 18;

  -- 1: rank 1 write bundle one cycle early, on top of rank 0 read data
  -- 2: rank 1 write bundle disabled
  -- 3: rank 0 write bundle late, so the next frame's head is delayed
  -- 4: rank 0 write bundle programmed ahead of the rank 1 read bundle
  switch t
    case 1:
      slot_table[1].start := 5;
    case 2:
      slot_table[1].enable := false;
    case 3:
      slot_table[3].start := 20;
    case 4:
      slot_table[3].start := 10;
  end;
end;

procedure remove_entry(e : entry_index_t);
begin
  for i : entry_index_t do
    if i >= e & i < ENTRIES - 1 then
      entry[i] := entry[i + 1];
    end;
  end;
  entry[ENTRIES - 1].valid := false;
  undefine entry[ENTRIES - 1].write;
  undefine entry[ENTRIES - 1].bank;
end;

-- ONE CONTROLLER CYCLE

ruleset arrival : arrival_t; arrival_bank : bank_t do
  rule "cycle"
    (arrival = ARRIVE_NONE & arrival_bank = 0)
    | (arrival != ARRIVE_NONE & entries_used() < ENTRIES)
  ==>
  var
    act_cycle : 0..FRAME;
    current : bundle_t;
    decide : boolean;
    last_slot : boolean;
    picked_valid : boolean;
    picked : entry_index_t;
    ready_next : array [bank_t] of boolean;
    placed : boolean;
  begin
    -- ACT HELD IN THE DECISION REGISTER
    if decision_valid then
      if decision_rank = 0 then
        if timer[decision_bank] != 0 then
          error "ACT to a bank that is not ready";
        end;
        if cas_left[decision_bank] != 0 then
          error "ACT to a bank whose previous line has not issued its last CAS";
        end;
      end;
      if bus_busy + gap(bus_rank, bus_write, decision_rank, decision_write) > DATA_DELAY then
        error "data-bus overlap or missing turnaround gap";
      end;
    end;

    -- BUNDLE SELECTION
    act_cycle := cycle + 1;
    for b : bundle_t do
      if bundle_pointer = b & !bundle_started & !slot_table[b].enable then
        bundle_pointer := b + 1;
      end;
    end;

    decide := false;
    last_slot := false;
    if bundle_pointer < BUNDLES then
      current := bundle_pointer;
      if !bundle_started then
        if act_cycle >= slot_table[current].start then
          if act_cycle + 2 * (SLOTS - 1) > FRAME - 1 then
            -- The bundle no longer fits: the rest of the frame stays empty.
            overlap_error := true;
            bundle_pointer := BUNDLES;
          elsif OVERLAP_CHECK
                & since_last < 2 + gap(last_rank, last_write, slot_table[current].rank, slot_table[current].write) then
            overlap_error := true;
          else
            bundle_started := true;
            next_slot := 0;
            head_act := act_cycle;
            decide := true;
          end;
        end;
      elsif act_cycle = head_act + 2 * next_slot then
        decide := true;
      end;
    end;

    if decide & decided_last_cycle then
      error "slot decisions in consecutive cycles";
    end;

    -- SLOT DECISION, oldest eligible entry first
    picked_valid := false;
    undefine picked;
    if decide & slot_table[current].rank = 0 then
      for e : entry_index_t do
        if !picked_valid & eligible(e, slot_table[current].write) then
          picked_valid := true;
          picked := e;
        end;
      end;
    end;

    -- BANK-READY VECTOR FOR THE NEXT DECISION
    for b : bank_t do
      ready_next[b] := timer[b] <= 2;
      if BYPASS & decision_valid & decision_rank = 0 then
        if decision_bank = b then
          ready_next[b] := false;
        end;
      end;
    end;
    bank_ready := ready_next;

    -- TRACKERS AND GHOST STATE
    for b : bank_t do
      if timer[b] > 0 then
        timer[b] := timer[b] - 1;
      end;
      if cas_left[b] > 0 then
        cas_left[b] := cas_left[b] - 1;
      end;
    end;
    if bus_busy > 0 then
      bus_busy := bus_busy - 1;
    end;
    if decision_valid then
      if decision_rank = 0 then
        timer[decision_bank] := (decision_write ? TRC_WRITE : TRC_READ);
        cas_left[decision_bank] := LAST_CAS;
      end;
      bus_busy := DATA_DELAY + DATA_CYCLES - 1;
      bus_rank := decision_rank;
      bus_write := decision_write;
    end;

    -- INTAKE, the granted entry leaves at the end of its ACT cycle
    if decision_valid & decision_rank = 0 then
      remove_entry(decision_entry);
      if picked_valid then
        if picked > decision_entry then
          picked := picked - 1;
        end;
      end;
    end;

    -- DECISION REGISTER
    decision_valid := false;
    undefine decision_rank;
    undefine decision_write;
    undefine decision_bank;
    undefine decision_entry;
    if decide then
      if slot_table[current].rank = 1 then
        decision_valid := true;
        decision_rank := 1;
        decision_write := slot_table[current].write;
      elsif picked_valid then
        decision_valid := true;
        decision_rank := 0;
        decision_write := slot_table[current].write;
        decision_bank := entry[picked].bank;
        decision_entry := picked;
      end;
      if next_slot = SLOTS - 1 then
        last_slot := true;
        bundle_started := false;
        bundle_pointer := bundle_pointer + 1;
        last_rank := slot_table[current].rank;
        last_write := slot_table[current].write;
        undefine next_slot;
        undefine head_act;
      else
        next_slot := next_slot + 1;
      end;
    end;
    decided_last_cycle := decide;

    if last_slot then
      since_last := 1;
    elsif since_last < GAP_LIMIT then
      since_last := since_last + 1;
    end;

    -- REQUEST ARRIVAL
    if arrival != ARRIVE_NONE then
      placed := false;
      for e : entry_index_t do
        if !placed & !entry[e].valid then
          placed := true;
          entry[e].valid := true;
          entry[e].write := (arrival = ARRIVE_WRITE);
          entry[e].bank := arrival_bank;
        end;
      end;
    end;

    -- FRAME COUNTER
    if cycle = FRAME - 1 then
      cycle := 0;
      bundle_pointer := 0;
    else
      cycle := cycle + 1;
    end;
  end;
end;

-- RESET, one start state for each slot table

ruleset t : table_index_t do
  startstate "reset"
  begin
    load_table(t);
    cycle := 0;
    bundle_pointer := 0;
    bundle_started := false;
    undefine next_slot;
    undefine head_act;
    since_last := GAP_LIMIT;
    last_rank := 0;
    last_write := false;
    overlap_error := false;
    decided_last_cycle := false;
    decision_valid := false;
    undefine decision_rank;
    undefine decision_write;
    undefine decision_bank;
    undefine decision_entry;
    for b : bank_t do
      timer[b] := 0;
      bank_ready[b] := true;
      cas_left[b] := 0;
    end;
    for e : entry_index_t do
      entry[e].valid := false;
      undefine entry[e].write;
      undefine entry[e].bank;
    end;
    bus_busy := 0;
    bus_rank := 0;
    bus_write := false;
  end;
end;

-- PROPERTIES

invariant "the default table sets no overlap error"
  (slot_table[1].enable & slot_table[1].start = 6 & slot_table[3].start = 18) -> !overlap_error;

cover "bypass holds back a second line to the decided bank"
  decision_valid & decision_rank = 0 & timer[decision_bank] <= 2
  & exists e : entry_index_t do
      entry[e].valid & e != decision_entry
      & entry[e].bank = decision_bank & entry[e].write = decision_write
    end;

cover "bundle head delayed by the overlap check"
  overlap_error & bundle_pointer < BUNDLES;

liveness "every accepted request completes"
  forall e : entry_index_t do !entry[e].valid end;
