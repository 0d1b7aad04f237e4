`timescale 1ns/1ps

module dmc_tb_apb (
  input  logic        pclk,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  output int          failures
);

  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic        check;
    logic [31:0] mask;
    logic        error;
  } access_t;

  // callers queue accesses and wait for their ticket, so that the transfer itself is written once
  access_t queue [$];
  longint issued;
  longint completed;
  logic [31:0] read_data;
  int wait_states;
  logic slave_error;

  initial begin
    failures = 0;
    issued = 0;
    completed = 0;
    read_data = '0;
    wait_states = 0;
    slave_error = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
  end

  task automatic fail(string message);
    failures++;
    if (failures <= 10)
      $display("BENCH FAIL %0t apb: %s", $realtime, message);
  endtask

  // setup, access, then wait for pready
  initial forever begin
    access_t a;
    int waits;
    wait (queue.size() != 0);
    a = queue[0];
    @(posedge pclk);
    #1ns;
    apb_paddr = a.address;
    apb_pwrite = a.write;
    apb_pwdata = a.data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #1ns;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1 || waits > 1000)
        break;
      waits++;
    end
    if (waits > 1000)
      fail($sformatf("no pready for the access to 0x%03h", a.address));
    read_data = apb_prdata;
    wait_states = waits;
    slave_error = apb_pslverr;
    if (apb_pslverr !== a.error)
      fail($sformatf("pslverr %b for the access to 0x%03h", apb_pslverr, a.address));
    if (a.check && (read_data & a.mask) !== (a.data & a.mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", a.address, read_data, a.data,
                     a.mask));
    #1ns;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    void'(queue.pop_front());
    completed++;
  end

  function automatic void post(logic write, logic [11:0] address, logic [31:0] data, logic check, logic [31:0] mask);
    access_t a;
    a.write = write;
    a.address = address;
    a.data = data;
    a.check = check;
    a.mask = mask;
    a.error = 1'b0;
    queue.push_back(a);
    issued++;
  endfunction

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    post(1'b1, address, data, 1'b0, '0);
    wait (completed == issued);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    post(1'b0, address, '0, 1'b0, '0);
    wait (completed == issued);
    data = read_data;
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    post(1'b0, address, expected, 1'b1, mask);
    wait (completed == issued);
  endtask

  // an address outside the register map completes with pslverr high and reads 0
  task automatic check_unmapped(input logic [11:0] address, input logic [31:0] data);
    access_t a;
    a.write = 1'b1;
    a.address = address;
    a.data = data;
    a.check = 1'b0;
    a.mask = '0;
    a.error = 1'b1;
    queue.push_back(a);
    a.write = 1'b0;
    a.data = '0;
    a.check = 1'b1;
    a.mask = '1;
    queue.push_back(a);
    issued += 2;
    wait (completed == issued);
  endtask

endmodule
