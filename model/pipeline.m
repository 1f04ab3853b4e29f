-- Partition enqueue and dequeue pipeline

const
  BANKS: 2;
  SLOTS: 3;
  CLASSES: 2;
  DESCRIPTORS: 4;
  DESC_BANKS: 2;
  MAX_CELLS: 3;
  SEQ_MOD: 2;
  DRAIN_LIMIT: 16;

type
  bank_t: 0..BANKS-1;
  index_t: 0..SLOTS-1;
  desc_t: 0..DESCRIPTORS-1;
  class_t: 0..CLASSES-1;
  seq_t: 0..SEQ_MOD-1;
  length_t: 1..MAX_CELLS;
  declared_t: 2..MAX_CELLS;
  count_t: 0..MAX_CELLS;
  free_count_t: 0..BANKS*SLOTS;
  drain_t: 0..DRAIN_LIMIT;

  address_t: record
    bank: bank_t;
    index: index_t;
  end;

  -- cell data is a tag naming the packet and the cell's place in it
  tag_t: record
    class: class_t;
    seq: seq_t;
    index: 0..MAX_CELLS-1;
  end;

  descriptor_t: record
    next: desc_t;
    head: address_t;
    length: length_t;
    discard: boolean;
  end;

  assembly_state_t: enum { IDLE, WRITING, DROPPING };

  assembly_t: record
    state: assembly_state_t;
    class: class_t;
    admitted: length_t;
    written: count_t;
    received: count_t;
    first: address_t;
    previous: address_t;
    discard: boolean;
    seq: seq_t;
  end;

  pending_t: record
    valid: boolean;
    cell: address_t;
    next: address_t;
  end;

  holding_t: record
    valid: boolean;
    desc: desc_t;
    value: descriptor_t;
  end;

  descriptor_read_t: record
    valid: boolean;
    class: class_t;
    desc: desc_t;
    value: descriptor_t;
  end;

  packet_t: record
    valid: boolean;
    class: class_t;
    seq: seq_t;
    value: descriptor_t;
  end;

  cell_read_t: record
    valid: boolean;
    cell: address_t;
    remaining: length_t;
    index: 0..MAX_CELLS-1;
    discard: boolean;
    class: class_t;
    seq: seq_t;
  end;

var
  -- memories and free lists
  free: array[bank_t] of array[index_t] of boolean;
  data: array[bank_t] of array[index_t] of tag_t;
  link: array[bank_t] of array[index_t] of address_t;
  desc_free: array[desc_t] of boolean;
  desc: array[desc_t] of descriptor_t;

  -- class heads and pre-allocated tails
  head: array[class_t] of desc_t;
  tail: array[class_t] of desc_t;

  -- enqueue
  assembly: assembly_t;
  pending: pending_t;
  holding: holding_t;

  -- dequeue
  read_issued: boolean;
  descriptor_read: descriptor_read_t;
  next_packet: packet_t;
  cell_read: cell_read_t;

  -- ownership and order, not part of the design
  owned: array[bank_t] of array[index_t] of boolean;
  desc_owned: array[desc_t] of boolean;
  enq_seq: array[class_t] of seq_t;
  deq_seq: array[class_t] of seq_t;
  drain: drain_t;

function BankFree(b: bank_t): free_count_t;
var n: free_count_t;
begin
  n := 0;
  for j: index_t do
    if free[b][j] then
      n := n + 1;
    end;
  end;
  return n;
end;

function FreeDescriptors(): 0..DESCRIPTORS;
var n: 0..DESCRIPTORS;
begin
  n := 0;
  for d: desc_t do
    if desc_free[d] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Check that a packet fits outside the bank with the most free slots
function Fits(length: length_t): boolean;
var total: free_count_t;
var most: free_count_t;
begin
  total := 0;
  most := 0;
  for b: bank_t do
    total := total + BankFree(b);
    if BankFree(b) > most then
      most := BankFree(b);
    end;
  end;
  return length <= total - most;
end;

function PortDrained(): boolean;
begin
  return assembly.state = IDLE & !pending.valid & !holding.valid
    & !descriptor_read.valid & !next_packet.valid & !cell_read.valid
    & forall c: class_t do head[c] = tail[c] end;
end;

procedure ClearAssembly();
begin
  assembly.state := IDLE;
  undefine assembly.class;
  undefine assembly.admitted;
  undefine assembly.written;
  undefine assembly.received;
  undefine assembly.first;
  undefine assembly.previous;
  undefine assembly.discard;
  undefine assembly.seq;
end;

procedure FreeCell(a: address_t);
begin
  assert !free[a.bank][a.index] "cell slot freed twice";
  assert owned[a.bank][a.index] "freed cell slot has no owner";
  free[a.bank][a.index] := true;
  owned[a.bank][a.index] := false;
  undefine data[a.bank][a.index];
  undefine link[a.bank][a.index];
end;

procedure FreeDescriptor(d: desc_t);
begin
  assert !desc_free[d] "descriptor freed twice";
  assert desc_owned[d] "freed descriptor has no owner";
  desc_free[d] := true;
  desc_owned[d] := false;
  undefine desc[d];
end;

-- Write a cell into the bank with the most free slots that is not being read
procedure WriteCell(read_bank_valid: boolean; read_bank: bank_t; tag: tag_t; var cell: address_t);
var best_valid: boolean;
var best: bank_t;
var found: boolean;
begin
  best_valid := false;
  for b: bank_t do
    if !(read_bank_valid & b = read_bank) & BankFree(b) > 0 then
      if !best_valid then
        best := b;
        best_valid := true;
      elsif BankFree(b) > BankFree(best) then
        best := b;
      end;
    end;
  end;
  assert best_valid "no writable bank for an admitted cell";

  found := false;
  for j: index_t do
    if !found & free[best][j] then
      cell.bank := best;
      cell.index := j;
      found := true;
    end;
  end;

  assert !owned[cell.bank][cell.index] "cell slot given to two owners";
  free[cell.bank][cell.index] := false;
  owned[cell.bank][cell.index] := true;
  data[cell.bank][cell.index] := tag;
end;

-- Write the previous cell's link, through the pending register on a conflict
procedure WriteLink(source: address_t; target: address_t; read_bank_valid: boolean; read_bank: bank_t;
                    drained_valid: boolean; drained_bank: bank_t);
begin
  if read_bank_valid & source.bank = read_bank then
    assert !pending.valid "link write meets a full pending register";
    pending.valid := true;
    pending.cell := source;
    pending.next := target;
  else
    assert !(drained_valid & drained_bank = source.bank) "two link writes to one link RAM in one cycle";
    link[source.bank][source.index] := target;
  end;
end;

-- Fill the class's tail descriptor and allocate the next one
procedure EndPacket(desc_read_valid: boolean; desc_read_bank: 0..DESC_BANKS-1;
                    desc_drained_valid: boolean; desc_drained_bank: 0..DESC_BANKS-1);
var fresh: desc_t;
var found: boolean;
var value: descriptor_t;
var target: desc_t;
begin
  found := false;
  for d: desc_t do
    if !found & desc_free[d] then
      fresh := d;
      found := true;
    end;
  end;
  assert found "no free descriptor at end of packet";
  assert !desc_owned[fresh] "descriptor given to two owners";
  desc_free[fresh] := false;
  desc_owned[fresh] := true;

  target := tail[assembly.class];
  value.next := fresh;
  value.head := assembly.first;
  value.length := assembly.written;
  value.discard := assembly.discard;

  if desc_read_valid & target % DESC_BANKS = desc_read_bank then
    assert !holding.valid "descriptor write meets a full holding register";
    holding.valid := true;
    holding.desc := target;
    holding.value := value;
  else
    assert !(desc_drained_valid & desc_drained_bank = target % DESC_BANKS) "two descriptor writes to one bank in one cycle";
    desc[target] := value;
  end;

  tail[assembly.class] := fresh;
  ClearAssembly();
end;

procedure Cycle(in_valid: boolean; in_class: class_t; in_length: length_t; in_error: boolean;
                in_eop: boolean; mac_ready: boolean; pick: class_t);
var read_valid: boolean;
var read_bank: bank_t;
var freed_cell_valid: boolean;
var freed_cell: address_t;
var next_cell: address_t;
var drained_valid: boolean;
var drained_bank: bank_t;
var desc_read_valid: boolean;
var desc_read_bank: 0..DESC_BANKS-1;
var desc_drained_valid: boolean;
var desc_drained_bank: 0..DESC_BANKS-1;
var freed_desc_valid: boolean;
var freed_desc: desc_t;
var reload: boolean;
var tag: tag_t;
var cell: address_t;
var value: descriptor_t;
var next_read: descriptor_read_t;
var took_next: boolean;
begin
  -- Reload only when the dequeue pipeline and the input register are empty
  -- too. The class queues alone are empty while the read stage still holds
  -- the last packet, and a start cell is written in the cycle it arrives.
  reload := assembly.state = IDLE & !pending.valid & !in_valid
    & !descriptor_read.valid & !next_packet.valid & !cell_read.valid
    & forall c: class_t do head[c] = tail[c] end;

  -- read one cell
  read_valid := cell_read.valid & mac_ready;
  freed_cell_valid := false;
  took_next := false;
  if read_valid then
    alias r: cell_read do
      read_bank := r.cell.bank;
      assert owned[r.cell.bank][r.cell.index] "read of a cell slot that has no owner";
      tag := data[r.cell.bank][r.cell.index];
      -- the tag's class and number also give the order within the class
      assert tag.class = r.class & tag.seq = r.seq & tag.index = r.index "cell read is not the cell written";
      freed_cell_valid := true;
      freed_cell := r.cell;
      if r.remaining > 1 then
        if pending.valid & pending.cell = r.cell then
          next_cell := pending.next;
        else
          next_cell := link[r.cell.bank][r.cell.index];
        end;
        r.cell := next_cell;
        r.remaining := r.remaining - 1;
        r.index := r.index + 1;
      else
        r.valid := false;
        undefine r.cell;
        undefine r.remaining;
        undefine r.index;
        undefine r.discard;
        undefine r.class;
        undefine r.seq;
      end;
    end;
  end;

  -- drain the pending link write unless its link RAM is read
  drained_valid := false;
  if pending.valid & !(read_valid & pending.cell.bank = read_bank) then
    link[pending.cell.bank][pending.cell.index] := pending.next;
    drained_valid := true;
    drained_bank := pending.cell.bank;
    pending.valid := false;
    undefine pending.cell;
    undefine pending.next;
  end;

  -- take the descriptor read of the previous cycle
  freed_desc_valid := false;
  if descriptor_read.valid then
    alias dr: descriptor_read do
      value := dr.value;
      head[dr.class] := value.next;
      freed_desc_valid := true;
      freed_desc := dr.desc;
      assert !next_packet.valid "next-packet register overrun";
      next_packet.valid := true;
      next_packet.class := dr.class;
      next_packet.seq := deq_seq[dr.class];
      next_packet.value := value;
      deq_seq[dr.class] := (deq_seq[dr.class] + 1) % SEQ_MOD;
    end;
  end;

  -- issue at most one descriptor read every second cycle
  desc_read_valid := false;
  next_read.valid := false;
  if !read_issued & !descriptor_read.valid & !next_packet.valid & head[pick] != tail[pick] then
    desc_read_valid := true;
    desc_read_bank := head[pick] % DESC_BANKS;
    next_read.valid := true;
    next_read.class := pick;
    next_read.desc := head[pick];
    if holding.valid & holding.desc = head[pick] then
      next_read.value := holding.value;
    else
      assert !isundefined(desc[head[pick]].next) "read of a descriptor that was never written";
      next_read.value := desc[head[pick]];
    end;
  end;

  -- drain the holding register unless its bank is read
  desc_drained_valid := false;
  if holding.valid & !(desc_read_valid & holding.desc % DESC_BANKS = desc_read_bank) then
    desc[holding.desc] := holding.value;
    desc_drained_valid := true;
    desc_drained_bank := holding.desc % DESC_BANKS;
    holding.valid := false;
    undefine holding.desc;
    undefine holding.value;
  end;

  -- enqueue the cell in the input register
  if in_valid then
    switch assembly.state
    case IDLE:
      if in_error | FreeDescriptors() = 0 | !Fits(in_length) then
        if !in_eop then
          ClearAssembly();
          assembly.state := DROPPING;
          assembly.received := 1;
        end;
      else
        tag.class := in_class;
        tag.seq := enq_seq[in_class];
        tag.index := 0;
        WriteCell(read_valid, read_bank, tag, cell);
        assembly.state := WRITING;
        assembly.class := in_class;
        assembly.admitted := in_length;
        assembly.written := 1;
        assembly.received := 1;
        assembly.first := cell;
        assembly.previous := cell;
        assembly.discard := false;
        assembly.seq := enq_seq[in_class];
        enq_seq[in_class] := (enq_seq[in_class] + 1) % SEQ_MOD;
        if in_eop then
          if in_length != 1 then
            assembly.discard := true;
          end;
          EndPacket(desc_read_valid, desc_read_bank, desc_drained_valid, desc_drained_bank);
        end;
      end;
    case WRITING:
      assembly.received := assembly.received + 1;
      if in_error then
        assembly.discard := true;
      end;
      if assembly.written < assembly.admitted then
        tag.class := assembly.class;
        tag.seq := assembly.seq;
        tag.index := assembly.written;
        WriteCell(read_valid, read_bank, tag, cell);
        WriteLink(assembly.previous, cell, read_valid, read_bank, drained_valid, drained_bank);
        assembly.previous := cell;
        assembly.written := assembly.written + 1;
      else
        assembly.discard := true;
      end;
      if in_eop then
        if assembly.received != assembly.admitted then
          assembly.discard := true;
        end;
        EndPacket(desc_read_valid, desc_read_bank, desc_drained_valid, desc_drained_bank);
      end;
    case DROPPING:
      assembly.received := assembly.received + 1;
      if in_eop then
        ClearAssembly();
      end;
    end;
  end;

  -- apply frees, load the read stage, reload
  if freed_cell_valid then
    FreeCell(freed_cell);
  end;
  if freed_desc_valid then
    FreeDescriptor(freed_desc);
  end;
  descriptor_read := next_read;
  read_issued := desc_read_valid;

  if !cell_read.valid & next_packet.valid then
    alias r: cell_read; v: next_packet.value do
      r.valid := true;
      r.cell := v.head;
      r.remaining := v.length;
      r.index := 0;
      r.discard := v.discard;
      r.class := next_packet.class;
      r.seq := next_packet.seq;
    end;
    next_packet.valid := false;
    undefine next_packet.class;
    undefine next_packet.seq;
    undefine next_packet.value;
  end;

  if reload then
    for b: bank_t do
      for j: index_t do
        assert !owned[b][j] "bitmap reload frees a live cell";
        free[b][j] := true;
        undefine data[b][j];
        undefine link[b][j];
      end;
    end;
  end;
end;

startstate "reset"
  for b: bank_t do
    for j: index_t do
      free[b][j] := true;
      owned[b][j] := false;
    end;
  end;
  undefine data;
  undefine link;
  undefine desc;
  for d: desc_t do
    desc_free[d] := d >= CLASSES;
    desc_owned[d] := d < CLASSES;
  end;
  for c: class_t do
    head[c] := c;
    tail[c] := c;
    enq_seq[c] := 0;
    deq_seq[c] := 0;
  end;
  drain := 0;
  ClearAssembly();
  pending.valid := false;
  undefine pending.cell;
  undefine pending.next;
  holding.valid := false;
  undefine holding.desc;
  undefine holding.value;
  read_issued := false;
  descriptor_read.valid := false;
  undefine descriptor_read.class;
  undefine descriptor_read.desc;
  undefine descriptor_read.value;
  next_packet.valid := false;
  undefine next_packet.class;
  undefine next_packet.seq;
  undefine next_packet.value;
  cell_read.valid := false;
  undefine cell_read.cell;
  undefine cell_read.remaining;
  undefine cell_read.index;
  undefine cell_read.discard;
  undefine cell_read.class;
  undefine cell_read.seq;
end;

-- Cells arrive framed by the top: a start cell when no packet is open, and
-- at most MAX_CELLS cells in a packet. A start cell carries class and length.
-- The scheduler may pick any class that holds a packet.
ruleset in_valid: boolean; in_class: class_t; in_length: declared_t; in_error: boolean;
        in_eop: boolean; mac_ready: boolean; pick: class_t do
  rule "cycle"
    (in_valid | (in_class = 0 & in_length = 2 & !in_error & !in_eop))
    & ((in_valid & assembly.state != IDLE) -> (in_class = 0 & in_length = 2))
    & ((in_valid & assembly.state != IDLE & assembly.received = MAX_CELLS - 1) -> in_eop)
    & ((head[pick] = tail[pick]) -> forall c: class_t do head[c] = tail[c] end)
  ==>
  begin
    Cycle(in_valid, in_class, in_length, in_error, in_eop, mac_ready, pick);

    -- bound the cycles needed to drain the port
    if !in_valid & mac_ready & assembly.state = IDLE & !PortDrained() then
      assert drain < DRAIN_LIMIT "port does not drain";
      drain := drain + 1;
    else
      drain := 0;
    end;
  end;
end;

invariant "at most one pending link write and no stale pending entry"
  pending.valid -> owned[pending.cell.bank][pending.cell.index];

invariant "drained port holds nothing"
  PortDrained() ->
    (forall b: bank_t do forall j: index_t do !owned[b][j] end end
     & FreeDescriptors() = DESCRIPTORS - CLASSES);

invariant "every free descriptor is unowned"
  forall d: desc_t do desc_free[d] -> !desc_owned[d] end;

invariant "every free cell slot is unowned"
  forall b: bank_t do forall j: index_t do free[b][j] -> !owned[b][j] end end;
