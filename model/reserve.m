-- Allocator reservations

const
  LINKS: 4;
  PORTS: 1;
  VOQS: LINKS * PORTS;
  MIN_CELLS: 1;
  MAX_CELLS: 3;
  -- (MAX_CELLS - MIN_CELLS + 1) to the power PORTS
  LENGTH_CHOICES: 3;
  AGE_LIMIT: 1;
  POINTER_STOPS: true;

  -- Wait bound for this size: passes, the pointer's round, the VOQ's own
  -- stop and the packets in progress. It counts cycles from the first cycle
  -- in which a VOQ holds a cell outside a lock to its start grant.
  WAIT_BOUND: AGE_LIMIT * (2 * MAX_CELLS - 1) + 1 + (VOQS - 1) * (MAX_CELLS + 3)
              + MAX_CELLS + MAX_CELLS;

type
  link_t: 0..LINKS-1;
  port_t: 0..PORTS-1;
  voq_t: 0..VOQS-1;
  lengths_t: 0..LENGTH_CHOICES-1;
  length_t: MIN_CELLS..MAX_CELLS;
  left_t: 0..MAX_CELLS-1;
  age_t: 0..AGE_LIMIT;
  wait_t: 0..WAIT_BOUND+1;
  started_t: 0..PORTS;
  arrival_t: 0..VOQS;
  flags_t: array[voq_t] of boolean;

var
  -- fabric side: a packet announced at the head of each VOQ
  head: flags_t;

  -- allocator locks, grant record and reservation state
  lock_left: array[link_t] of left_t;
  lock_port: array[link_t] of port_t;
  started: array[link_t] of started_t;
  age: array[voq_t] of age_t;
  reserved: flags_t;
  reserved_link: array[link_t] of boolean;
  reserved_port: array[port_t] of boolean;
  pointer: voq_t;

  -- cycles each VOQ has waited for its start grant
  wait: array[voq_t] of wait_t;

function LinkOf(v: voq_t): link_t;
begin
  return v / PORTS;
end;

function PortOf(v: voq_t): port_t;
begin
  return v % PORTS;
end;

function Locked(v: voq_t): boolean;
begin
  return lock_left[LinkOf(v)] > 0 & lock_port[LinkOf(v)] = PortOf(v);
end;

-- Length of a packet started on port p, one digit of the choice
function Length(lengths: lengths_t; p: port_t): length_t;
var rest: lengths_t;
var digit: 0..MAX_CELLS-MIN_CELLS;
begin
  rest := lengths;
  for q: port_t do
    if q = p then
      digit := rest % (MAX_CELLS - MIN_CELLS + 1);
    end;
    rest := rest / (MAX_CELLS - MIN_CELLS + 1);
  end;
  return MIN_CELLS + digit;
end;

procedure Cycle(arrival: arrival_t; first: voq_t; lengths: lengths_t);
var locked: flags_t;
var waiting: flags_t;
var eligible: flags_t;
var granted: flags_t;
var urgent: flags_t;
var sop_record: flags_t;
var pass: flags_t;
var link_locked: array[link_t] of boolean;
var port_locked: array[port_t] of boolean;
var port_started: array[port_t] of boolean;
var link_free: array[link_t] of boolean;
var port_free: array[port_t] of boolean;
var reserve_set: boolean;
var held: flags_t;
var hold: boolean;
var v: voq_t;
var i: link_t;
var p: port_t;
var length: length_t;
begin
  -- announce a new packet at one VOQ
  if arrival > 0 then
    head[arrival - 1] := true;
  end;

  -- find the links and ports locked and started
  for i2: link_t do
    link_locked[i2] := lock_left[i2] > 0;
    link_free[i2] := true;
  end;
  for p2: port_t do
    port_locked[p2] := false;
    port_started[p2] := false;
    port_free[p2] := true;
  end;
  for i2: link_t do
    if lock_left[i2] > 0 then
      port_locked[lock_port[i2]] := true;
    end;
    if started[i2] != PORTS then
      port_started[started[i2]] := true;
    end;
  end;
  for k: voq_t do
    locked[k] := lock_left[LinkOf(k)] > 0 & lock_port[LinkOf(k)] = PortOf(k);
  end;

  -- A packet in progress is granted every cycle, because the fabric keeps
  -- announcing its cells. Other VOQs need a free link and port and no
  -- reservation of another VOQ on either, as the registered link and port
  -- ORs show it.
  for k: voq_t do
    i := LinkOf(k);
    p := PortOf(k);
    waiting[k] := head[k] & !locked[k];
    eligible[k] := locked[k]
                   | (waiting[k] & !link_locked[i] & !port_locked[p]
                      & (reserved[k] | !(reserved_link[i] | reserved_port[p])));
    granted[k] := false;
  end;

  -- match greedily from the chosen first VOQ, which gives a maximal match
  for n := 0 to VOQS-1 do
    v := (first + n) % VOQS;
    if eligible[v] & link_free[LinkOf(v)] & port_free[PortOf(v)] then
      granted[v] := true;
      link_free[LinkOf(v)] := false;
      port_free[PortOf(v)] := false;
    end;
  end;

  -- count passes from the grant record of the last cycle
  for k: voq_t do
    i := LinkOf(k);
    p := PortOf(k);
    urgent[k] := age[k] = AGE_LIMIT;
    sop_record[k] := started[i] = p;
    pass[k] := (started[i] != PORTS | port_started[p]) & !sop_record[k] & waiting[k];
  end;

  -- Reserve at the pointer from registers only. The pointer stays at an
  -- urgent VOQ until the reservation register shows it.
  v := pointer;
  reserve_set := urgent[v] & waiting[v] & !sop_record[v]
                 & !reserved_link[LinkOf(v)] & !reserved_port[PortOf(v)];
  hold := POINTER_STOPS & urgent[v] & !reserved[v];

  -- update ages and waits
  for k: voq_t do
    if sop_record[k] then
      age[k] := 0;
    elsif pass[k] & !urgent[k] then
      age[k] := age[k] + 1;
    end;
    if waiting[k] & !granted[k] then
      wait[k] := wait[k] + 1;
    else
      wait[k] := 0;
    end;
  end;

  -- End reservations with the grant, or with no cell outside a lock. The
  -- link and port ORs are taken before the grant, so they lag it a cycle.
  for i2: link_t do
    reserved_link[i2] := false;
  end;
  for p2: port_t do
    reserved_port[p2] := false;
  end;
  for k: voq_t do
    held[k] := (reserved[k] | (reserve_set & k = pointer)) & waiting[k];
    reserved[k] := held[k] & !granted[k];
    if held[k] then
      reserved_link[LinkOf(k)] := true;
      reserved_port[PortOf(k)] := true;
    end;
  end;
  if !hold then
    pointer := (pointer + 1) % VOQS;
  end;

  -- record the start grants and count down the locks
  for i2: link_t do
    started[i2] := PORTS;
  end;
  for k: voq_t do
    i := LinkOf(k);
    p := PortOf(k);
    if granted[k] & locked[k] then
      lock_left[i] := lock_left[i] - 1;
      if lock_left[i] = 0 then
        lock_port[i] := 0;
      end;
    elsif granted[k] then
      started[i] := p;
      length := Length(lengths, p);
      if length > 1 then
        lock_left[i] := length - 1;
        lock_port[i] := p;
      end;
      head[k] := false;
    end;
  end;
end;

-- Take a length choice only for a port that can start a packet in this
-- cycle, so that fewer rule instances reach the same state.
function Useful(arrival: arrival_t; lengths: lengths_t): boolean;
var open: boolean;
begin
  for p: port_t do
    if Length(lengths, p) != MIN_CELLS then
      open := false;
      for i: link_t do
        if lock_left[i] > 0 & lock_port[i] = p then
          return false;
        end;
        if lock_left[i] = 0 & (head[i * PORTS + p] | arrival = i * PORTS + p + 1) then
          open := true;
        end;
      end;
      if !open then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate "reset"
var choices: 0..LENGTH_CHOICES * (MAX_CELLS - MIN_CELLS + 1);
begin
  choices := 1;
  for p: port_t do
    choices := choices * (MAX_CELLS - MIN_CELLS + 1);
  end;
  assert choices = LENGTH_CHOICES "LENGTH_CHOICES does not match the ports and lengths";

  for k: voq_t do
    head[k] := false;
    age[k] := 0;
    reserved[k] := false;
    wait[k] := 0;
  end;
  for i: link_t do
    lock_left[i] := 0;
    lock_port[i] := 0;
    started[i] := PORTS;
    reserved_link[i] := false;
  end;
  for p: port_t do
    reserved_port[p] := false;
  end;
  pointer := 0;
end;

-- One VOQ at most receives a packet in a cycle, and only when none waits at
-- its head.
ruleset arrival: arrival_t; first: voq_t; lengths: lengths_t do
  rule "cycle"
    (arrival = 0 | !head[arrival - 1]) & Useful(arrival, lengths)
  ==>
  begin
    Cycle(arrival, first, lengths);
  end;
end;

invariant "a reserved VOQ holds a cell outside a lock"
  forall k: voq_t do
    reserved[k] -> (head[k] & !Locked(k))
  end;

invariant "a reserved VOQ's link and port are marked reserved"
  forall k: voq_t do
    reserved[k] -> (reserved_link[LinkOf(k)] & reserved_port[PortOf(k)])
  end;

invariant "at most one reservation per link"
  forall i: link_t do
    forall a: voq_t do forall b: voq_t do
      (reserved[a] & reserved[b] & LinkOf(a) = i & LinkOf(b) = i) -> a = b
    end end
  end;

invariant "at most one reservation per port"
  forall p: port_t do
    forall a: voq_t do forall b: voq_t do
      (reserved[a] & reserved[b] & PortOf(a) = p & PortOf(b) = p) -> a = b
    end end
  end;

invariant "every VOQ that holds a cell is granted within the bound"
  forall k: voq_t do
    wait[k] <= WAIT_BOUND
  end;
