-- FAULT selects a broken variant for the fault runs, 0 is the design:
-- 1 one rotation pointer for both phase types, 2 a read enqueued ahead of an
-- older write, 3 fixed bank order within a core, 4 wr_ready before a slot is
-- reserved, 5 slot release at the WRITE command, 6 slot release when a
-- descriptor leaves the SRAM, 7 READ without a free read buffer entry, 8 read
-- buffer entry not freed when the core takes the data, 9 slot of a READ never
-- released
const
  FAULT: 0;

  CORES: 2;
  BANKS_PER_CORE: 2;
  BANKS: 4;
  DEPTH: 2;
  PORT_QUEUE: 2;
  ENTRIES: 2;
  INFLIGHT: 3;
  QUOTA: 2;
  PHASE_SLOTS: 2;
  MAX_OPEN: 3;
  MAX_OPEN_OTHER: 1;
  WAIT_BOUND: 2;

type
  core_t: 0..CORES-1;
  local_bank_t: 0..BANKS_PER_CORE-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  position_t: 0..PORT_QUEUE-1;
  queue_count_t: 0..PORT_QUEUE;
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  inflight_t: 0..INFLIGHT-1;
  inflight_count_t: 0..INFLIGHT;
  open_t: 0..MAX_OPEN;
  beat_t: 0..1;
  data_t: boolean;

  phase_type_t: enum { READ_PHASE, WRITE_PHASE };
  phase_t: enum { PHASE_IDLE, PHASE_READ, PHASE_WRITE };

  -- data is a write's data or a read's expected data, ahead counts older
  -- requests to the same address that are not yet issued
  request_t: record
    write: boolean;
    bank: local_bank_t;
    data: data_t;
    ahead: open_t;
  end;

  stage_t: enum { STAGE_WAIT, STAGE_GRANTED, STAGE_DATA };

  port_entry_t: record
    request: request_t;
    stage: stage_t;
    slot: slot_t;
  end;

  port_t: record
    queue: array [position_t] of port_entry_t;
    count: queue_count_t;
  end;

  grant_t: record
    valid: boolean;
    bank: local_bank_t;
    slot: slot_t;
  end;

  descriptor_message_t: record
    full: boolean;
    bank: bank_t;
    slot: slot_t;
    request: request_t;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_RESERVED, SLOT_STORED, SLOT_HELD, SLOT_ISSUED };

  register_t: record
    valid: boolean;
    slot: slot_t;
    request: request_t;
  end;

  write_path_t: record
    busy: boolean;
    bank: bank_t;
    slot: slot_t;
    data: data_t;
  end;

  -- return_ahead counts older reads of the same core not yet returned
  read_t: record
    bank: bank_t;
    data: data_t;
    expected: data_t;
    return_ahead: open_t;
  end;

  inflight_entry_t: record
    core: core_t;
    entry: entry_t;
    read: read_t;
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_RESERVED, ENTRY_FILLED };

  read_buffer_t: record
    state: array [entry_t] of entry_state_t;
    read: array [entry_t] of read_t;
    fill_order: array [entry_t] of entry_t;
    filled: entry_count_t;
  end;

var
  port: array [core_t] of port_t;
  granted: array [core_t] of grant_t;

  reserved: array [bank_t] of fill_t;
  tail: array [bank_t] of slot_t;
  descriptor_write: descriptor_message_t;

  descriptor_ram: array [bank_t] of array [slot_t] of request_t;
  write_ram: array [bank_t] of array [slot_t] of array [beat_t] of data_t;
  slot_state: array [bank_t] of array [slot_t] of slot_state_t;

  head: array [bank_t] of register_t;
  next: array [bank_t] of register_t;
  read_index: array [bank_t] of slot_t;
  stored: array [bank_t] of fill_t;

  phase: phase_t;
  last_type: phase_type_t;
  pointer: array [phase_type_t] of core_t;
  used: array [core_t] of 0..QUOTA;
  slots_left: 0..PHASE_SLOTS;
  last_bank: array [core_t] of local_bank_t;
  start_eligible: array [bank_t] of boolean;
  waited: array [bank_t] of 0..WAIT_BOUND+1;

  write_path: write_path_t;
  inflight: array [inflight_t] of inflight_entry_t;
  inflight_count: inflight_count_t;
  read_buffer: array [core_t] of read_buffer_t;

  dram: array [bank_t] of data_t;
  shadow: array [bank_t] of data_t;
  unissued: array [bank_t] of open_t;
  pending: array [bank_t] of open_t;
  open: array [core_t] of open_t;

function bank_of(core: core_t; local_bank: local_bank_t): bank_t;
begin
  return core * BANKS_PER_CORE + local_bank;
end;

function core_of(bank: bank_t): core_t;
begin
  return bank / BANKS_PER_CORE;
end;

function entry_free(core: core_t): boolean;
begin
  return exists e: entry_t do read_buffer[core].state[e] = ENTRY_FREE endexists;
end;

function bank_ready(bank: bank_t; kind: phase_type_t): boolean;
begin
  if !head[bank].valid then
    return false;
  end;
  if kind = WRITE_PHASE then
    return head[bank].request.write;
  end;
  if head[bank].request.write then
    return false;
  end;
  return FAULT = 7 | entry_free(core_of(bank));
end;

function core_ready(core: core_t; kind: phase_type_t): boolean;
begin
  return exists b: local_bank_t do bank_ready(bank_of(core, b), kind) endexists;
end;

function any_ready(kind: phase_type_t): boolean;
begin
  return exists c: core_t do core_ready(c, kind) endexists;
end;

function phase_type(): phase_type_t;
begin
  if phase = PHASE_READ then
    return READ_PHASE;
  end;
  return WRITE_PHASE;
end;

function pointer_type(kind: phase_type_t): phase_type_t;
begin
  if FAULT = 1 then
    return READ_PHASE;
  end;
  return kind;
end;

function may_issue(core: core_t; kind: phase_type_t): boolean;
begin
  return used[core] < QUOTA & core_ready(core, kind);
end;

-- order bookkeeping

procedure issue_older(var request: request_t; bank: local_bank_t);
begin
  if request.bank = bank then
    assert request.ahead > 0 "request issued ahead of an older request to the same address";
    request.ahead := request.ahead - 1;
  end;
end;

procedure pass_issue(bank: bank_t);
var core: core_t; local: local_bank_t;
begin
  core := core_of(bank);
  local := bank % BANKS_PER_CORE;
  for p: position_t do
    if p < port[core].count then
      issue_older(port[core].queue[p].request, local);
    end;
  endfor;
  for s: slot_t do
    if slot_state[bank][s] = SLOT_STORED then
      issue_older(descriptor_ram[bank][s], local);
    end;
  endfor;
  if descriptor_write.full & descriptor_write.bank = bank then
    issue_older(descriptor_write.request, local);
  end;
  if head[bank].valid then
    issue_older(head[bank].request, local);
  end;
  if next[bank].valid then
    issue_older(next[bank].request, local);
  end;
end;

procedure return_older(var read: read_t);
begin
  assert read.return_ahead > 0 "reads of one core returned out of order";
  read.return_ahead := read.return_ahead - 1;
end;

procedure pass_return(core: core_t);
begin
  for i: inflight_t do
    if i < inflight_count & inflight[i].core = core then
      return_older(inflight[i].read);
    end;
  endfor;
  for e: entry_t do
    if read_buffer[core].state[e] = ENTRY_FILLED then
      return_older(read_buffer[core].read[e]);
    end;
  endfor;
end;

function reads_unreturned(core: core_t): open_t;
var count: open_t;
begin
  count := 0;
  for i: inflight_t do
    if i < inflight_count & inflight[i].core = core then
      count := count + 1;
    end;
  endfor;
  for e: entry_t do
    if read_buffer[core].state[e] = ENTRY_FILLED then
      count := count + 1;
    end;
  endfor;
  return count;
end;

-- data are symmetric, so an address without requests returns to false
procedure complete(bank: bank_t);
begin
  open[core_of(bank)] := open[core_of(bank)] - 1;
  pending[bank] := pending[bank] - 1;
  if pending[bank] = 0 then
    assert dram[bank] = shadow[bank] "memory does not hold the last write";
    dram[bank] := false;
    shadow[bank] := false;
  end;
end;

-- port queue, slots and heads

procedure pop_port(core: core_t; position: position_t);
begin
  for p: position_t do
    if p >= position & p + 1 < port[core].count then
      port[core].queue[p] := port[core].queue[p + 1];
    end;
  endfor;
  undefine port[core].queue[port[core].count - 1];
  port[core].count := port[core].count - 1;
end;

procedure reserve_slot(bank: bank_t; var slot: slot_t);
begin
  slot := tail[bank];
  assert slot_state[bank][slot] = SLOT_FREE "slot reserved while another request owns it";
  slot_state[bank][slot] := SLOT_RESERVED;
  reserved[bank] := reserved[bank] + 1;
  tail[bank] := (tail[bank] + 1) % DEPTH;
end;

procedure write_descriptor(bank: bank_t; slot: slot_t; request: request_t);
begin
  assert !descriptor_write.full "descriptor write while the last one is not taken";
  assert slot_state[bank][slot] = SLOT_RESERVED "descriptor written to a slot that is not reserved";
  slot_state[bank][slot] := SLOT_STORED;
  descriptor_ram[bank][slot] := request;
  descriptor_write.full := true;
  descriptor_write.bank := bank;
  descriptor_write.slot := slot;
  descriptor_write.request := request;
end;

procedure release_slot(bank: bank_t; slot: slot_t);
var oldest: slot_t;
begin
  assert reserved[bank] > 0 "slot release for a bank without reserved slots";
  oldest := (tail[bank] + DEPTH - reserved[bank]) % DEPTH;
  assert slot = oldest "slots released out of order";
  slot_state[bank][slot] := SLOT_FREE;
  undefine write_ram[bank][slot];
  reserved[bank] := reserved[bank] - 1;

  -- the queue is symmetric under rotation, so an empty one restarts at slot 0
  if reserved[bank] = 0 then
    tail[bank] := 0;
    read_index[bank] := 0;
  end;
end;

procedure place_in_head(bank: bank_t; slot: slot_t; request: request_t);
begin
  assert slot_state[bank][slot] = SLOT_STORED "descriptor moved to the head that is not stored";
  slot_state[bank][slot] := SLOT_HELD;
  if !head[bank].valid then
    head[bank].valid := true;
    head[bank].slot := slot;
    head[bank].request := request;
  else
    assert !next[bank].valid "descriptor moved to a full head";
    next[bank].valid := true;
    next[bank].slot := slot;
    next[bank].request := request;
  end;
  undefine descriptor_ram[bank][slot];
  read_index[bank] := (read_index[bank] + 1) % DEPTH;
  if FAULT = 6 then
    release_slot(bank, slot);
  end;
end;

startstate
begin
  for c: core_t do
    undefine port[c].queue;
    port[c].count := 0;
    granted[c].valid := false;
    undefine granted[c].bank;
    undefine granted[c].slot;
    used[c] := 0;
    last_bank[c] := 0;
    for e: entry_t do
      read_buffer[c].state[e] := ENTRY_FREE;
    endfor;
    undefine read_buffer[c].read;
    undefine read_buffer[c].fill_order;
    read_buffer[c].filled := 0;
    open[c] := 0;
  endfor;

  for b: bank_t do
    reserved[b] := 0;
    tail[b] := 0;
    undefine descriptor_ram[b];
    undefine write_ram[b];
    for s: slot_t do
      slot_state[b][s] := SLOT_FREE;
    endfor;
    head[b].valid := false;
    undefine head[b].slot;
    undefine head[b].request;
    next[b].valid := false;
    undefine next[b].slot;
    undefine next[b].request;
    read_index[b] := 0;
    stored[b] := 0;
    start_eligible[b] := false;
    waited[b] := 0;
    dram[b] := false;
    shadow[b] := false;
    unissued[b] := 0;
    pending[b] := 0;
  endfor;

  descriptor_write.full := false;
  undefine descriptor_write.bank;
  undefine descriptor_write.slot;
  undefine descriptor_write.request;

  phase := PHASE_IDLE;
  last_type := WRITE_PHASE;
  pointer[READ_PHASE] := 0;
  pointer[WRITE_PHASE] := 0;
  slots_left := 0;

  write_path.busy := false;
  undefine write_path.bank;
  undefine write_path.slot;
  undefine write_path.data;
  undefine inflight;
  inflight_count := 0;
end;

-- core requests, data tracked at one address only

ruleset c: core_t; b: local_bank_t; write: boolean; d: data_t do
  rule "core request"
    port[c].count < PORT_QUEUE
    & open[0] + open[1] < MAX_OPEN & (c = 0 | (b = 0 & open[c] < MAX_OPEN_OTHER))
    & (d = false | (write & c = 0 & b = 0))
  ==>
  var bank: bank_t;
  begin
    bank := bank_of(c, b);
    alias entry: port[c].queue[port[c].count] do
      entry.request.write := write;
      entry.request.bank := b;
      if write then
        entry.request.data := d;
        shadow[bank] := d;
      else
        entry.request.data := shadow[bank];
      end;
      entry.request.ahead := unissued[bank];
      entry.stage := STAGE_WAIT;
      undefine entry.slot;
    endalias;
    port[c].count := port[c].count + 1;
    unissued[bank] := unissued[bank] + 1;
    pending[bank] := pending[bank] + 1;
    open[c] := open[c] + 1;
  endrule;
endruleset;

-- enqueue, acting on the level that the port holds

ruleset c: core_t; p: position_t do
  rule "enqueue takes request"
    p < port[c].count & port[c].queue[p].stage = STAGE_WAIT
    & (p = 0 | (FAULT = 2 & !port[c].queue[p].request.write & port[c].queue[0].request.write))
    & !(FAULT = 4 & port[c].queue[p].request.write)
    & reserved[bank_of(c, port[c].queue[p].request.bank)] < DEPTH
    & (port[c].queue[p].request.write | !descriptor_write.full)
  ==>
  var bank: bank_t; slot: slot_t;
  begin
    alias entry: port[c].queue[p] do
      bank := bank_of(c, entry.request.bank);
      reserve_slot(bank, slot);
      if entry.request.write then
        -- slot_granted, seen by the port at its next edge
        assert !granted[c].valid "second write granted while one waits for data";
        granted[c].valid := true;
        granted[c].bank := entry.request.bank;
        granted[c].slot := slot;
        entry.stage := STAGE_GRANTED;
        entry.slot := slot;
      else
        write_descriptor(bank, slot, entry.request);
        pop_port(c, p);
      end;
    endalias;
  endrule;
endruleset;

ruleset c: core_t do
  rule "core sends write data"
    port[c].count > 0 & port[c].queue[0].stage = STAGE_GRANTED
  ==>
  var bank: bank_t; slot: slot_t;
  begin
    alias entry: port[c].queue[0] do
      bank := bank_of(c, entry.request.bank);
      slot := entry.slot;
      if FAULT = 4 then
        assert slot_state[bank][slot] = SLOT_FREE | slot_state[bank][slot] = SLOT_RESERVED
          "write data overwrites the data of a waiting write";
      else
        assert slot_state[bank][slot] = SLOT_RESERVED "write data into a slot that is not reserved";
      end;
      for beat: beat_t do
        write_ram[bank][slot][beat] := entry.request.data;
      endfor;
      entry.stage := STAGE_DATA;
    endalias;
  endrule;

  -- the faulty port raises wr_ready at the tail index it sees, without a reservation
  rule "port opens write data without a slot"
    FAULT = 4 & port[c].count > 0 & port[c].queue[0].stage = STAGE_WAIT
    & port[c].queue[0].request.write
  ==>
  begin
    port[c].queue[0].stage := STAGE_GRANTED;
    port[c].queue[0].slot := tail[bank_of(c, port[c].queue[0].request.bank)];
  endrule;

  rule "enqueue takes write data done"
    port[c].count > 0 & port[c].queue[0].stage = STAGE_DATA & !descriptor_write.full
    & (FAULT != 4 | reserved[bank_of(c, port[c].queue[0].request.bank)] < DEPTH)
  ==>
  var bank: bank_t; slot: slot_t;
  begin
    alias request: port[c].queue[0].request do
      bank := bank_of(c, request.bank);
      if FAULT = 4 then
        reserve_slot(bank, slot);
      else
        assert granted[c].valid & granted[c].bank = request.bank "write data done without a grant";
        slot := granted[c].slot;
      end;
      write_descriptor(bank, slot, request);
    endalias;
    granted[c].valid := false;
    undefine granted[c].bank;
    undefine granted[c].slot;
    pop_port(c, 0);
  endrule;
endruleset;

-- bank heads

rule "heads take descriptor write"
  descriptor_write.full
==>
var bank: bank_t; slot: slot_t;
begin
  bank := descriptor_write.bank;
  slot := descriptor_write.slot;
  assert slot = (read_index[bank] + stored[bank]) % DEPTH "descriptor written out of slot order";
  if stored[bank] = 0 & !next[bank].valid then
    place_in_head(bank, slot, descriptor_write.request);
  else
    stored[bank] := stored[bank] + 1;
  end;
  descriptor_write.full := false;
  undefine descriptor_write.bank;
  undefine descriptor_write.slot;
  undefine descriptor_write.request;
end;

ruleset b: bank_t do
  rule "heads refill from descriptor memory"
    stored[b] > 0 & !next[b].valid
  ==>
  var slot: slot_t;
  begin
    slot := read_index[b];
    stored[b] := stored[b] - 1;
    place_in_head(b, slot, descriptor_ram[b][slot]);
  endrule;
endruleset;

-- scheduler

rule "scheduler starts phase"
  phase = PHASE_IDLE & (any_ready(READ_PHASE) | any_ready(WRITE_PHASE))
==>
var kind: phase_type_t;
begin
  if last_type = READ_PHASE then
    kind := WRITE_PHASE;
  else
    kind := READ_PHASE;
  end;
  if !any_ready(kind) then
    if kind = READ_PHASE then
      kind := WRITE_PHASE;
    else
      kind := READ_PHASE;
    end;
  end;
  if kind = READ_PHASE then
    phase := PHASE_READ;
  else
    phase := PHASE_WRITE;
  end;
  last_type := kind;
  pointer[pointer_type(kind)] := (pointer[pointer_type(kind)] + 1) % CORES;
  for c: core_t do
    used[c] := 0;
  endfor;
  slots_left := PHASE_SLOTS;
  for b: bank_t do
    start_eligible[b] := bank_ready(b, kind);
  endfor;
end;

rule "scheduler issues column command"
  phase != PHASE_IDLE & slots_left > 0 & !write_path.busy
  & exists c: core_t do may_issue(c, phase_type()) endexists
==>
var kind: phase_type_t; core: core_t; found: boolean; local: local_bank_t; bank: bank_t;
    request: request_t; slot: slot_t; entry: entry_t;
begin
  kind := phase_type();

  -- a request blocked at any slot of the phase, by its own core's full read
  -- buffer, is not counted as passed over
  for b: bank_t do
    start_eligible[b] := start_eligible[b] & bank_ready(b, kind);
  endfor;

  found := false;
  for k: core_t do
    if !found & may_issue((pointer[pointer_type(kind)] + k) % CORES, kind) then
      core := (pointer[pointer_type(kind)] + k) % CORES;
      found := true;
    end;
  endfor;

  -- bank choice within the core
  if bank_ready(bank_of(core, 0), kind) & bank_ready(bank_of(core, 1), kind) then
    if FAULT = 3 then
      local := 0;
    else
      local := 1 - last_bank[core];
    end;
  elsif bank_ready(bank_of(core, 0), kind) then
    local := 0;
  else
    local := 1;
  end;
  last_bank[core] := local;
  bank := bank_of(core, local);

  -- pop the head
  request := head[bank].request;
  slot := head[bank].slot;
  assert request.ahead = 0 "request issued ahead of an older request to the same address";
  assert slot_state[bank][slot] = SLOT_HELD "issued slot is not in the head";
  slot_state[bank][slot] := SLOT_ISSUED;
  head[bank] := next[bank];
  next[bank].valid := false;
  undefine next[bank].slot;
  undefine next[bank].request;
  unissued[bank] := unissued[bank] - 1;
  pass_issue(bank);
  used[core] := used[core] + 1;
  slots_left := slots_left - 1;
  start_eligible[bank] := false;
  waited[bank] := 0;

  if request.write then
    assert !write_path.busy "WRITE while the write path is busy";
    write_path.busy := true;
    write_path.bank := bank;
    write_path.slot := slot;
    write_path.data := request.data;
    if FAULT = 5 then
      release_slot(bank, slot);
    end;
  else
    -- the lowest free entry is the one offered
    found := false;
    for e: entry_t do
      if !found & read_buffer[core].state[e] = ENTRY_FREE then
        entry := e;
        found := true;
      end;
    endfor;
    assert found "READ issued without a free read buffer entry";
    read_buffer[core].state[entry] := ENTRY_RESERVED;
    assert inflight_count < INFLIGHT "read in flight queue overflow";
    alias flight: inflight[inflight_count] do
      flight.core := core;
      flight.entry := entry;
      flight.read.bank := bank;
      flight.read.data := dram[bank];
      flight.read.expected := request.data;
      flight.read.return_ahead := reads_unreturned(core);
    endalias;
    inflight_count := inflight_count + 1;

    -- a read's slot has no data to wait for
    if FAULT != 6 & FAULT != 9 then
      release_slot(bank, slot);
    end;
  end;
end;

rule "scheduler ends phase"
  phase != PHASE_IDLE
  & (slots_left = 0 | forall c: core_t do !may_issue(c, phase_type()) endforall)
==>
begin
  for b: bank_t do
    if start_eligible[b] & bank_ready(b, phase_type()) then
      waited[b] := waited[b] + 1;
      assert waited[b] <= WAIT_BOUND "eligible request passed over in too many phases";
    end;
    start_eligible[b] := false;
  endfor;
  phase := PHASE_IDLE;
  for c: core_t do
    used[c] := 0;
  endfor;
  slots_left := 0;
end;

-- write path reads both beats after the WRITE

rule "write path reads data"
  write_path.busy
==>
var bank: bank_t; slot: slot_t;
begin
  bank := write_path.bank;
  slot := write_path.slot;
  assert slot_state[bank][slot] = SLOT_ISSUED "write data read from a slot the WRITE does not own";
  for beat: beat_t do
    assert !isundefined(write_ram[bank][slot][beat]) "write data read from an unwritten slot";
    assert write_ram[bank][slot][beat] = write_path.data "write data overwritten while waiting";
  endfor;
  dram[bank] := write_path.data;
  write_path.busy := false;
  undefine write_path.bank;
  undefine write_path.slot;
  undefine write_path.data;
  if FAULT != 5 & FAULT != 6 then
    release_slot(bank, slot);
  end;
  complete(bank);
end;

-- read return

rule "read path fills entry"
  inflight_count > 0
==>
var core: core_t; entry: entry_t;
begin
  core := inflight[0].core;
  entry := inflight[0].entry;
  assert read_buffer[core].state[entry] = ENTRY_RESERVED "fill of an entry that is not reserved";
  read_buffer[core].state[entry] := ENTRY_FILLED;
  read_buffer[core].read[entry] := inflight[0].read;
  read_buffer[core].fill_order[read_buffer[core].filled] := entry;
  read_buffer[core].filled := read_buffer[core].filled + 1;
  for i: inflight_t do
    if i + 1 < inflight_count then
      inflight[i] := inflight[i + 1];
    end;
  endfor;
  undefine inflight[inflight_count - 1];
  inflight_count := inflight_count - 1;
end;

ruleset c: core_t do
  rule "core takes read data"
    read_buffer[c].filled > 0
  ==>
  var entry: entry_t; read: read_t;
  begin
    entry := read_buffer[c].fill_order[0];
    assert read_buffer[c].state[entry] = ENTRY_FILLED "drain of an entry that is not filled";
    read := read_buffer[c].read[entry];
    if FAULT != 8 then
      read_buffer[c].state[entry] := ENTRY_FREE;
    else
      read_buffer[c].state[entry] := ENTRY_RESERVED;
    end;
    undefine read_buffer[c].read[entry];
    for e: entry_t do
      if e + 1 < read_buffer[c].filled then
        read_buffer[c].fill_order[e] := read_buffer[c].fill_order[e + 1];
      end;
    endfor;
    undefine read_buffer[c].fill_order[read_buffer[c].filled - 1];
    read_buffer[c].filled := read_buffer[c].filled - 1;

    assert read.data = read.expected "read returned data other than the last write";
    assert read.return_ahead = 0 "read returned ahead of an older read";
    pass_return(c);
    complete(read.bank);
  end;
endruleset;

-- properties

invariant "reserved slots match ownership"
  forall b: bank_t do forall s: slot_t do
    ((s + DEPTH - tail[b] + reserved[b]) % DEPTH < reserved[b]) = (slot_state[b][s] != SLOT_FREE)
  endforall endforall;

liveness "every accepted request completes"
  forall c: core_t do open[c] = 0 endforall;
