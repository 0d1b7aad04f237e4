-- FAULT selects a broken variant for the fault runs, 0 is the design:
-- 1 enqueue acts on the ports in both clk_h cycles of a clk_q period, 2 heads
-- take a descriptor write at every clk_ck edge it is valid, 3 bypass into any
-- empty head or next register, 4 refill address kept at the read index while
-- idle, 5 slot release as a one-cycle clk_ck pulse 4 cycles after the CAS,
-- 6 one descriptor write per clk_q period with fixed port priority, 7 refill
-- only into an empty head, 8 full test one slot late, 9 read index one bit
-- short, so it wraps at DEPTH/2, 10 full test one slot early
-- DEPTH, the slots per bank, is set by make model for each run
const
  FAULT: 0;

  PORTS: 2;
  DEPTH: 6;

type
  port_t: 0..PORTS-1;
  bank_t: 0..PORTS-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  phase_t: 0..3;

  port_stage_t: enum { PORT_IDLE, PORT_READ, PORT_WRITE_WAIT, PORT_WRITE_DATA, PORT_WRITE_DONE };
  request_t: enum { NO_REQUEST, READ_REQUEST, WRITE_REQUEST };

  -- acted is the checker's record that the enqueue used the present level
  port_state_t: record
    stage: port_stage_t;
    beats: 0..2;
    slot: slot_t;
    acted: boolean;
  end;

  descriptor_t: record
    valid: boolean;
    bank: bank_t;
    slot: slot_t;
  end;

  message_t: record
    valid: boolean;
    bank: bank_t;
    slot: slot_t;
    taken: boolean;
  end;

  word_t: enum { WORD_EMPTY, WORD_WRITTEN, WORD_USED };

  release_t: record
    valid: boolean;
    bank: bank_t;
    sampled: boolean;
  end;

  pending_release_t: record
    valid: boolean;
    bank: bank_t;
    count: 0..3;
  end;

  state_t: record
    phase: phase_t;

    -- ports, clk_q
    port: array [port_t] of port_state_t;

    -- enqueue, clk_h
    taken: array [port_t] of boolean;
    granted: array [port_t] of boolean;
    grant_slot: array [port_t] of slot_t;
    round_robin: port_t;
    reserved: array [bank_t] of count_t;
    tail: array [bank_t] of slot_t;
    descriptor_write: message_t;
    descriptor_hold: message_t;
    enqueue_wait: array [port_t] of 0..1;

    -- descriptor memory and its capture register, clk_h
    word: array [bank_t] of array [slot_t] of word_t;
    memory_output: descriptor_t;
    capture: message_t;

    -- bank heads, clk_ck
    head: array [bank_t] of descriptor_t;
    next: array [bank_t] of descriptor_t;
    stored: array [bank_t] of count_t;
    read_index: array [bank_t] of slot_t;
    in_flight: array [bank_t] of 0..2;
    refill_pointer: bank_t;
    refill_address: descriptor_t;
    refill_speculative: boolean;
    refill_wait: array [bank_t] of 0..1;
    release: release_t;
    pending: array [0..1] of pending_release_t;
    entry_index: array [bank_t] of slot_t;

    -- scheduler, clk_ck
    pop: descriptor_t;
    gap: 0..3;
  end;

var
  s: state_t;

procedure clear_descriptor(var d: descriptor_t);
begin
  d.valid := false;
  undefine d.bank;
  undefine d.slot;
end;

procedure clear_message(var m: message_t);
begin
  m.valid := false;
  undefine m.bank;
  undefine m.slot;
  undefine m.taken;
end;

procedure set_message(var m: message_t; bank: bank_t; slot: slot_t);
begin
  m.valid := true;
  m.bank := bank;
  m.slot := slot;
  m.taken := false;
end;

-- a descriptor enters head or next in slot order, behind any older one
procedure enter_head(bank: bank_t; slot: slot_t);
begin
  assert slot = s.entry_index[bank] "descriptor enters the head out of slot order";
  s.entry_index[bank] := (s.entry_index[bank] + 1) % DEPTH;
  if !s.head[bank].valid then
    assert !s.next[bank].valid "descriptor enters the head behind a newer one";
    s.head[bank].valid := true;
    s.head[bank].bank := bank;
    s.head[bank].slot := slot;
  else
    assert !s.next[bank].valid "descriptor enters a full head";
    s.next[bank].valid := true;
    s.next[bank].bank := bank;
    s.next[bank].slot := slot;
  end;
end;

function has_room(reserved: count_t): boolean;
begin
  if FAULT = 10 then
    return reserved < DEPTH - 1;
  end;
  return reserved < DEPTH | (FAULT = 8 & reserved = DEPTH);
end;

function read_following(index: slot_t): slot_t;
begin
  if FAULT = 9 then
    return (index + 1) % (DEPTH / 2);
  end;
  return (index + 1) % DEPTH;
end;

function free_registers(head: descriptor_t; next: descriptor_t): 0..2;
var count: 0..2;
begin
  count := 0;
  if !head.valid then
    count := count + 1;
  end;
  if !next.valid then
    count := count + 1;
  end;
  return count;
end;

startstate
begin
  s.phase := 0;
  for p: port_t do
    s.port[p].stage := PORT_IDLE;
    undefine s.port[p].beats;
    undefine s.port[p].slot;
    undefine s.port[p].acted;
    s.taken[p] := false;
    s.granted[p] := false;
    undefine s.grant_slot[p];
    s.enqueue_wait[p] := 0;
  endfor;
  s.round_robin := 0;
  for b: bank_t do
    s.reserved[b] := 0;
    s.tail[b] := 0;
    for i: slot_t do
      s.word[b][i] := WORD_EMPTY;
    endfor;
    clear_descriptor(s.head[b]);
    clear_descriptor(s.next[b]);
    s.stored[b] := 0;
    s.read_index[b] := 0;
    s.in_flight[b] := 0;
    s.refill_wait[b] := 0;
    s.entry_index[b] := 0;
  endfor;
  clear_message(s.descriptor_write);
  clear_message(s.descriptor_hold);
  clear_descriptor(s.memory_output);
  clear_message(s.capture);
  s.refill_pointer := 0;
  clear_descriptor(s.refill_address);
  s.refill_speculative := false;
  s.release.valid := false;
  undefine s.release.bank;
  undefine s.release.sampled;
  for i: 0..1 do
    s.pending[i].valid := false;
    undefine s.pending[i].bank;
    undefine s.pending[i].count;
  endfor;
  clear_descriptor(s.pop);
  s.gap := 0;
end;

-- one rising edge of clk_ck, ending the cycle in which the counter is o.phase;
-- requestN and beatN are core N's inputs at a clk_q edge, pop is the bank of
-- the CAS command registered on this edge, PORTS for none
ruleset request0: request_t; request1: request_t; beat0: boolean; beat1: boolean; pop: 0..PORTS do
  rule "clk_ck edge"
    (s.phase = 3 | (request0 = NO_REQUEST & request1 = NO_REQUEST & !beat0 & !beat1))
    & (request0 = NO_REQUEST | s.port[0].stage = PORT_IDLE | s.taken[0])
    & (request1 = NO_REQUEST | s.port[1].stage = PORT_IDLE | s.taken[1])
    & (!beat0 | (s.port[0].stage = PORT_WRITE_DATA & s.port[0].beats < 2))
    & (!beat1 | (s.port[1].stage = PORT_WRITE_DATA & s.port[1].beats < 2))
    & (pop = PORTS | (s.gap = 0 & s.head[pop].valid))
  ==>
  var o: state_t;
      h_edge: boolean; q_edge: boolean; b: bank_t; p: port_t; found: boolean; slot: slot_t;
      request: request_t; beat: boolean; seen: boolean; need: boolean; writes: 0..2;
      asks: boolean; limit: 0..2;
  begin
    o := s;
    h_edge := o.phase = 1 | o.phase = 3;
    q_edge := o.phase = 3;
    s.phase := (o.phase + 1) % 4;

    -- CAS commands at least 4 cycles apart
    if pop = PORTS then
      clear_descriptor(s.pop);
      if o.gap > 0 then
        s.gap := o.gap - 1;
      end;
    else
      s.pop.valid := true;
      s.pop.bank := pop;
      s.gap := 3;
    end;

    -- next into head after a pop
    if o.pop.valid then
      b := o.pop.bank;
      s.head[b] := o.next[b];
      clear_descriptor(s.next[b]);
      found := false;
      for i: 0..1 do
        if !found & !o.pending[i].valid then
          s.pending[i].valid := true;
          s.pending[i].bank := b;
          s.pending[i].count := 3;
          found := true;
        end;
      endfor;
      assert found "more than two slot releases waiting";
    end;

    -- release sampled by the enqueue
    seen := false;
    if h_edge & o.release.valid then
      b := o.release.bank;
      assert !o.release.sampled "slot release counted twice";
      seen := true;
      assert o.reserved[b] > 0 "slot release for a bank without reserved slots";
      slot := (o.tail[b] + DEPTH - o.reserved[b]) % DEPTH;
      assert o.word[b][slot] = WORD_USED "slot released while its descriptor is unread";
      s.word[b][slot] := WORD_EMPTY;
      s.reserved[b] := s.reserved[b] - 1;
    end;

    -- release on the first clk_h edge 4 cycles after the CAS, held for a clk_h period
    if o.release.valid & (h_edge | FAULT = 5) then
      assert o.release.sampled | seen "slot release missed";
      s.release.valid := false;
      undefine s.release.bank;
      undefine s.release.sampled;
    elsif seen then
      s.release.sampled := true;
    end;
    for i: 0..1 do
      if o.pending[i].valid then
        if o.pending[i].count > 1 then
          s.pending[i].count := o.pending[i].count - 1;
        elsif (h_edge | FAULT = 5) & !s.release.valid then
          s.release.valid := true;
          s.release.bank := o.pending[i].bank;
          s.release.sampled := false;
          s.pending[i].valid := false;
          undefine s.pending[i].bank;
          undefine s.pending[i].count;
        end;
      end;
    endfor;
    if !s.pending[0].valid & s.pending[1].valid then
      s.pending[0] := s.pending[1];
      s.pending[1].valid := false;
      undefine s.pending[1].bank;
      undefine s.pending[1].count;
    end;

    -- descriptor memory ports
    if h_edge then
      if o.descriptor_write.valid then
        b := o.descriptor_write.bank;
        slot := o.descriptor_write.slot;
        assert o.word[b][slot] = WORD_EMPTY "descriptor overwritten before it was read";
        s.word[b][slot] := WORD_WRITTEN;
      end;

      if o.memory_output.valid then
        set_message(s.capture, o.memory_output.bank, o.memory_output.slot);
      else
        clear_message(s.capture);
      end;
      clear_descriptor(s.memory_output);

      if o.refill_address.valid then
        b := o.refill_address.bank;
        slot := o.refill_address.slot;
        assert !(o.descriptor_write.valid & o.descriptor_write.bank = b & o.descriptor_write.slot = slot)
          "descriptor memory read in the cycle it is written";
        if !o.refill_speculative then
          assert o.word[b][slot] = WORD_WRITTEN "refill reads a word that holds no descriptor";
          s.word[b][slot] := WORD_USED;
          s.memory_output.valid := true;
          s.memory_output.bank := b;
          s.memory_output.slot := slot;
        end;
      end;
      clear_descriptor(s.refill_address);
      s.refill_speculative := false;
    end;

    -- captured word into head or next
    if !h_edge & o.capture.valid then
      assert !o.capture.taken "refill data taken twice";
      b := o.capture.bank;
      s.capture.taken := true;
      enter_head(b, o.capture.slot);
      s.in_flight[b] := s.in_flight[b] - 1;
    end;

    -- descriptor write into head or next, or stored
    if o.descriptor_write.valid & (h_edge | FAULT = 2) then
      assert !o.descriptor_write.taken "descriptor taken twice";
      b := o.descriptor_write.bank;
      s.descriptor_write.taken := true;
      if free_registers(s.head[b], s.next[b]) > 0
         & (FAULT = 3 | (o.stored[b] = 0 & o.in_flight[b] = 0)) then
        enter_head(b, o.descriptor_write.slot);
        s.read_index[b] := read_following(o.descriptor_write.slot);
        if h_edge then
          s.word[b][o.descriptor_write.slot] := WORD_USED;
        end;
      else
        s.stored[b] := s.stored[b] + 1;
      end;
    end;

    -- refill start, round-robin over the banks
    if h_edge then
      found := false;
      for k: bank_t do
        b := (o.refill_pointer + k) % PORTS;
        need := o.stored[b] > 0 & free_registers(o.head[b], o.next[b]) > o.in_flight[b]
                & (FAULT != 7 | free_registers(o.head[b], o.next[b]) = 2);
        if !found & (need | (FAULT = 4 & o.in_flight[b] = 0 & free_registers(o.head[b], o.next[b]) > 0)) then
          found := true;
          s.refill_wait[b] := 0;
          s.refill_address.valid := true;
          s.refill_address.bank := b;
          s.refill_address.slot := o.read_index[b];
          s.refill_speculative := o.stored[b] = 0;
          if o.stored[b] > 0 then
            s.stored[b] := s.stored[b] - 1;
            s.read_index[b] := read_following(o.read_index[b]);
            s.in_flight[b] := s.in_flight[b] + 1;
            s.refill_pointer := (b + 1) % PORTS;
          end;
        elsif o.stored[b] > 0 & free_registers(o.head[b], o.next[b]) > o.in_flight[b] then
          assert o.refill_wait[b] = 0 "refill not started within one clk_h cycle";
          s.refill_wait[b] := 1;
        else
          s.refill_wait[b] := 0;
        end;
      endfor;
    end;

    -- held descriptor write to the A port
    if h_edge then
      s.descriptor_write := o.descriptor_hold;
      clear_message(s.descriptor_hold);
    end;

    -- enqueue actions, in the clk_h cycle in which phase[1] is low
    if h_edge & o.phase = 1 then
      for i: port_t do
        s.taken[i] := false;
        s.granted[i] := false;
        undefine s.grant_slot[i];
      endfor;
    end;
    if h_edge & (o.phase = 1 | FAULT = 1) then
      -- slots for writes
      for i: port_t do
        if o.port[i].stage = PORT_WRITE_WAIT & has_room(o.reserved[i]) then
          assert !o.port[i].acted "port request enqueued twice";
          s.port[i].acted := true;
          slot := s.tail[i];
          assert s.word[i][slot] = WORD_EMPTY "slot reserved while it holds a descriptor";
          s.tail[i] := (s.tail[i] + 1) % DEPTH;
          s.reserved[i] := s.reserved[i] + 1;
          s.granted[i] := true;
          s.grant_slot[i] := slot;
        end;
      endfor;

      -- two descriptor writes per clk_q period, round-robin
      writes := 0;
      if FAULT = 6 then
        limit := 1;
      else
        limit := 2;
      end;
      for k: port_t do
        if FAULT = 6 then
          p := k;
        else
          p := (o.round_robin + k) % PORTS;
        end;
        asks := (o.port[p].stage = PORT_READ & has_room(o.reserved[p]))
                | o.port[p].stage = PORT_WRITE_DONE;
        if asks & writes < limit then
          assert !o.port[p].acted "port request enqueued twice";
          s.port[p].acted := true;
          s.enqueue_wait[p] := 0;
          if o.port[p].stage = PORT_READ then
            slot := s.tail[p];
            assert s.word[p][slot] = WORD_EMPTY "slot reserved while it holds a descriptor";
            s.tail[p] := (s.tail[p] + 1) % DEPTH;
            s.reserved[p] := s.reserved[p] + 1;
          else
            slot := o.port[p].slot;
          end;
          s.taken[p] := true;
          if writes = 0 then
            set_message(s.descriptor_write, p, slot);
          else
            set_message(s.descriptor_hold, p, slot);
          end;
          writes := writes + 1;
          if FAULT != 6 then
            s.round_robin := (p + 1) % PORTS;
          end;
        elsif asks then
          assert o.enqueue_wait[p] = 0 "port request passed over by the round-robin twice";
          s.enqueue_wait[p] := 1;
        else
          s.enqueue_wait[p] := 0;
        end;
      endfor;
    end;

    -- ports
    if q_edge then
      for i: port_t do
        if i = 0 then
          request := request0;
          beat := beat0;
        else
          request := request1;
          beat := beat1;
        end;
        alias port: s.port[i] do
          assert !o.taken[i] | o.port[i].stage = PORT_READ | o.port[i].stage = PORT_WRITE_DONE
            "request taken answer that the port does not expect";
          assert !o.granted[i] | o.port[i].stage = PORT_WRITE_WAIT "slot grant that the port does not expect";
          if o.taken[i] then
            port.stage := PORT_IDLE;
            undefine port.beats;
            undefine port.slot;
            undefine port.acted;
          elsif o.granted[i] then
            port.stage := PORT_WRITE_DATA;
            port.beats := 0;
            port.slot := o.grant_slot[i];
            port.acted := false;
          elsif o.port[i].stage = PORT_WRITE_DATA & o.port[i].beats = 2 then
            -- the second beat reaches the SRAM pair within this clk_q period
            port.stage := PORT_WRITE_DONE;
            undefine port.beats;
          elsif o.port[i].stage = PORT_WRITE_DATA & beat then
            port.beats := o.port[i].beats + 1;
          end;
          if port.stage = PORT_IDLE & request != NO_REQUEST then
            if request = READ_REQUEST then
              port.stage := PORT_READ;
            else
              port.stage := PORT_WRITE_WAIT;
            end;
            port.acted := false;
          end;
        endalias;
      endfor;
    end;

    -- an empty queue is symmetric under rotation, so it restarts at slot 0
    for i: bank_t do
      if s.reserved[i] = 0 & s.port[i].stage != PORT_WRITE_DATA & s.port[i].stage != PORT_WRITE_DONE then
        assert s.tail[i] = s.read_index[i] & s.tail[i] = s.entry_index[i] "empty queue with unequal indexes";
        s.tail[i] := 0;
        s.read_index[i] := 0;
        s.entry_index[i] := 0;
      end;
    endfor;
  endrule;
endruleset;

invariant "head and next hold reserved slots only"
  forall b: bank_t do
    (s.head[b].valid -> (s.head[b].slot + DEPTH - s.tail[b] + s.reserved[b]) % DEPTH < s.reserved[b])
    & (s.next[b].valid -> (s.next[b].slot + DEPTH - s.tail[b] + s.reserved[b]) % DEPTH < s.reserved[b])
  endforall;

-- a refill address waiting for the B port leaves its word written, just behind the read index
invariant "stored descriptors follow the read index"
  forall b: bank_t do
    forall i: slot_t do
      (s.word[b][(s.read_index[b] + i) % DEPTH] = WORD_WRITTEN)
        = (i < s.stored[b]
           | (i = DEPTH - 1 & s.refill_address.valid & !s.refill_speculative & s.refill_address.bank = b))
    endforall
  endforall;

-- full bank coverage
cover "full bank with a request held back"
  exists b: bank_t do
    s.reserved[b] = DEPTH & s.stored[b] > 0 & (s.port[b].stage = PORT_READ | s.port[b].stage = PORT_WRITE_WAIT)
  endexists;

cover "full bank with its stored run across the wrap"
  exists b: bank_t do
    s.reserved[b] = DEPTH & s.read_index[b] + s.stored[b] > DEPTH
  endexists;
