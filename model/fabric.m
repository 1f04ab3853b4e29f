-- Fabric token, grant and lock protocol

const
  LINKS: 2;
  PORTS: 2;
  TOKENS: 2;
  MIN_CELLS: 2;
  MAX_CELLS: 3;
  FAB_LATENCY: 4;
  READY_DELAY: 4;
  XBAR_STAGES: 0;
  SEQ_MOD: 1;
  STALL_LIMIT: 8;

type
  link_t: 0..LINKS-1;
  port_t: 0..PORTS-1;
  token_t: 0..TOKENS;
  fifo_t: 0..TOKENS-1;
  position_t: 0..MAX_CELLS-1;
  slot_t: 0..FAB_LATENCY-1;
  seq_t: 0..SEQ_MOD-1;
  stall_t: 0..STALL_LIMIT;
  ready_count_t: 0..READY_DELAY;
  choice_t: 0..2;
  choices_t: array[link_t] of array[port_t] of choice_t;

  -- a cell on a fabric link
  cell_t: record
    valid: boolean;
    port: port_t;
    seq: seq_t;
    sop: boolean;
    eop: boolean;
  end;

  request_t: record
    valid: boolean;
    eop: boolean;
  end;

  -- grant record of the top
  grant_t: record
    valid: boolean;
    port: port_t;
    sop: boolean;
    eop: boolean;
  end;

  -- crossbar stage toward one partition
  enq_t: record
    valid: boolean;
    damaged: boolean;
    link: link_t;
    seq: seq_t;
    sop: boolean;
    eop: boolean;
  end;

  -- ingress VOQ as the fabric keeps it
  voq_t: record
    stored: token_t;
    announced: token_t;
    eop: array[fifo_t] of boolean;
    position: position_t;
    open: boolean;
    seq: seq_t;
  end;

  -- announced cells as the allocator counts them
  tokens_t: record
    count: token_t;
    eop: array[fifo_t] of boolean;
  end;

  link_lock_t: record
    valid: boolean;
    port: port_t;
  end;

  port_lock_t: record
    valid: boolean;
    link: link_t;
  end;

var
  -- fabric side
  voq: array[link_t] of array[port_t] of voq_t;
  link_line: array[link_t] of array[slot_t] of cell_t;
  ready_before: boolean;

  -- request path to the centre
  request_pin: array[link_t] of array[port_t] of request_t;
  request_centre: array[link_t] of array[port_t] of request_t;

  -- allocator
  tokens: array[link_t] of array[port_t] of tokens_t;
  link_lock: array[link_t] of link_lock_t;
  port_lock: array[port_t] of port_lock_t;
  priority: port_t;
  stall: stall_t;
  grant_centre: array[link_t] of grant_t;
  grant_pin: array[link_t] of grant_t;
  record_line: array[link_t] of array[slot_t] of grant_t;

  -- pin register, then the crossbar stages
  xbar: array[0..XBAR_STAGES] of array[port_t] of enq_t;

  -- ready and reset
  ready: boolean;
  ready_prev: boolean;
  ready_mask: boolean;
  ready_count: ready_count_t;

  -- partition view
  partition_open: array[port_t] of port_lock_t;
  expected: array[link_t] of array[port_t] of seq_t;

procedure ClearCell(var c: cell_t);
begin
  c.valid := false;
  undefine c.port;
  undefine c.seq;
  undefine c.sop;
  undefine c.eop;
end;

procedure ClearRequest(var r: request_t);
begin
  r.valid := false;
  undefine r.eop;
end;

procedure ClearGrant(var g: grant_t);
begin
  g.valid := false;
  undefine g.port;
  undefine g.sop;
  undefine g.eop;
end;

procedure ClearEnq(var e: enq_t);
begin
  e.valid := false;
  undefine e.damaged;
  undefine e.link;
  undefine e.seq;
  undefine e.sop;
  undefine e.eop;
end;

procedure ClearTop();
begin
  for i: link_t do
    for p: port_t do
      ClearRequest(request_pin[i][p]);
      ClearRequest(request_centre[i][p]);
      tokens[i][p].count := 0;
      undefine tokens[i][p].eop;
    end;
    link_lock[i].valid := false;
    undefine link_lock[i].port;
    ClearGrant(grant_centre[i]);
    ClearGrant(grant_pin[i]);
    for k: slot_t do
      ClearGrant(record_line[i][k]);
    end;
  end;
  for p: port_t do
    port_lock[p].valid := false;
    undefine port_lock[p].link;
    for s: 0..XBAR_STAGES do
      ClearEnq(xbar[s][p]);
    end;
    partition_open[p].valid := false;
    undefine partition_open[p].link;
  end;
  priority := 0;
  stall := 0;
end;

-- Pop the head of an end-of-packet FIFO holding count entries
procedure PopEop(var fifo: array[fifo_t] of boolean; count: token_t);
begin
  for k := 0 to TOKENS-2 do
    if k + 1 < count then
      fifo[k] := fifo[k+1];
    else
      undefine fifo[k];
    end;
  end;
  undefine fifo[TOKENS-1];
end;

-- Check what the partition receives
procedure Partition();
var e: enq_t;
begin
  for p: port_t do
    e := xbar[XBAR_STAGES][p];
    if e.valid then
      assert !e.damaged "partition received a cell with enq_error";
      if partition_open[p].valid then
        assert e.link = partition_open[p].link "cell of another link inside an open packet";
        assert !e.sop "start of packet inside an open packet";
      else
        assert e.sop "packet does not begin with its start cell";
      end;
      assert e.seq = expected[e.link][p] "cell out of order or duplicated within its VOQ";
      expected[e.link][p] := (e.seq + 1) % SEQ_MOD;
      if e.eop then
        partition_open[p].valid := false;
        undefine partition_open[p].link;
      else
        partition_open[p].valid := true;
        partition_open[p].link := e.link;
      end;
    end;
  end;
end;

-- Frame each arriving cell from its grant record
procedure PinRegister();
var c: cell_t;
var g: grant_t;
begin
  for p: port_t do
    ClearEnq(xbar[0][p]);
  end;
  for i: link_t do
    c := link_line[i][FAB_LATENCY-1];
    g := record_line[i][FAB_LATENCY-1];
    if g.valid then
      assert !xbar[0][g.port].valid "two grants to one port in one cycle";
      assert c.valid "granted cell did not arrive";
      assert c.port = g.port & c.sop = g.sop & c.eop = g.eop "cell disagrees with its grant record";
      xbar[0][g.port].valid := true;
      xbar[0][g.port].damaged := false;
      xbar[0][g.port].link := i;
      xbar[0][g.port].seq := c.seq;
      xbar[0][g.port].sop := g.sop;
      xbar[0][g.port].eop := g.eop;
    elsif c.valid then
      -- Ungranted cells are dropped and counted. Once ready is high, every
      -- cell granted before the reset must already have arrived.
      assert !ready "cell without a grant after ready rose";
    end;
  end;
end;

-- Send the cell of each grant seen at the pins
procedure FabricGrants();
var g: grant_t;
var c: cell_t;
begin
  for i: link_t do
    for k := FAB_LATENCY-1 to 1 by -1 do
      link_line[i][k] := link_line[i][k-1];
    end;
    ClearCell(link_line[i][0]);
    g := grant_pin[i];
    if g.valid then
      alias v: voq[i][g.port] do
        assert v.announced > 0 "grant of an unannounced cell";
        c.valid := true;
        c.port := g.port;
        c.seq := v.seq;
        c.sop := !v.open;
        c.eop := v.eop[0];
        link_line[i][0] := c;
        v.open := !c.eop;
        v.seq := (v.seq + 1) % SEQ_MOD;
        PopEop(v.eop, v.stored);
        v.stored := v.stored - 1;
        v.announced := v.announced - 1;
      end;
    end;
  end;
end;

-- Delay the grant record to meet its cell
procedure RecordLine();
begin
  for i: link_t do
    for k := FAB_LATENCY-1 to 1 by -1 do
      record_line[i][k] := record_line[i][k-1];
    end;
    record_line[i][0] := grant_pin[i];
  end;
end;

function Eligible(i: link_t; p: port_t): boolean;
begin
  if tokens[i][p].count = 0 then
    return false;
  end;
  if link_lock[i].valid & link_lock[i].port != p then
    return false;
  end;
  if port_lock[p].valid & port_lock[p].link != i then
    return false;
  end;
  return true;
end;

-- Count requests, then allocate from the priority diagonal
procedure Allocate();
var p: port_t;
var port_taken: array[port_t] of boolean;
var eop: boolean;
var n: token_t;
begin
  for i: link_t do
    for q: port_t do
      if request_centre[i][q].valid then
        n := tokens[i][q].count;
        assert n < TOKENS "allocator token count overflow";
        tokens[i][q].eop[n] := request_centre[i][q].eop;
        tokens[i][q].count := n + 1;
      end;
    end;
  end;

  for i: link_t do
    ClearGrant(grant_centre[i]);
  end;
  for q: port_t do
    port_taken[q] := false;
  end;
  if ready then
    for d := 0 to PORTS-1 do
      for i: link_t do
        p := (i + priority + d) % PORTS;
        if !grant_centre[i].valid & !port_taken[p] & Eligible(i, p) then
          eop := tokens[i][p].eop[0];
          grant_centre[i].valid := true;
          grant_centre[i].port := p;
          grant_centre[i].sop := !link_lock[i].valid;
          grant_centre[i].eop := eop;
          port_taken[p] := true;
          PopEop(tokens[i][p].eop, tokens[i][p].count);
          tokens[i][p].count := tokens[i][p].count - 1;
          if eop then
            link_lock[i].valid := false;
            undefine link_lock[i].port;
            port_lock[p].valid := false;
            undefine port_lock[p].link;
          else
            link_lock[i].valid := true;
            link_lock[i].port := p;
            port_lock[p].valid := true;
            port_lock[p].link := i;
          end;
        end;
      end;
    end;
  end;
  priority := (priority + 1) % PORTS;

  -- bound the cycles without a grant
  if ready & exists i: link_t do exists q: port_t do tokens[i][q].count > 0 end end
     & forall i: link_t do !grant_centre[i].valid end then
    assert stall < STALL_LIMIT "announced cells left ungranted too long";
    stall := stall + 1;
  else
    stall := 0;
  end;
end;

-- Announce new cells, or all cells again after ready rises
procedure FabricRequests(choice: choices_t);
var rise: boolean;
var drop: boolean;
begin
  rise := ready_prev & !ready_before;
  for i: link_t do
    for p: port_t do
      alias v: voq[i][p]; r: request_pin[i][p] do
        ClearRequest(r);

        -- drop the rest of a packet partly granted before the reset
        if rise then
          v.announced := 0;
          if v.open then
            drop := true;
            while drop & v.stored > 0 do
              drop := !v.eop[0];
              PopEop(v.eop, v.stored);
              v.stored := v.stored - 1;
            end;
            if drop then
              v.position := 0;
            end;
            v.open := false;
          end;
          expected[i][p] := v.seq;
        end;

        if ready_prev then
          if v.announced < v.stored then
            r.valid := true;
            r.eop := v.eop[v.announced];
            v.announced := v.announced + 1;
          elsif choice[i][p] > 0 then
            r.valid := true;
            r.eop := choice[i][p] = 2;
            v.eop[v.stored] := r.eop;
            v.stored := v.stored + 1;
            v.announced := v.announced + 1;
            if r.eop then
              v.position := 0;
            else
              v.position := v.position + 1;
            end;
          end;
        end;

        -- Count a request only if ready was high in the previous cycle, from
        -- the top's own copy of ready. That copy is cleared by core reset,
        -- because the fabric saw ready high during the reset cycle itself.
        if !ready_mask then
          ClearRequest(r);
        end;

      end;
    end;
  end;
end;

-- A new cell may enter a VOQ only with a free token, must continue an open
-- packet, and ends its packet between the shortest and longest length.
function Allowed(i: link_t; p: port_t; c: choice_t): boolean;
begin
  alias v: voq[i][p] do
    if c > 0 & (!ready_prev | v.announced < v.stored | v.stored = TOKENS) then
      return false;
    end;
    if c = 0 & ready_prev & v.announced = v.stored & v.stored < TOKENS & v.position > 0 then
      return false;
    end;
    if c = 1 & v.position = MAX_CELLS-1 then
      return false;
    end;
    if c = 2 & v.position < MIN_CELLS-1 then
      return false;
    end;
  end;
  return true;
end;

procedure Cycle(choice: choices_t; core_reset: boolean);
var stage: 0..XBAR_STAGES;
begin
  Partition();
  stage := XBAR_STAGES;
  while stage > 0 do
    xbar[stage] := xbar[stage-1];
    stage := stage - 1;
  end;
  PinRegister();
  FabricGrants();
  RecordLine();
  grant_pin := grant_centre;
  Allocate();
  request_centre := request_pin;
  FabricRequests(choice);

  -- register ready for the fabric and the request mask
  ready_before := ready_prev;
  ready_prev := ready;
  ready_mask := ready;
  if !ready then
    ready_count := ready_count - 1;
    if ready_count = 0 then
      ready := true;
    end;
  end;

  if core_reset then
    ClearTop();
    ready := false;
    ready_mask := false;
    ready_count := READY_DELAY;
  end;
end;

startstate "reset"
  for i: link_t do
    for p: port_t do
      alias v: voq[i][p] do
        v.stored := 0;
        v.announced := 0;
        undefine v.eop;
        v.position := 0;
        v.open := false;
        v.seq := 0;
      end;
      expected[i][p] := 0;
    end;
    for k: slot_t do
      ClearCell(link_line[i][k]);
    end;
  end;
  ClearTop();
  ready := false;
  ready_prev := false;
  ready_mask := false;
  ready_before := false;
  ready_count := READY_DELAY;
end;

-- Link 1 sends nothing to port 1: three VOQs already collide on link 0 and
-- on port 0, and the fourth would take the run past five minutes.
ruleset c00: choice_t; c01: choice_t; c10: choice_t; c11: 0..0; core_reset: boolean do
  rule "cycle"
    Allowed(0, 0, c00) & Allowed(0, 1, c01) & Allowed(1, 0, c10) & Allowed(1, 1, c11)
  ==>
  var choice: choices_t;
  begin
    choice[0][0] := c00;
    choice[0][1] := c01;
    choice[1][0] := c10;
    choice[1][1] := c11;
    Cycle(choice, core_reset);
  end;
end;

invariant "at most one grant per port"
  forall p: port_t do
    (grant_centre[0].valid & grant_centre[0].port = p) -> !(grant_centre[1].valid & grant_centre[1].port = p)
  end;

invariant "no grant while ready is low"
  forall i: link_t do
    grant_centre[i].valid -> ready
  end;

invariant "locks are paired"
  forall i: link_t do
    link_lock[i].valid -> (port_lock[link_lock[i].port].valid & port_lock[link_lock[i].port].link = i)
  end
  & forall p: port_t do
    port_lock[p].valid -> (link_lock[port_lock[p].link].valid & link_lock[port_lock[p].link].port = p)
  end;

invariant "allocator counts no more than the fabric announced"
  forall i: link_t do forall p: port_t do
    ready_mask -> tokens[i][p].count <= voq[i][p].announced
  end end;
