`timescale 1ns/1ps

module dmc_tb_reference
  import dmc_tb_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic        clk_ck,
  input  logic        clk_q,
  input  longint      cycle,
  input  logic        in_reset,
  input  longint      quiet_from_edge,
  input  longint      reset_edge,
  input  longint      port_reset_edge,
  input  longint      ready_cycle,
  input  logic        dfi_ignore,
  input  bound_terms_t bound_current,
  input  bound_terms_t bound_other,
  input  logic        bound_check,
  input  int          read_buffer_depth,
  input  int          queue_depth,

  input  logic        req_valid,
  input  logic        req_ready,
  input  logic [27:0] req_addr,
  input  logic        req_write,
  input  logic [3:0]  req_tag,
  input  logic        wr_valid,
  input  logic        wr_ready,
  input  logic [63:0] wr_data,
  input  logic [7:0]  wr_strb,
  input  logic        rd_valid,
  input  logic        rd_ready,
  input  logic [63:0] rd_data,
  input  logic [3:0]  rd_tag,
  input  logic        rd_last,

  input  logic [13:0] dfi_address,
  input  logic [2:0]  dfi_bank,
  input  logic        dfi_ras_n,
  input  logic        dfi_cas_n,
  input  logic        dfi_we_n,
  input  logic        dfi_cs_n,
  input  logic        dfi_wrdata_en,
  input  logic [31:0] dfi_wrdata,
  input  logic [3:0]  dfi_wrdata_mask,

  output int          failures
);

  typedef struct {
    logic         write;
    logic         bank;
    logic [13:0]  row;
    logic [6:0]   column;
    logic [3:0]   tag;
    longint       accept_edge;
    longint       writes_before;
    logic [127:0] data;
    logic [15:0]  strobe;
    int           beats;
    longint       data_edge;
    logic [127:0] expected;
    logic         expected_known;
    longint       cas_cycle;
    longint       start_edge;
    int           reads_ahead;
    int           writes_ahead;
  } record_t;

  record_t records [longint];
  logic [127:0] image [logic [21:0]];
  longint bank_queue [2][$];
  longint data_queue [$];
  longint snapshot_queue [$];
  longint return_queue [$];
  longint first_beat_edges [$];
  longint write_check [$];
  logic [13:0] open_row [2];

  // Bursts issued before the clk_ck reset asserts finish in the drain, so the requests behind them are kept through
  // rst_n. The DFI commands of the sampling edge and the one after it are still real. The power-up reset is not
  // drained, because nothing was issued before it and a netlist's DFI registers hold random values until it acts.
  record_t drain_records [longint];
  longint drain_queue [2][$];
  record_t drain_check [$];
  int drain_edges;

  longint next_id;
  longint reads_issued;
  longint entries_released;
  longint writes_accepted;
  longint writes_applied;
  int epoch;
  logic was_reset;
  logic left_reset;
  logic beat_pending;
  logic offered;
  logic [63:0] offered_data;
  logic [3:0] offered_tag;
  logic offered_last;

  longint last_stall_edge;
  longint last_burst_edge;

  // ADDRESS_ERROR as the port holds it, 0 or 1, or -1 from the edge that samples rst_n low until the ports' reset
  // clears it, since the port may still take a request on that edge
  typedef struct {
    realtime at;
    int      value;
  } flag_change_t;

  flag_change_t address_error_changes [$];
  int address_error;

  longint reads_done;
  longint writes_done;
  longint reads_checked;
  longint writes_checked;
  longint unbounded;
  longint worst_read;
  longint worst_write;
  longint worst_read_margin;
  longint worst_write_margin;
  int deepest_bank;
  int most_reserved;

  // reads checked against the bound with only reads ahead, by that count: cycles taken and bound of the last one
  longint position_took [int];
  longint position_bound [int];

  initial begin
    failures = 0;
    next_id = 0;
    epoch = 0;
    was_reset = 1'b0;
    left_reset = 1'b0;
    reads_done = 0;
    writes_done = 0;
    reads_checked = 0;
    writes_checked = 0;
    unbounded = 0;
    deepest_bank = 0;
    last_stall_edge = 0;
    last_burst_edge = 0;
    worst_read = 0;
    worst_write = 0;
    worst_read_margin = 1000000;
    worst_write_margin = 1000000;
    address_error = -1;
    drain_edges = 0;
    forget();
  end

  task automatic fail(string message);
    failures++;
    if (failures <= 10)
      $display("BENCH FAIL %0t core %0d: %s", $realtime, CORE, message);
  endtask

  function automatic void note_address_error(int value);
    flag_change_t change;
    if (value == address_error)
      return;
    address_error = value;
    change.at = $realtime;
    change.value = value;
    address_error_changes.push_back(change);
  endfunction

  // the value that a read sampling anywhere between the two times must return, or -1 where it changed or was
  // unknown in between
  function automatic int address_error_between(realtime from, realtime to);
    int value;
    value = -1;
    foreach (address_error_changes[i]) begin
      if (address_error_changes[i].at <= from)
        value = address_error_changes[i].value;
      else if (address_error_changes[i].at <= to && address_error_changes[i].value != value)
        return -1;
    end
    return value;
  endfunction

  function automatic void forget();
    records.delete();
    image.delete();
    bank_queue[0].delete();
    bank_queue[1].delete();
    data_queue.delete();
    snapshot_queue.delete();
    return_queue.delete();
    first_beat_edges.delete();
    write_check.delete();
    reads_issued = 0;
    entries_released = 0;
    most_reserved = 0;
    writes_accepted = 0;
    writes_applied = 0;
    beat_pending = 1'b0;
    offered = 1'b0;
  endfunction

  function automatic logic [127:0] current_value(logic bank, logic [13:0] row, logic [6:0] column);
    logic [21:0] key;
    key = {bank, row, column};
    if (image.exists(key))
      return image[key];
    return background(epoch, {2'(CORE), bank, row, column});
  endfunction

  // queue position at the start event: requests of the bank accepted earlier and not yet issued
  function automatic void start(longint id, longint edge_number);
    logic bank;
    bank = records[id].bank;
    records[id].start_edge = edge_number;
    records[id].reads_ahead = 0;
    records[id].writes_ahead = 0;
    for (int i = 0; i < bank_queue[bank].size(); i++) begin
      if (bank_queue[bank][i] == id)
        break;
      if (records[bank_queue[bank][i]].write)
        records[id].writes_ahead++;
      else
        records[id].reads_ahead++;
    end
  endfunction

  function automatic longint bound(longint id);
    longint a;
    longint b;
    a = latency_bound(bound_current, records[id].write, records[id].reads_ahead, records[id].writes_ahead);
    b = latency_bound(bound_other, records[id].write, records[id].reads_ahead, records[id].writes_ahead);
    if (a < 0 || b < 0)
      return -1;
    return a > b ? a : b;
  endfunction

  // the bound holds only while the core keeps rd_ready high, and exists only where one refresh adds less than T_REFI
  function automatic logic bound_applies(longint id);
    if (!bound_check || last_stall_edge + 1000 >= records[id].start_edge)
      return 1'b0;
    if (bound(id) < 0) begin
      unbounded++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // a read starts once every earlier write of the core has its data, and sees exactly those writes
  function automatic void take_snapshot(longint id, longint edge_number);
    records[id].expected = current_value(records[id].bank, records[id].row, records[id].column);
    records[id].expected_known = 1'b1;
    start(id, edge_number);
  endfunction

  function automatic void resolve_snapshots(longint edge_number);
    while (snapshot_queue.size() != 0 && records[snapshot_queue[0]].writes_before == writes_applied)
      take_snapshot(snapshot_queue.pop_front(), edge_number);
  endfunction

  // core port, on the fabric's clk_q edges
  always @(posedge clk_q) begin
    longint edge_number;
    edge_number = cycle + 1;

    // from the clk_q reset edge until tMRD after the last initialisation command
    if (edge_number >= quiet_from_edge && !(ready_cycle > reset_edge && ready_cycle + 2 <= edge_number - 4)
        && (req_ready !== 1'b0 || wr_ready !== 1'b0 || rd_valid !== 1'b0))
      fail($sformatf("ready or valid high before initialisation is complete: req_ready %b wr_ready %b rd_valid %b",
                     req_ready, wr_ready, rd_valid));

    if (!in_reset) begin
      if (rd_ready !== 1'b1)
        last_stall_edge = edge_number;
      if ($isunknown({req_ready, wr_ready, rd_valid}))
        fail("unknown ready or valid");

      // a beat stays on the outputs until it is taken
      if (offered && (rd_valid !== 1'b1 || rd_data !== offered_data || rd_tag !== offered_tag || rd_last !== offered_last))
        fail("read beat changed or withdrawn before it was taken");
      offered = rd_valid === 1'b1 && rd_ready !== 1'b1;
      offered_data = rd_data;
      offered_tag = rd_tag;
      offered_last = rd_last;

      if (req_valid && req_ready === 1'b1)
        accept(edge_number);
      if (wr_valid && wr_ready === 1'b1)
        take_beat(edge_number);
      if (rd_valid === 1'b1 && rd_ready)
        return_beat(edge_number);
    end
  end

  task automatic accept(longint edge_number);
    record_t r;
    longint id;
    id = next_id++;
    r.write = req_write;
    r.bank = req_addr[11];
    r.row = req_addr[25:12];
    r.column = req_addr[10:4];
    r.tag = req_tag;
    r.accept_edge = edge_number;
    r.writes_before = writes_accepted;
    r.data = '0;
    r.strobe = '0;
    r.beats = 0;
    r.data_edge = 0;
    r.expected = '0;
    r.expected_known = 1'b0;
    r.cas_cycle = -1;
    r.start_edge = -1;
    r.reads_ahead = 0;
    r.writes_ahead = 0;
    records[id] = r;
    if (req_addr[27:26] != 2'(CORE))
      note_address_error(1);
    bank_queue[r.bank].push_back(id);
    if (bank_queue[r.bank].size() > deepest_bank)
      deepest_bank = bank_queue[r.bank].size();

    // a bank reserves at most queue_depth slots, and the port's queue holds two requests more
    if (bank_queue[r.bank].size() > queue_depth + 2)
      fail($sformatf("bank %0d has %0d requests accepted and not issued, more than its %0d slots and the port's 2",
                     {2'(CORE), r.bank}, bank_queue[r.bank].size(), queue_depth));
    if (r.write) begin
      writes_accepted++;
      data_queue.push_back(id);
    end else if (writes_applied == r.writes_before) begin
      take_snapshot(id, edge_number);
    end else begin
      snapshot_queue.push_back(id);
    end
  endtask

  task automatic take_beat(longint edge_number);
    longint id;
    if (data_queue.size() == 0) begin
      fail("write beat taken with no write request waiting for data");
      return;
    end
    id = data_queue[0];
    if (records[id].beats == 0) begin
      records[id].data[63:0] = wr_data;
      records[id].strobe[7:0] = wr_strb;
      records[id].beats = 1;
    end else begin
      logic [21:0] key;
      records[id].data[127:64] = wr_data;
      records[id].strobe[15:8] = wr_strb;
      records[id].beats = 2;
      records[id].data_edge = edge_number;
      void'(data_queue.pop_front());
      key = {records[id].bank, records[id].row, records[id].column};
      image[key] = merge_burst(current_value(records[id].bank, records[id].row, records[id].column),
                               records[id].data, records[id].strobe);
      writes_applied++;
      start(id, edge_number);
      resolve_snapshots(edge_number);
    end
  endtask

  task automatic return_beat(longint edge_number);
    longint id;
    if ($isunknown({rd_tag, rd_last})) begin
      fail("unknown read tag or last");
      return;
    end
    if (return_queue.size() == 0) begin
      fail($sformatf("read beat (tag %0d) with no READ issued", rd_tag));
      return;
    end
    id = return_queue[0];
    if (rd_tag !== records[id].tag)
      fail($sformatf("read beat tag %0d, expected %0d", rd_tag, records[id].tag));
    if (rd_last !== beat_pending)
      fail($sformatf("read beat %0d has last %b", beat_pending ? 2 : 1, rd_last));
    if (rd_data !== records[id].expected[(beat_pending ? 64 : 0) +: 64])
      fail($sformatf("read data 0x%016h of bank %0d row %0d column %0d beat %0d, expected 0x%016h", rd_data,
                     records[id].bank, records[id].row, records[id].column, beat_pending ? 2 : 1,
                     records[id].expected[(beat_pending ? 64 : 0) +: 64]));
    if (!beat_pending) begin
      beat_pending = 1'b1;
      first_beat_edges.push_back(edge_number);
      if (edge_number - records[id].start_edge > worst_read)
        worst_read = edge_number - records[id].start_edge;
      if (bound_applies(id)) begin
        longint limit;
        limit = records[id].start_edge + bound(id) + 16;
        if (limit < last_burst_edge + 4)
          limit = last_burst_edge + 4;
        reads_checked++;
        if (limit - edge_number < worst_read_margin)
          worst_read_margin = limit - edge_number;
        if (records[id].writes_ahead == 0) begin
          position_took[records[id].reads_ahead] = edge_number - records[id].start_edge;
          position_bound[records[id].reads_ahead] = limit - records[id].start_edge;
        end
        if (edge_number > limit)
          fail($sformatf("read of bank %0d row %0d column %0d (position %0d reads, %0d writes) took %0d cycles from its start, bound %0d",
                         {2'(CORE), records[id].bank}, records[id].row, records[id].column, records[id].reads_ahead,
                         records[id].writes_ahead, edge_number - records[id].start_edge, limit - records[id].start_edge));
      end
      return;
    end
    beat_pending = 1'b0;
    last_burst_edge = edge_number;
    void'(return_queue.pop_front());
    reads_done++;
    records.delete(id);
  endtask

  // DFI commands of this core's banks, and the fabric's side of rst_n
  always @(posedge clk_ck) begin
    logic [3:0] command;
    command = {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n};
    if (in_reset && !was_reset) begin
      if (left_reset)
        keep_for_drain();
      forget();
      epoch++;
      note_address_error(-1);
    end
    was_reset = in_reset;
    if (in_reset === 1'b0)
      left_reset = 1'b1;
    if (cycle + 1 == port_reset_edge)
      note_address_error(0);
    if (drain_edges > 0) begin
      drain_edges--;
      if (!dfi_cs_n && dfi_bank[2:1] == 2'(CORE) && (command == 4'b0101 || command == 4'b0100))
        drain_command(command == 4'b0100, dfi_bank[0]);
    end
    if (drain_check.size() != 0)
      check_drain_word();
    if (dfi_ignore) begin
      write_check.delete();
    end else begin
      if (write_check.size() != 0)
        check_write_word();
      if (!dfi_cs_n && dfi_bank[2:1] == 2'(CORE)) begin
        if (command == 4'b0011)
          open_row[dfi_bank[0]] = dfi_address;
        if (command == 4'b0101 || command == 4'b0100)
          column_command(command == 4'b0100, dfi_bank[0]);
      end
    end
  end

  task automatic column_command(logic write, logic bank);
    longint id;
    if (bank_queue[bank].size() == 0) begin
      fail($sformatf("%s to bank %0d with no request queued", write ? "WRITE" : "READ", {2'(CORE), bank}));
      return;
    end
    id = bank_queue[bank].pop_front();
    records[id].cas_cycle = cycle;
    if (records[id].write !== write)
      fail($sformatf("%s issued for a %s request (bank %0d)", write ? "WRITE" : "READ",
                     records[id].write ? "write" : "read", {2'(CORE), bank}));
    if (dfi_address[9:3] !== records[id].column || open_row[bank] !== records[id].row)
      fail($sformatf("%s to row %0d column %0d for a request to row %0d column %0d", write ? "WRITE" : "READ",
                     open_row[bank], dfi_address[9:3], records[id].row, records[id].column));
    if (write) begin
      if (records[id].beats != 2)
        fail("WRITE issued before both beats were taken");
      write_check.push_back(id);
      writes_done++;
      if (cycle - records[id].start_edge > worst_write)
        worst_write = cycle - records[id].start_edge;
      if (bound_applies(id)) begin
        longint limit;
        limit = bound(id);
        writes_checked++;
        if (limit - (cycle - records[id].start_edge) < worst_write_margin)
          worst_write_margin = limit - (cycle - records[id].start_edge);
        if (cycle - records[id].start_edge > limit)
          fail($sformatf("write to bank %0d row %0d column %0d (position %0d reads, %0d writes) took %0d cycles from its second beat, bound %0d",
                         {2'(CORE), bank}, records[id].row, records[id].column, records[id].reads_ahead,
                         records[id].writes_ahead, cycle - records[id].start_edge, limit));
      end
    end else begin
      if (!records[id].expected_known)
        fail("READ issued before an earlier write of the core had its data");
      return_queue.push_back(id);
      reserve_entry();
    end
  endtask

  // an entry is reserved by its READ and released on the clk_q edge after the one that takes its first beat, so a
  // READ registered on that release edge still finds it in use
  task automatic reserve_entry();
    longint reserved;
    while (first_beat_edges.size() != 0 && first_beat_edges[0] + 4 < cycle) begin
      first_beat_edges.delete(0);
      entries_released++;
    end
    reads_issued++;
    reserved = reads_issued - entries_released;
    if (reserved > most_reserved)
      most_reserved = int'(reserved);
    if (reserved > read_buffer_depth)
      fail($sformatf("READ reserves read buffer entry %0d of %0d", reserved, read_buffer_depth));
  endtask

  // write data of this core's WRITEs, words 4 to 7 cycles after the command
  task automatic check_write_word();
    longint id;
    longint offset;
    int word;
    id = write_check[0];
    offset = cycle - records[id].cas_cycle;
    if (offset < 4)
      return;
    word = int'(offset) - 4;
    if (dfi_wrdata_en === 1'b1) begin
      logic [3:0] mask;
      mask = ~records[id].strobe[4*word +: 4];
      if (dfi_wrdata_mask !== mask)
        fail($sformatf("write mask %b in word %0d, expected %b", dfi_wrdata_mask, word, mask));
      for (int i = 0; i < 4; i++)
        if (!mask[i] && dfi_wrdata[8*i +: 8] !== records[id].data[32*word + 8*i +: 8])
          fail($sformatf("write data byte %0d is 0x%02h, expected 0x%02h (bank %0d row %0d column %0d)", 4*word + i,
                         dfi_wrdata[8*i +: 8], records[id].data[32*word + 8*i +: 8], {2'(CORE), records[id].bank},
                         records[id].row, records[id].column));
    end
    if (word == 3) begin
      void'(write_check.pop_front());
      records.delete(id);
    end
  endtask

  function automatic void keep_for_drain();
    drain_records = records;
    drain_queue[0] = bank_queue[0];
    drain_queue[1] = bank_queue[1];
    foreach (write_check[i])
      drain_check.push_back(records[write_check[i]]);
    drain_edges = 2;
  endfunction

  task automatic drain_command(logic write, logic bank);
    record_t r;
    if (drain_queue[bank].size() == 0) begin
      fail($sformatf("%s to bank %0d as rst_n is sampled low, with no request queued", write ? "WRITE" : "READ",
                     {2'(CORE), bank}));
      return;
    end
    r = drain_records[drain_queue[bank].pop_front()];
    if (r.write !== write) begin
      fail($sformatf("%s issued for a %s request as rst_n is sampled low (bank %0d)", write ? "WRITE" : "READ",
                     r.write ? "write" : "read", {2'(CORE), bank}));
    end else if (write) begin
      r.cas_cycle = cycle;
      drain_check.push_back(r);
    end
  endtask

  // the words of a WRITE issued before rst_n, whatever the state of the block
  task automatic check_drain_word();
    record_t r;
    longint offset;
    int word;
    logic [3:0] mask;
    logic wrong;
    r = drain_check[0];
    offset = cycle - r.cas_cycle;
    if (offset < 4)
      return;
    word = int'(offset) - 4;
    mask = ~r.strobe[4*word +: 4];
    wrong = dfi_wrdata_mask !== mask;
    for (int i = 0; i < 4; i++)
      if (!mask[i] && dfi_wrdata[8*i +: 8] !== r.data[32*word + 8*i +: 8])
        wrong = 1'b1;
    if (dfi_wrdata_en !== 1'b1)
      fail($sformatf("no dfi_wrdata_en for word %0d of the WRITE of cycle %0d, issued before rst_n", word,
                     r.cas_cycle));
    else if (wrong)
      fail($sformatf("word %0d of the WRITE of cycle %0d, issued before rst_n, is 0x%08h with mask %b, expected 0x%08h with mask %b (bank %0d row %0d column %0d)",
                     word, r.cas_cycle, dfi_wrdata, dfi_wrdata_mask, r.data[32*word +: 32], mask,
                     {2'(CORE), r.bank}, r.row, r.column));
    if (word == 3)
      void'(drain_check.pop_front());
  endtask

  function automatic int pending(logic bank);
    return bank_queue[bank].size();
  endfunction

  function automatic logic idle();
    return bank_queue[0].size() + bank_queue[1].size() + data_queue.size() + return_queue.size() == 0;
  endfunction

  task automatic check_idle();
    if (bank_queue[0].size() + bank_queue[1].size() + data_queue.size() + return_queue.size() != 0)
      fail($sformatf("requests left at the end: %0d and %0d in the banks, %0d waiting for data, %0d reads returning",
                     bank_queue[0].size(), bank_queue[1].size(), data_queue.size(), return_queue.size()));
  endtask

endmodule
