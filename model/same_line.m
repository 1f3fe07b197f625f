const
  DEPTH : 2;
  FLIGHT : 2;                   -- room in the sequencer between grant and CAS
  RETURN_LINES : 2;
  VERSIONS : 8;                 -- at most five writes to a line are ahead of the DRAM
  HAZARD_CHECK : true;
  BANK_CHECK : true;
  READY_COUNTS_INPUT : true;

type
  requester_t : scalarset(2);
  line_t : scalarset(2);
  position_t : 0..DEPTH - 1;
  count_t : 0..DEPTH;
  version_t : 0..VERSIONS - 1;
  flight_t : 0..FLIGHT - 1;
  flight_count_t : 0..FLIGHT;
  return_t : 0..RETURN_LINES - 1;
  return_count_t : 0..RETURN_LINES;
  outstanding_t : 0..DEPTH + FLIGHT + RETURN_LINES;
  queue_set_t : array [requester_t] of array [position_t] of boolean;
  flight_set_t : array [flight_t] of boolean;

  request_t : record
    valid : boolean;
    requester : requester_t;
    write : boolean;
    line : line_t;
  end;

  -- older_queued and older_flight are ghost state: the requests accepted
  -- before this one that are still queued or still before their CAS.
  entry_t : record
    valid : boolean;
    write : boolean;
    line : line_t;
    version : version_t;
    hazard : queue_set_t;
    older_queued : queue_set_t;
    older_flight : flight_set_t;
  end;

  flight_entry_t : record
    requester : requester_t;
    write : boolean;
    line : line_t;
    version : version_t;
    activated : boolean;
    older_queued : queue_set_t;
    older_flight : flight_set_t;
  end;

  return_entry_t : record
    requester : requester_t;
    correct : boolean;
  end;

  bank_state_t : enum { BANK_IDLE, BANK_ACTIVE };

var
  input_register : request_t;
  entry : array [requester_t] of array [position_t] of entry_t;
  queue_count : array [requester_t] of count_t;
  grant_valid : boolean;
  grant_requester : requester_t;
  grant_position : position_t;
  flight : array [flight_t] of flight_entry_t;
  flight_count : flight_count_t;
  bank_state : bank_state_t;
  bank_line : line_t;
  return_fifo : array [return_t] of return_entry_t;
  return_count : return_count_t;
  return_reserved : return_count_t;
  outstanding : array [requester_t] of outstanding_t;
  line_version : array [line_t] of version_t;

-- HELPERS

function conflict(write_a : boolean; write_b : boolean) : boolean;
begin
  return write_a | write_b;
end;

function entry_ready(r : requester_t; p : position_t) : boolean;
begin
  if !entry[r][p].valid then
    return false;
  end;
  if HAZARD_CHECK then
    for o : requester_t do
      for q : position_t do
        if entry[r][p].hazard[o][q] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function ready_to_accept(r : requester_t) : boolean;
var
  waiting : 0..DEPTH + 1;
begin
  waiting := queue_count[r];
  if READY_COUNTS_INPUT & input_register.valid then
    if input_register.requester = r then
      waiting := waiting + 1;
    end;
  end;
  return waiting < DEPTH;
end;

function bank_ready() : boolean;
begin
  if BANK_CHECK then
    return flight_count = 0;
  end;
  return flight_count < FLIGHT;
end;

function rebase(v : version_t; amount : version_t) : version_t;
begin
  return (v + VERSIONS - amount) % VERSIONS;
end;

-- Removing an entry moves the younger entries of its requester down by one
-- position, and every set that names an entry of that requester moves too.
procedure compact_set(var set : queue_set_t; r : requester_t; p : position_t);
begin
  for q : position_t do
    if q >= p then
      if q < DEPTH - 1 then
        set[r][q] := set[r][q + 1];
      else
        set[r][q] := false;
      end;
    end;
  end;
end;

procedure pop_flight_set(var set : flight_set_t);
begin
  for i : flight_t do
    if i < FLIGHT - 1 then
      set[i] := set[i + 1];
    else
      set[i] := false;
    end;
  end;
end;

procedure clear_set(var set : queue_set_t);
begin
  for o : requester_t do
    for q : position_t do
      set[o][q] := false;
    end;
  end;
end;

procedure clear_entry(r : requester_t; p : position_t);
begin
  entry[r][p].valid := false;
  undefine entry[r][p].write;
  undefine entry[r][p].line;
  undefine entry[r][p].version;
  clear_set(entry[r][p].hazard);
  clear_set(entry[r][p].older_queued);
  for i : flight_t do
    entry[r][p].older_flight[i] := false;
  end;
end;

-- REQUEST ACCEPTANCE

procedure enqueue();
var
  r : requester_t;
  p : position_t;
  l : line_t;
begin
  r := input_register.requester;
  if queue_count[r] = DEPTH then
    error "request enters a full queue";
  end;
  p := queue_count[r];
  l := input_register.line;
  entry[r][p].valid := true;
  entry[r][p].write := input_register.write;
  entry[r][p].line := l;
  clear_set(entry[r][p].hazard);
  clear_set(entry[r][p].older_queued);
  for o : requester_t do
    for q : position_t do
      if entry[o][q].valid & !(o = r & q = p) then
        entry[r][p].older_queued[o][q] := true;
        if entry[o][q].line = l & conflict(entry[o][q].write, entry[r][p].write) then
          entry[r][p].hazard[o][q] := true;
        end;
      end;
    end;
  end;
  for i : flight_t do
    entry[r][p].older_flight[i] := (i < flight_count);
  end;
  if entry[r][p].write then
    line_version[l] := (line_version[l] + 1) % VERSIONS;
  else
    outstanding[r] := outstanding[r] + 1;
  end;
  entry[r][p].version := line_version[l];
  queue_count[r] := queue_count[r] + 1;
  input_register.valid := false;
  undefine input_register.requester;
  undefine input_register.write;
  undefine input_register.line;
end;

procedure accept(r : requester_t; w : boolean; l : line_t);
begin
  input_register.valid := true;
  input_register.requester := r;
  input_register.write := w;
  input_register.line := l;
end;

ruleset r : requester_t; w : boolean; l : line_t do
  rule "accept request"
    !input_register.valid & ready_to_accept(r)
  ==>
  begin
    accept(r, w, l);
  end;

  -- req_ready is registered, so a request can enter the input register in
  -- the same cycle as the one before it moves into its queue.
  rule "accept request while enqueueing"
    input_register.valid & ready_to_accept(r)
  ==>
  begin
    enqueue();
    accept(r, w, l);
  end;
end;

rule "enqueue"
  input_register.valid
==>
begin
  enqueue();
end;

-- SLOT DECISION

ruleset r : requester_t; p : position_t do
  rule "grant"
    !grant_valid & entry_ready(r, p) & bank_ready()
    & (entry[r][p].write | return_count + return_reserved < RETURN_LINES)
  ==>
  begin
    grant_valid := true;
    grant_requester := r;
    grant_position := p;
    if !entry[r][p].write then
      return_reserved := return_reserved + 1;
    end;
  end;
end;

-- GRANT TAKEN BY THE INTAKE

rule "take grant"
  grant_valid
==>
var
  r : requester_t;
  p : position_t;
  t : flight_t;
begin
  r := grant_requester;
  p := grant_position;
  if !entry[r][p].valid then
    error "grant to an empty entry";
  end;
  if !entry_ready(r, p) then
    error "grant to an entry that waits on a hazard";
  end;
  if flight_count = FLIGHT then
    error "grant with the sequencer full";
  end;

  t := flight_count;
  flight[t].requester := r;
  flight[t].write := entry[r][p].write;
  flight[t].line := entry[r][p].line;
  flight[t].version := entry[r][p].version;
  flight[t].activated := false;
  flight[t].older_queued := entry[r][p].older_queued;
  flight[t].older_flight := entry[r][p].older_flight;
  for i : flight_t do
    if i < flight_count then
      flight[i].older_flight[t] := flight[i].older_queued[r][p];
    end;
  end;
  for o : requester_t do
    for q : position_t do
      if entry[o][q].valid then
        entry[o][q].older_flight[t] := entry[o][q].older_queued[r][p];
      end;
    end;
  end;
  flight_count := flight_count + 1;

  for q : position_t do
    if q >= p & q < DEPTH - 1 then
      entry[r][q] := entry[r][q + 1];
    end;
  end;
  clear_entry(r, DEPTH - 1);
  for o : requester_t do
    for q : position_t do
      if entry[o][q].valid then
        compact_set(entry[o][q].hazard, r, p);
        compact_set(entry[o][q].older_queued, r, p);
      end;
    end;
  end;
  for i : flight_t do
    if i < flight_count then
      compact_set(flight[i].older_queued, r, p);
    end;
  end;
  queue_count[r] := queue_count[r] - 1;

  grant_valid := false;
  undefine grant_requester;
  undefine grant_position;
end;

-- DRAM COMMANDS

rule "ACT"
  flight_count > 0 & !flight[0].activated
==>
begin
  if bank_state != BANK_IDLE then
    error "ACT to an open bank";
  end;
  bank_state := BANK_ACTIVE;
  bank_line := flight[0].line;
  flight[0].activated := true;
end;

-- RD or WR and the second burst with auto-precharge, as one step. After a
-- WR every version of the line is counted again from the DRAM contents.
rule "CAS"
  flight_count > 0 & flight[0].activated
==>
var
  head : flight_entry_t;
  n : return_t;
begin
  head := flight[0];
  if bank_state != BANK_ACTIVE then
    error "CAS to a closed bank";
  end;
  if bank_line != head.line then
    error "CAS to a bank open on another line";
  end;

  for o : requester_t do
    for q : position_t do
      if head.older_queued[o][q] then
        if entry[o][q].line = head.line & conflict(entry[o][q].write, head.write) then
          error "same-line CAS ahead of an older conflicting request";
        end;
      end;
    end;
  end;
  for i : flight_t do
    if i > 0 & i < flight_count then
      if head.older_flight[i] then
        if flight[i].line = head.line & conflict(flight[i].write, head.write) then
          error "same-line CAS ahead of an older conflicting request";
        end;
      end;
    end;
  end;

  if head.write then
    line_version[head.line] := rebase(line_version[head.line], head.version);
    for o : requester_t do
      for q : position_t do
        if entry[o][q].valid then
          if entry[o][q].line = head.line then
            entry[o][q].version := rebase(entry[o][q].version, head.version);
          end;
        end;
      end;
    end;
    for i : flight_t do
      if i > 0 & i < flight_count then
        if flight[i].line = head.line then
          flight[i].version := rebase(flight[i].version, head.version);
        end;
      end;
    end;
  else
    if return_reserved = 0 then
      error "RD without a reserved return line";
    end;
    n := return_count;
    return_fifo[n].requester := head.requester;
    return_fifo[n].correct := (head.version = 0);
    return_reserved := return_reserved - 1;
    return_count := return_count + 1;
  end;
  bank_state := BANK_IDLE;
  undefine bank_line;

  for i : flight_t do
    if i < FLIGHT - 1 then
      flight[i] := flight[i + 1];
    end;
  end;
  undefine flight[FLIGHT - 1];
  flight_count := flight_count - 1;
  for i : flight_t do
    if i < flight_count then
      pop_flight_set(flight[i].older_flight);
    end;
  end;
  for o : requester_t do
    for q : position_t do
      if entry[o][q].valid then
        pop_flight_set(entry[o][q].older_flight);
      end;
    end;
  end;
end;

-- RESPONSE

rule "response"
  return_count > 0
==>
var
  head : return_entry_t;
begin
  head := return_fifo[0];
  if outstanding[head.requester] = 0 then
    error "response to a requester with no read outstanding";
  end;
  if !head.correct then
    error "read returned data other than the latest write accepted before it";
  end;
  outstanding[head.requester] := outstanding[head.requester] - 1;
  for n : return_t do
    if n < RETURN_LINES - 1 then
      return_fifo[n] := return_fifo[n + 1];
    end;
  end;
  undefine return_fifo[RETURN_LINES - 1];
  return_count := return_count - 1;
end;

-- RESET

startstate "reset"
begin
  undefine input_register;
  input_register.valid := false;
  for r : requester_t do
    for p : position_t do
      clear_entry(r, p);
    end;
    queue_count[r] := 0;
    outstanding[r] := 0;
  end;
  grant_valid := false;
  undefine grant_requester;
  undefine grant_position;
  undefine flight;
  flight_count := 0;
  bank_state := BANK_IDLE;
  undefine bank_line;
  undefine return_fifo;
  return_count := 0;
  return_reserved := 0;
  for l : line_t do
    line_version[l] := 0;
  end;
end;

-- PROPERTIES

invariant "one write in flight per line"
  forall i : flight_t do
    forall j : flight_t do
      (i < j & j < flight_count)
      -> !(flight[i].write & flight[j].write & flight[i].line = flight[j].line)
    end
  end;

invariant "hazard masks name only older queued entries"
  forall r : requester_t do
    forall p : position_t do
      forall o : requester_t do
        forall q : position_t do
          (entry[r][p].valid & entry[r][p].hazard[o][q])
          -> (entry[o][q].valid & entry[r][p].older_queued[o][q])
        end
      end
    end
  end;

invariant "return lines never overbooked"
  return_count + return_reserved <= RETURN_LINES;

cover "read waits on an older write to its line from the other requester"
  exists r : requester_t do exists p : position_t do exists o : requester_t do exists q : position_t do
    o != r & entry[r][p].valid & !entry[r][p].write & entry[r][p].hazard[o][q]
  end end end end;

cover "write waits on an older read to its line"
  exists r : requester_t do exists p : position_t do exists o : requester_t do exists q : position_t do
    entry[r][p].valid & entry[r][p].write & entry[r][p].hazard[o][q] & !entry[o][q].write
  end end end end;

cover "younger entry granted ahead of an older one of its requester"
  grant_valid & grant_position = 1;

liveness "every accepted request completes"
  !input_register.valid & !grant_valid & flight_count = 0 & return_count = 0
  & forall r : requester_t do queue_count[r] = 0 & outstanding[r] = 0 end;
