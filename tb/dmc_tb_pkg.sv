`timescale 1ns/1ps

package dmc_tb_pkg;

  // register offsets
  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_TIMING0 = 12'h010;
  localparam logic [11:0] ADDRESS_TIMING1 = 12'h014;
  localparam logic [11:0] ADDRESS_REFRESH = 12'h018;
  localparam logic [11:0] ADDRESS_PHASE = 12'h01C;
  localparam logic [11:0] ADDRESS_DFI = 12'h020;

  // bench-side view of every register field
  typedef struct packed {
    int enable;
    int odt_enable;
    int t_rcd;
    int t_rp;
    int t_ras;
    int t_rc;
    int t_rrd;
    int t_faw;
    int t_wr;
    int t_wtr;
    int t_rtp;
    int cas_latency;
    int t_rfc;
    int t_refi;
    int read_quota;
    int write_quota;
    int read_timer;
    int write_timer;
    int t_rddata_en;
  } tb_config_t;

  // register reset values, which rst_n or presetn alone gives and which presetn alone can commit
  function automatic tb_config_t reset_config();
    tb_config_t c;
    c.enable = 0;
    c.odt_enable = 1;
    c.t_rcd = 3;
    c.t_rp = 3;
    c.t_ras = 9;
    c.t_rc = 12;
    c.t_rrd = 2;
    c.t_faw = 10;
    c.t_wr = 3;
    c.t_wtr = 2;
    c.t_rtp = 2;
    c.cas_latency = 3;
    c.t_rfc = 40;
    c.t_refi = 682;
    c.read_quota = 2;
    c.write_quota = 2;
    c.read_timer = 64;
    c.write_timer = 64;
    c.t_rddata_en = 2;
    return c;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // the value a field holds after a write of the raw bits
  function automatic tb_config_t clamp_config(tb_config_t c);
    tb_config_t r;
    r.enable = c.enable & 1;
    r.odt_enable = c.odt_enable & 1;
    r.t_rcd = clamp(c.t_rcd & 15, 3, 15);
    r.t_rp = clamp(c.t_rp & 15, 3, 15);
    r.t_ras = clamp(c.t_ras & 31, 8, 31);
    r.t_rc = clamp(c.t_rc & 63, 11, 63);
    r.t_rrd = clamp(c.t_rrd & 15, 2, 15);
    r.t_faw = clamp(c.t_faw & 63, 9, 63);
    r.t_wr = clamp(c.t_wr & 15, 3, 15);
    r.t_wtr = clamp(c.t_wtr & 15, 2, 15);
    r.t_rtp = clamp(c.t_rtp & 15, 2, 15);
    r.cas_latency = clamp(c.cas_latency & 7, 3, 5);
    r.t_rfc = clamp(c.t_rfc & 255, 35, 255);
    r.t_refi = clamp(c.t_refi & 2047, 256, 1560);
    r.read_quota = clamp(c.read_quota & 15, 1, 8);
    r.write_quota = clamp(c.write_quota & 15, 1, 8);
    r.read_timer = clamp(c.read_timer & 255, 16, 255);
    r.write_timer = clamp(c.write_timer & 255, 16, 255);
    r.t_rddata_en = clamp(c.t_rddata_en & 15, 1, 15);
    return r;
  endfunction

  // 2 Gb x16 device figures, in ps
  localparam longint DEVICE_T_RCD = 12500;
  localparam longint DEVICE_T_RP = 12500;
  localparam longint DEVICE_T_RAS = 45000;
  localparam longint DEVICE_T_RC = 57500;
  localparam longint DEVICE_T_RRD = 10000;
  localparam longint DEVICE_T_FAW = 50000;
  localparam longint DEVICE_T_WR = 15000;
  localparam longint DEVICE_T_WTR = 7500;
  localparam longint DEVICE_T_RTP = 7500;
  localparam longint DEVICE_T_RFC = 197500;
  localparam longint DEVICE_T_REFI = 7800000;
  localparam longint DEVICE_T_REFI_HOT = 3900000;
  localparam longint DEVICE_POWER_UP = 200000000;
  localparam longint DEVICE_CKE_WAIT = 400000;

  // initialisation waits of the block, counted for 5.0 ns
  localparam int INIT_POWER_UP_CYCLES = 40001;
  localparam int INIT_CKE_CYCLES = 81;

  function automatic longint period_ps(real period_ns);
    return longint'(period_ns * 1000.0);
  endfunction

  function automatic int cycles_for(longint figure_ps, longint period);
    return int'((figure_ps + period - 1) / period);
  endfunction

  // each minimum in whole cycles, and in t_refi the most cycles between refreshes on average
  function automatic tb_config_t device_cycles(longint period);
    tb_config_t c;
    c = reset_config();
    c.t_rcd = cycles_for(DEVICE_T_RCD, period);
    c.t_rp = cycles_for(DEVICE_T_RP, period);
    c.t_ras = cycles_for(DEVICE_T_RAS, period);
    c.t_rc = cycles_for(DEVICE_T_RC, period);
    c.t_rrd = cycles_for(DEVICE_T_RRD, period);
    c.t_faw = cycles_for(DEVICE_T_FAW, period);
    c.t_wr = cycles_for(DEVICE_T_WR, period);
    c.t_wtr = cycles_for(DEVICE_T_WTR, period);
    c.t_rtp = cycles_for(DEVICE_T_RTP, period);
    c.t_rfc = cycles_for(DEVICE_T_RFC, period);
    c.t_refi = int'(DEVICE_T_REFI / period);
    return c;
  endfunction

  // the timing values of a speed grade, clamped into the register ranges
  function automatic tb_config_t grade_config(longint period);
    return clamp_config(device_cycles(period));
  endfunction

  // c with every minimum spacing raised to the one in m where it is below
  function automatic tb_config_t at_least(tb_config_t c, tb_config_t m);
    tb_config_t r;
    r = c;
    r.t_rcd = c.t_rcd < m.t_rcd ? m.t_rcd : c.t_rcd;
    r.t_rp = c.t_rp < m.t_rp ? m.t_rp : c.t_rp;
    r.t_ras = c.t_ras < m.t_ras ? m.t_ras : c.t_ras;
    r.t_rc = c.t_rc < m.t_rc ? m.t_rc : c.t_rc;
    r.t_rrd = c.t_rrd < m.t_rrd ? m.t_rrd : c.t_rrd;
    r.t_faw = c.t_faw < m.t_faw ? m.t_faw : c.t_faw;
    r.t_wr = c.t_wr < m.t_wr ? m.t_wr : c.t_wr;
    r.t_wtr = c.t_wtr < m.t_wtr ? m.t_wtr : c.t_wtr;
    r.t_rtp = c.t_rtp < m.t_rtp ? m.t_rtp : c.t_rtp;
    r.t_rfc = c.t_rfc < m.t_rfc ? m.t_rfc : c.t_rfc;
    return r;
  endfunction

  // fields of c that break the device's rules at the period, empty when c is legal
  function automatic string illegal_fields(tb_config_t c, longint period);
    tb_config_t d;
    string s;
    d = device_cycles(period);
    s = "";
    if (c.t_rcd < d.t_rcd)
      s = {s, $sformatf(", T_RCD %0d below %0d (tRCD 12.5 ns)", c.t_rcd, d.t_rcd)};
    if (c.t_rp < d.t_rp)
      s = {s, $sformatf(", T_RP %0d below %0d (tRP 12.5 ns)", c.t_rp, d.t_rp)};
    if (c.t_ras < d.t_ras)
      s = {s, $sformatf(", T_RAS %0d below %0d (tRAS 45 ns)", c.t_ras, d.t_ras)};
    if (c.t_rc < d.t_rc)
      s = {s, $sformatf(", T_RC %0d below %0d (tRC 57.5 ns)", c.t_rc, d.t_rc)};
    if (c.t_rrd < d.t_rrd)
      s = {s, $sformatf(", T_RRD %0d below %0d (tRRD 10 ns)", c.t_rrd, d.t_rrd)};
    if (c.t_faw < d.t_faw)
      s = {s, $sformatf(", T_FAW %0d below %0d (tFAW 50 ns)", c.t_faw, d.t_faw)};
    if (c.t_wr < d.t_wr)
      s = {s, $sformatf(", T_WR %0d below %0d (tWR 15 ns)", c.t_wr, d.t_wr)};
    if (c.t_wtr < d.t_wtr)
      s = {s, $sformatf(", T_WTR %0d below %0d (tWTR 7.5 ns)", c.t_wtr, d.t_wtr)};
    if (c.t_rtp < d.t_rtp)
      s = {s, $sformatf(", T_RTP %0d below %0d (tRTP 7.5 ns)", c.t_rtp, d.t_rtp)};
    if (c.t_rfc < d.t_rfc)
      s = {s, $sformatf(", T_RFC %0d below %0d (tRFC 197.5 ns)", c.t_rfc, d.t_rfc)};
    if (c.t_refi > d.t_refi)
      s = {s, $sformatf(", T_REFI %0d above %0d (tREFI 7.8 us)", c.t_refi, d.t_refi)};
    return s.len() == 0 ? s : s.substr(2, s.len() - 1);
  endfunction

  // most cycles between refreshes on average above 85 C
  function automatic int hot_refi(longint period);
    return int'(DEVICE_T_REFI_HOT / period);
  endfunction

  // the same rules with the refresh interval above 85 C
  function automatic string illegal_fields_hot(tb_config_t c, longint period);
    tb_config_t cool;
    string s;
    cool = c;
    cool.t_refi = 0;
    s = illegal_fields(cool, period);
    if (c.t_refi > hot_refi(period))
      s = {s, s.len() == 0 ? "" : ", ",
           $sformatf("T_REFI %0d above %0d (tREFI 3.9 us above 85 C)", c.t_refi, hot_refi(period))};
    return s;
  endfunction

  function automatic logic [31:0] control_word(tb_config_t c);
    return 32'((c.odt_enable & 1) << 1 | (c.enable & 1));
  endfunction

  function automatic logic [31:0] timing0_word(tb_config_t c);
    logic [31:0] w;
    w = '0;
    w[3:0] = 4'(c.t_rcd);
    w[7:4] = 4'(c.t_rp);
    w[12:8] = 5'(c.t_ras);
    w[21:16] = 6'(c.t_rc);
    w[27:24] = 4'(c.t_rrd);
    return w;
  endfunction

  function automatic logic [31:0] timing1_word(tb_config_t c);
    logic [31:0] w;
    w = '0;
    w[5:0] = 6'(c.t_faw);
    w[11:8] = 4'(c.t_wr);
    w[15:12] = 4'(c.t_wtr);
    w[19:16] = 4'(c.t_rtp);
    w[26:24] = 3'(c.cas_latency);
    return w;
  endfunction

  function automatic logic [31:0] refresh_word(tb_config_t c);
    logic [31:0] w;
    w = '0;
    w[7:0] = 8'(c.t_rfc);
    w[26:16] = 11'(c.t_refi);
    return w;
  endfunction

  function automatic logic [31:0] phase_word(tb_config_t c);
    logic [31:0] w;
    w = '0;
    w[3:0] = 4'(c.read_quota);
    w[7:4] = 4'(c.write_quota);
    w[15:8] = 8'(c.read_timer);
    w[23:16] = 8'(c.write_timer);
    return w;
  endfunction

  function automatic logic [31:0] dfi_word(tb_config_t c);
    return 32'(c.t_rddata_en & 15);
  endfunction

  // the fields that the six registers read back, in the order CONTROL, TIMING0, TIMING1, REFRESH, PHASE, DFI
  function automatic tb_config_t config_from_words(logic [31:0] w [6]);
    tb_config_t c;
    c.enable = int'(w[0][0]);
    c.odt_enable = int'(w[0][1]);
    c.t_rcd = int'(w[1][3:0]);
    c.t_rp = int'(w[1][7:4]);
    c.t_ras = int'(w[1][12:8]);
    c.t_rc = int'(w[1][21:16]);
    c.t_rrd = int'(w[1][27:24]);
    c.t_faw = int'(w[2][5:0]);
    c.t_wr = int'(w[2][11:8]);
    c.t_wtr = int'(w[2][15:12]);
    c.t_rtp = int'(w[2][19:16]);
    c.cas_latency = int'(w[2][26:24]);
    c.t_rfc = int'(w[3][7:0]);
    c.t_refi = int'(w[3][26:16]);
    c.read_quota = int'(w[4][3:0]);
    c.write_quota = int'(w[4][7:4]);
    c.read_timer = int'(w[4][15:8]);
    c.write_timer = int'(w[4][23:16]);
    c.t_rddata_en = int'(w[5][3:0]);
    return c;
  endfunction

  // traffic of one core port
  localparam int MODE_IDLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_WORKLOAD = 2;
  localparam int MODE_SCRIPT = 3;

  typedef struct packed {
    int mode;
    int request_percent;
    int write_percent;
    int rd_ready_percent;
    int beat_delay_max;
    int row_base;
    int row_count;
    int column_count;
    int full_strobe_percent;
    int bank_mask;
  } traffic_t;

  function automatic traffic_t idle_traffic();
    traffic_t t;
    t.mode = MODE_IDLE;
    t.request_percent = 100;
    t.write_percent = 50;
    t.rd_ready_percent = 100;
    t.beat_delay_max = 0;
    t.row_base = 0;
    t.row_count = 4;
    t.column_count = 4;
    t.full_strobe_percent = 50;
    t.bank_mask = 3;
    return t;
  endfunction

  // address of one burst: bank, row and column bits 9 to 3
  typedef struct packed {
    logic [2:0]  bank;
    logic [13:0] row;
    logic [6:0]  column;
  } burst_address_t;

  function automatic burst_address_t map_address(int core, logic [27:0] address);
    burst_address_t b;
    b.bank = {2'(core), address[11]};
    b.row = address[25:12];
    b.column = address[10:4];
    return b;
  endfunction

  function automatic logic [27:0] core_address(int core, logic bank_bit, int row, int column);
    logic [27:0] a;
    a = '0;
    a[27:26] = 2'(core);
    a[11] = bank_bit;
    a[25:12] = 14'(row);
    a[10:4] = 7'(column);
    return a;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x >> 16);
    y = y * 32'h7feb352d;
    y = y ^ (y >> 15);
    y = y * 32'h846ca68b;
    y = y ^ (y >> 16);
    return y;
  endfunction

  // contents of a burst that was not written since the device lost its data
  function automatic logic [127:0] background(int epoch, burst_address_t b);
    logic [127:0] d;
    for (int i = 0; i < 4; i++)
      d[32*i +: 32] = mix32({8'(epoch), 24'(b)} ^ (32'(i) << 28) ^ 32'h5bd1e995);
    return d;
  endfunction

  // latency bound of the Command scheduling chapter, in clk_ck cycles
  localparam int D_ENQ = 28;
  localparam int D_HEAD = 24;

  typedef struct packed {
    int read_service;
    int write_service;
    int read_refresh;
    int write_refresh;
    int read_return;
    int refresh_interval;
  } bound_terms_t;

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int phases_needed(int quota, int timer);
    int p;
    if (quota == 1)
      return 2;
    p = 0;
    for (int i = 0; i < 4; i++)
      if (timer >= 4 * (i * quota + 1) + 2)
        p = i;
    return 4 - p;
  endfunction

  function automatic bound_terms_t bound_terms(tb_config_t c, int depth, int phy_latency);
    bound_terms_t b;
    int t_pre;
    int w_act;
    int l_open;
    int t_rtwb;
    int t_wtrb;
    int m_r;
    int m_w;
    int m;
    int t_ret;
    int t_free;
    int k_r;
    int k_w;
    int t_ref;
    t_pre = max2(c.t_ras, max2(max2(c.t_rtp, 2) + 2, c.cas_latency + 3 + c.t_wr));
    w_act = 2 * c.t_faw + 7 * c.t_rrd + 22;
    l_open = t_pre + 13 + max2(c.t_rp, c.t_rc) + w_act + c.t_rcd;
    t_rtwb = c.odt_enable != 0 ? c.cas_latency + 5 : 6;
    t_wtrb = c.cas_latency + 3 + c.t_wtr;
    m_r = c.read_timer + t_wtrb + 2;
    m_w = c.write_timer + t_rtwb + 2;
    m = max2(m_r, m_w);
    t_ret = c.t_rddata_en + phy_latency + 6;
    t_free = t_ret + 8 * depth + 20;
    k_r = phases_needed(c.read_quota, c.read_timer);
    k_w = phases_needed(c.write_quota, c.write_timer);
    t_ref = t_pre + c.t_rp + c.t_rfc + 6;
    b.read_service = D_HEAD + l_open + t_free + m + k_r * (m_r + m_w);
    b.write_service = D_HEAD + l_open + m + k_w * (m_r + m_w);
    b.read_refresh = 2 * m + t_ref + w_act + c.t_rcd + t_free + k_r * (m_r + m_w);
    b.write_refresh = 2 * m + t_ref + w_act + c.t_rcd + k_w * (m_r + m_w);
    b.read_return = t_ret;
    b.refresh_interval = c.t_refi;
    return b;
  endfunction

  // most cycles from the time a refresh falls due to its REFRESH: the longest phase, the wait for PRECHARGE ALL,
  // tRPA, T_RFC behind an earlier REFRESH of the same sequence, and 16 cycles for the registers between them
  function automatic int refresh_slack(tb_config_t c);
    int t_pre;
    int m_r;
    int m_w;
    t_pre = max2(c.t_ras, max2(max2(c.t_rtp, 2) + 2, c.cas_latency + 3 + c.t_wr));
    m_r = c.read_timer + c.cas_latency + 3 + c.t_wtr + 2;
    m_w = c.write_timer + (c.odt_enable != 0 ? c.cas_latency + 5 : 6) + 2;
    return max2(m_r, m_w) + t_pre + c.t_rp + 1 + c.t_rfc + 16;
  endfunction

  // reads_ahead and writes_ahead count the queue position s by type
  function automatic longint latency_bound(bound_terms_t b, logic write, int reads_ahead, int writes_ahead);
    longint base;
    longint bound;
    longint refreshes;
    longint next;
    base = D_ENQ + reads_ahead * b.read_service + writes_ahead * b.write_service;
    base += write ? b.write_service : b.read_service + b.read_return;
    // N counts the refreshes due in the interval and one owed at its start
    refreshes = 2;
    for (int i = 0; i < 1000; i++) begin
      bound = base + refreshes * (write ? b.write_refresh : b.read_refresh);
      next = bound / b.refresh_interval + 2;
      if (next == refreshes)
        return bound;
      refreshes = next;
    end
    return -1;
  endfunction

  function automatic logic [127:0] merge_burst(logic [127:0] old, logic [127:0] data, logic [15:0] strobe);
    logic [127:0] r;
    r = old;
    for (int i = 0; i < 16; i++)
      if (strobe[i])
        r[8*i +: 8] = data[8*i +: 8];
    return r;
  endfunction

endpackage
