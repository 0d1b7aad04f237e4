`timescale 1ns/1ps

module dmc_tb_ddr2
  import dmc_tb_pkg::*;
(
  input  logic         clk_ck,
  input  longint       cycle,
  input  var real      period_ns,
  input  logic         active,
  input  tb_config_t   rules,
  input  logic         odt_check,
  input  longint       reset_edge,
  input  logic         cs_n,
  input  logic         ras_n,
  input  logic         cas_n,
  input  logic         we_n,
  input  logic [2:0]   bank,
  input  logic [13:0]  address,
  input  logic         cke,
  input  logic         odt,
  input  logic         clk_disable,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic [15:0]  write_mask,
  output logic         read_valid,
  output logic [127:0] read_data,
  output logic         ready,
  output longint       ready_cycle,
  output int           writes_with_odt,
  output int           writes_without_odt,
  output int           failures
);

  typedef enum int {
    POWER_UP,
    CKE_WAIT,
    SEQUENCE,
    OPERATING
  } state_t;

  localparam longint LONG_AGO = -1000000;

  // init sequence steps, in order
  localparam int STEP_PRECHARGE_ALL = 0;
  localparam int STEP_EMR2 = 1;
  localparam int STEP_EMR3 = 2;
  localparam int STEP_EMR1_DLL = 3;
  localparam int STEP_MR_DLL_RESET = 4;
  localparam int STEP_PRECHARGE_ALL_2 = 5;
  localparam int STEP_REFRESH_1 = 6;
  localparam int STEP_REFRESH_2 = 7;
  localparam int STEP_MR = 8;
  localparam int STEP_EMR1_OCD_DEFAULT = 9;
  localparam int STEP_EMR1_OCD_EXIT = 10;

  state_t state;
  int epoch;
  int step;
  logic [127:0] storage [logic [23:0]];

  logic open_bank [8];
  logic [13:0] open_row [8];
  longint last_activate [8];
  longint last_precharge [8];
  logic last_precharge_all [8];
  longint last_read [8];
  longint last_write [8];
  longint activate_history [4];
  longint last_activate_any;
  longint last_read_any;
  longint last_write_any;
  longint last_write_odt;
  longint last_refresh;
  longint last_mode;
  longint last_dll_reset;
  longint burst_end;
  longint write_data_end;
  longint cke_high_at;
  longint refresh_start;
  int refresh_count;
  int refresh_interval;
  int cas_latency;
  logic cke_last;
  logic odt_last;
  logic odt_before_last;
  longint clock_running;
  longint device_period;
  tb_config_t device;
  longint device_refresh_start;
  int device_refresh_count;
  longint pace_from;
  longint pace_base;
  longint pace_count;
  int pace_slack;
  int pace_interval;
  longint pace_judged;
  longint pace_margin;
  logic [2:0] write_bank [$];
  logic [13:0] write_row [$];
  logic [6:0] write_column [$];

  initial begin
    failures = 0;
    epoch = 0;
    state = POWER_UP;
    step = 0;
    ready = 1'b0;
    ready_cycle = LONG_AGO;
    read_valid = 1'b0;
    read_data = '0;
    cke_last = 1'b0;
    odt_last = 1'b0;
    odt_before_last = 1'b0;
    clock_running = 0;
    writes_with_odt = 0;
    writes_without_odt = 0;
    cas_latency = 3;
    device_period = 0;
    pace_judged = 0;
    pace_margin = 1000000;
    pace_restart(0);
    forget_timing();
  end

  // the first 10 failures are printed, and after them the first against each device figure
  bit figure_shown [string];

  task automatic fail(string message, string figure = "");
    failures++;
    if (failures <= 10 || (figure != "" && !figure_shown.exists(figure)))
      $display("BENCH FAIL %0t ddr2 cycle %0d: %s", $realtime, cycle, message);
    if (figure != "")
      figure_shown[figure] = 1'b1;
  endtask

  function automatic void forget_timing();
    for (int b = 0; b < 8; b++) begin
      open_bank[b] = 1'b0;
      open_row[b] = '0;
      last_activate[b] = LONG_AGO;
      last_precharge[b] = LONG_AGO;
      last_precharge_all[b] = 1'b0;
      last_read[b] = LONG_AGO;
      last_write[b] = LONG_AGO;
    end
    for (int i = 0; i < 4; i++)
      activate_history[i] = LONG_AGO;
    last_activate_any = LONG_AGO;
    last_read_any = LONG_AGO;
    last_write_any = LONG_AGO;
    last_write_odt = LONG_AGO;
    last_refresh = LONG_AGO;
    last_mode = LONG_AGO;
    last_dll_reset = LONG_AGO;
    burst_end = LONG_AGO;
    write_data_end = LONG_AGO;
  endfunction

  function automatic string command_name(logic [3:0] command);
    case (command)
      4'b0011: return "ACTIVATE";
      4'b0101: return "READ";
      4'b0100: return "WRITE";
      4'b0010: return "PRECHARGE";
      4'b0001: return "REFRESH";
      4'b0000: return "MODE";
      default: return "NOP";
    endcase
  endfunction

  // the configured spacing first, then the device's own figure in whole cycles of this run's period
  task automatic need(longint since, int gap, int device_gap, string rule, string figure);
    if (cycle - since < gap)
      fail($sformatf("%s: %0d cycles, needs %0d", rule, cycle - since, gap));
    else if (cycle - since < device_gap)
      fail($sformatf("%s: %0d cycles of %0.3f ns, the device needs %0d for %s", rule, cycle - since, period_ns,
                     device_gap, figure), figure);
  endtask

  // after PRECHARGE ALL an 8-bank device needs tRPA, one cycle more than tRP
  task automatic need_precharged(int b, string what);
    int all;
    all = last_precharge_all[b] ? 1 : 0;
    if (open_bank[b])
      fail($sformatf("%s with bank %0d open", what, b));
    need(last_precharge[b], rules.t_rp + all, device.t_rp + all,
         $sformatf("tRP%s before %s (bank %0d)", all != 0 ? "A" : "", what, b),
         all != 0 ? "tRPA, tRP 12.5 ns and one cycle" : "tRP 12.5 ns");
  endtask

  task automatic check_mode(logic [2:0] mode_bank, logic [13:0] value);
    logic [13:0] expected;
    int expected_bank;
    expected = '0;
    case (step)
      STEP_EMR2: expected_bank = 2;
      STEP_EMR3: expected_bank = 3;
      STEP_EMR1_DLL, STEP_EMR1_OCD_DEFAULT, STEP_EMR1_OCD_EXIT: begin
        expected_bank = 1;
        expected[2] = rules.odt_enable != 0;
        expected[9:7] = step == STEP_EMR1_OCD_DEFAULT ? 3'b111 : 3'b000;
      end
      STEP_MR_DLL_RESET, STEP_MR: begin
        expected_bank = 0;
        expected[2:0] = 3'b011;
        expected[6:4] = 3'(rules.cas_latency);
        expected[8] = step == STEP_MR_DLL_RESET;
        expected[11:9] = 3'((rules.t_wr > 8 ? 8 : rules.t_wr) - 1);
      end
      default: begin
        fail($sformatf("mode register %0d written at init step %0d", mode_bank, step));
        return;
      end
    endcase
    if (32'(mode_bank) != expected_bank || value !== expected)
      fail($sformatf("init step %0d writes mode register %0d with 0x%04h, expected %0d with 0x%04h", step + 4,
                     mode_bank, value, expected_bank, expected));
    if (step == STEP_MR_DLL_RESET)
      last_dll_reset = cycle;
    if (step == STEP_EMR1_OCD_DEFAULT && cycle - last_dll_reset < 200)
      fail($sformatf("OCD default %0d cycles after the DLL reset, needs 200", cycle - last_dll_reset));
    if (step == STEP_MR)
      cas_latency = 32'(value[6:4]);
  endtask

  // one DFI command per clk_ck cycle
  always @(posedge clk_ck) begin
    logic [3:0] command;
    int b;
    command = {cs_n, ras_n, cas_n, we_n};
    b = int'(bank);
    read_valid <= 1'b0;
    if (period_ps(period_ns) != device_period) begin
      device_period = period_ps(period_ns);
      device = device_cycles(device_period);
    end

    // write data first, so that a READ on the same edge sees it
    if (write_valid)
      store_write();

    if (active) begin
      if ($isunknown(cke) || $isunknown(cs_n) || (!cs_n && $isunknown({ras_n, cas_n, we_n})))
        fail("unknown CKE or command");
      else if (command != 4'b0111 && !cs_n && $isunknown({bank, address}))
        fail($sformatf("%s with unknown bank or address", command_name(command)));

      if (clk_disable === 1'b1 && (cke || cke_last || (state != POWER_UP && state != OPERATING)))
        fail("dfi_dram_clk_disable high while CKE is high, in the cycle in which CKE falls, or during initialisation");

      // commands turn to NOP when the clk_ck reset asserts, one edge after rst_n is sampled low
      if (state == OPERATING && ready_cycle < reset_edge && cycle >= reset_edge + 1 && !cs_n && command != 4'b0111)
        fail($sformatf("%s %0d cycles after rst_n was sampled low", command_name(command), cycle - reset_edge));

      // CKE edges
      if (cke_last && !cke) begin
        if (cycle <= burst_end)
          fail($sformatf("CKE low during a burst that ends in cycle %0d", burst_end));
        state = POWER_UP;
        ready = 1'b0;
      end
      if (!cke_last && cke) begin
        if (state != POWER_UP)
          fail("CKE rises outside power-up");
        else if (clock_running < cycles_for(DEVICE_POWER_UP, device_period))
          fail($sformatf("CKE rises after %0d cycles of running clock with CKE low (%0.1f us), needs 200 us",
                         clock_running, real'(clock_running) * period_ns / 1000.0), "200 us");
        state = CKE_WAIT;
        step = 0;
        cke_high_at = cycle;
        storage.delete();
        write_bank.delete();
        write_row.delete();
        write_column.delete();
        epoch++;
        forget_timing();
      end
      cke_last = cke;
      if (cke || clk_disable !== 1'b0)
        clock_running = 0;
      else
        clock_running++;

      if (!cke && !cs_n && command != 4'b0111)
        fail($sformatf("%s while CKE is low", command_name(command)));

      if (cycle <= last_refresh + rules.t_rfc - 1 && !cs_n && command != 4'b0111)
        fail($sformatf("%s %0d cycles after REFRESH, tRFC %0d", command_name(command), cycle - last_refresh, rules.t_rfc));
      else if (cycle - last_refresh < device.t_rfc && !cs_n && command != 4'b0111)
        fail($sformatf("%s %0d cycles of %0.3f ns after REFRESH, the device needs %0d for tRFC 197.5 ns",
                       command_name(command), cycle - last_refresh, period_ns, device.t_rfc), "tRFC 197.5 ns");
      if (cycle - last_mode < 2 && !cs_n && command != 4'b0111)
        fail($sformatf("%s %0d cycle after a mode register write, tMRD 2", command_name(command), cycle - last_mode));

      // termination on over write bursts and off over read bursts. Only a WRITE registered with the termination on
      // holds it for WL + 2, also through the drain after rst_n.
      if (odt_check) begin
        if (rules.odt_enable == 0 || state != OPERATING) begin
          if (odt === 1'b1 && cycle > last_write_odt + cas_latency + 1) begin
            if (cycle <= last_write_any + cas_latency + 1)
              fail($sformatf("dfi_odt high %0d cycles after a WRITE registered without termination",
                             cycle - last_write_any));
            else
              fail("dfi_odt high with ODT_ENABLE clear or during initialisation");
          end
        end else begin
          if (odt !== 1'b1 && cycle <= last_write_any + cas_latency + 1)
            fail($sformatf("dfi_odt low %0d cycles after a WRITE, must stay high for WL + 2", cycle - last_write_any));
          if (odt !== 1'b0 && cycle <= last_read_any + cas_latency + 2)
            fail($sformatf("dfi_odt high %0d cycles after a READ, must wait CL + 3", cycle - last_read_any));
          if (command == 4'b0100 && !cs_n && !(odt_last && odt_before_last))
            fail("WRITE without dfi_odt high in the two cycles before it");
        end
      end

      // These hold in either configuration, so they are judged inside a commit window too. dfi_odt rises only while
      // ODT_ENABLE is set, CL + 3 or more after the last READ, and a WRITE then waits for two cycles of it.
      if (odt === 1'b1 && !odt_last && cycle <= last_read_any + cas_latency + 2)
        fail($sformatf("dfi_odt rises %0d cycles after a READ, at the earliest CL + 3", cycle - last_read_any));
      if (command == 4'b0100 && !cs_n && ((odt === 1'b1 && !odt_last) || (odt_last && !odt_before_last)))
        fail("WRITE within two cycles of a rise of dfi_odt");
      if (command == 4'b0101 && !cs_n && (odt_last || odt_before_last))
        fail("READ with dfi_odt high in one of the two cycles before it");

      if (command == 4'b0100 && !cs_n) begin
        if (odt_last && odt_before_last) begin
          writes_with_odt++;
          last_write_odt = cycle;
        end else if (!odt_last && !odt_before_last) begin
          writes_without_odt++;
        end
      end
      odt_before_last = odt_last;
      odt_last = odt === 1'b1;

      if (cke && !cs_n && command != 4'b0111) begin
        case (state)
          POWER_UP: fail($sformatf("%s before CKE rises", command_name(command)));
          CKE_WAIT, SEQUENCE: init_command(command, b);
          default: operating_command(command, b);
        endcase
      end
    end else begin
      cke_last = cke;
    end

    // refresh rate, against T_REFI and against the device's 7.8 us average from the end of initialisation
    if (state == OPERATING) begin
      if (rules.t_refi != refresh_interval) begin
        refresh_interval = rules.t_refi;
        refresh_start = cycle;
        refresh_count = 0;
      end
      if ((cycle - refresh_start) / refresh_interval - refresh_count > 8) begin
        fail($sformatf("refresh postponed past 8 intervals of %0d cycles", refresh_interval));
        refresh_start = cycle;
        refresh_count = 0;
      end
      if ((cycle - device_refresh_start) * device_period / DEVICE_T_REFI - device_refresh_count > 8) begin
        fail($sformatf("refresh postponed past 8 intervals of 7.8 us at %0.3f ns", period_ns), "tREFI 7.8 us");
        device_refresh_start = cycle;
        device_refresh_count = 0;
      end
    end

    // refresh pace, judged from the end of initialisation until rst_n
    if (state == OPERATING && active && ready_cycle > reset_edge) begin
      if (pace_changed())
        pace_restart(pace_interval == rules.t_refi ? 0 : pace_interval + max2(pace_slack, refresh_slack(rules)) + 64);
      if (pace_count >= 0 && cycle > pace_base + (pace_count + 1) * rules.t_refi + pace_slack) begin
        fail($sformatf("refresh pace: REFRESH %0d of T_REFI %0d from cycle %0d not given within %0d cycles of its due time",
                       pace_count + 1, rules.t_refi, pace_base, pace_slack), "refresh pace");
        pace_restart(0);
      end
    end else begin
      pace_restart(0);
    end
  end

  // a refresh falls due every T_REFI cycles of a free-running count, so the k-th REFRESH after an anchor is due
  // exactly k T_REFI after the anchor's own due time, which is no later than the anchor itself. pace_base keeps the
  // earliest anchor that the REFRESHes seen allow. After a change of T_REFI the count runs out its old interval
  // first, so no anchor is taken until a REFRESH that is due after that.
  function automatic void pace_restart(longint wait_cycles);
    pace_from = cycle + wait_cycles;
    pace_count = -1;
    pace_interval = rules.t_refi;
    pace_slack = refresh_slack(rules);
  endfunction

  function automatic logic pace_changed();
    return rules.t_refi != pace_interval || refresh_slack(rules) != pace_slack;
  endfunction

  function automatic void pace_refresh();
    longint late;
    if (pace_count < 0) begin
      if (cycle >= pace_from) begin
        pace_base = cycle;
        pace_count = 0;
      end
      return;
    end
    pace_count++;
    pace_judged++;
    late = cycle - pace_base - pace_count * rules.t_refi;
    if (pace_slack - late < pace_margin)
      pace_margin = pace_slack - late;
    if (late < 0)
      pace_base = cycle - pace_count * rules.t_refi;
  endfunction

  task automatic init_command(logic [3:0] command, int b);
    case (command)
      4'b0010: begin
        if (!address[10])
          fail("single-bank PRECHARGE during initialisation");
        if (step == STEP_PRECHARGE_ALL) begin
          if (cycle - cke_high_at < cycles_for(DEVICE_CKE_WAIT, device_period))
            fail($sformatf("PRECHARGE ALL %0d cycles after CKE rises, needs 400 ns", cycle - cke_high_at), "400 ns");
        end else if (step != STEP_PRECHARGE_ALL_2) begin
          fail($sformatf("PRECHARGE ALL at init step %0d", step));
        end
        for (int i = 0; i < 8; i++) begin
          last_precharge[i] = cycle;
          last_precharge_all[i] = 1'b1;
          open_bank[i] = 1'b0;
        end
        state = SEQUENCE;
        step++;
      end
      4'b0000: begin
        if (state == CKE_WAIT)
          fail("mode register write before the first PRECHARGE ALL");
        for (int i = 0; i < 8; i++)
          need_precharged(i, "MODE");
        check_mode(bank, address);
        last_mode = cycle;
        step++;
        if (step > STEP_EMR1_OCD_EXIT) begin
          state = OPERATING;
          ready = 1'b1;
          ready_cycle = cycle;
          refresh_interval = 0;
          device_refresh_start = cycle;
          device_refresh_count = 0;
        end
      end
      4'b0001: begin
        for (int i = 0; i < 8; i++)
          need_precharged(i, "REFRESH");
        need(last_refresh, rules.t_rfc, device.t_rfc, "tRFC between REFRESH commands", "tRFC 197.5 ns");
        last_refresh = cycle;
        if (step == STEP_REFRESH_1 || step == STEP_REFRESH_2)
          step++;
        else
          fail($sformatf("REFRESH at init step %0d", step + 4));
      end
      default:
        fail($sformatf("%s during initialisation, step %0d", command_name(command), step));
    endcase
  endtask

  task automatic operating_command(logic [3:0] command, int b);
    case (command)
      4'b0011: begin
        need_precharged(b, "ACTIVATE");
        need(last_activate[b], rules.t_rc, device.t_rc, $sformatf("tRC (bank %0d)", b), "tRC 57.5 ns");
        need(last_activate_any, rules.t_rrd, device.t_rrd, "tRRD", "tRRD 10 ns");
        need(activate_history[3], rules.t_faw, device.t_faw, "tFAW", "tFAW 50 ns");
        for (int i = 3; i > 0; i--)
          activate_history[i] = activate_history[i-1];
        activate_history[0] = cycle;
        open_bank[b] = 1'b1;
        open_row[b] = address;
        last_activate[b] = cycle;
        last_activate_any = cycle;
      end
      4'b0101: begin
        if (!open_bank[b])
          fail($sformatf("READ to closed bank %0d", b));
        if (odt_check && rules.odt_enable != 0 && odt === 1'b1)
          fail("READ with dfi_odt high");
        check_column("READ");
        need(last_activate[b], rules.t_rcd, device.t_rcd, $sformatf("tRCD before READ (bank %0d)", b),
             "tRCD 12.5 ns");
        need(last_read_any, 4, 4, "READ to READ", "BL/2");
        need(last_write_any, cas_latency + 3 + rules.t_wtr, cas_latency + 3 + device.t_wtr, "WRITE to READ (tWTR)",
             "WL + BL/2 and tWTR 7.5 ns");
        last_read[b] = cycle;
        last_read_any = cycle;
        if (burst_end < cycle + cas_latency + 4)
          burst_end = cycle + cas_latency + 4;
        if (burst_end < cycle + rules.t_rddata_en + 4)
          burst_end = cycle + rules.t_rddata_en + 4;
        read_data <= fetch(b, open_row[b], address[9:3]);
        read_valid <= 1'b1;
      end
      4'b0100: begin
        if (!open_bank[b])
          fail($sformatf("WRITE to closed bank %0d", b));
        check_column("WRITE");
        need(last_activate[b], rules.t_rcd, device.t_rcd, $sformatf("tRCD before WRITE (bank %0d)", b),
             "tRCD 12.5 ns");
        need(last_write_any, 4, 4, "WRITE to WRITE", "BL/2");
        need(last_read_any, rules.odt_enable != 0 ? cas_latency + 5 : 6, 6, "READ to WRITE (T_RTWB)", "BL/2 + 2");
        last_write[b] = cycle;
        last_write_any = cycle;
        write_data_end = cycle + 7;
        if (burst_end < cycle + 8)
          burst_end = cycle + 8;
        write_bank.push_back(3'(b));
        write_row.push_back(open_row[b]);
        write_column.push_back(address[9:3]);
      end
      4'b0010: begin
        for (int i = 0; i < 8; i++)
          if (address[10] || i == b) begin
            if (open_bank[i]) begin
              need(last_activate[i], rules.t_ras, device.t_ras, $sformatf("tRAS (bank %0d)", i), "tRAS 45 ns");
              need(last_read[i], rules.t_rtp + 2, max2(device.t_rtp, 2) + 2,
                   $sformatf("READ to PRECHARGE (bank %0d)", i), "BL/2 and tRTP 7.5 ns");
              need(last_write[i], cas_latency + 3 + rules.t_wr, cas_latency + 3 + device.t_wr,
                   $sformatf("WRITE to PRECHARGE (bank %0d)", i), "WL + BL/2 and tWR 15 ns");
            end
            open_bank[i] = 1'b0;
            last_precharge[i] = cycle;
            last_precharge_all[i] = address[10];
          end
      end
      4'b0001: begin
        for (int i = 0; i < 8; i++)
          need_precharged(i, "REFRESH");
        need(last_refresh, rules.t_rfc, device.t_rfc, "tRFC between REFRESH commands", "tRFC 197.5 ns");
        last_refresh = cycle;
        refresh_count++;
        device_refresh_count++;
        pace_refresh();
      end
      4'b0000:
        fail("mode register write after initialisation");
      default:
        ;
    endcase
  endtask

  task automatic check_column(string what);
    if (address[2:0] !== 3'd0)
      fail($sformatf("%s column 0x%03h not aligned to a burst", what, address[9:0]));
    if (address[10] !== 1'b0)
      fail($sformatf("%s with auto-precharge", what));
  endtask

  function automatic logic [127:0] fetch(int b, logic [13:0] row, logic [6:0] column);
    burst_address_t key;
    key = {3'(b), row, column};
    if (storage.exists(key))
      return storage[key];
    return background(epoch, key);
  endfunction

  // write data arrives from the PHY in the order of the WRITE commands
  task automatic store_write();
    burst_address_t key;
    if (write_bank.size() == 0) begin
      fail("write data without a WRITE command");
    end else begin
      key = {write_bank.pop_front(), write_row.pop_front(), write_column.pop_front()};
      storage[key] = merge_burst(fetch(int'(key.bank), key.row, key.column), write_data, ~write_mask);
    end
  endtask

endmodule
