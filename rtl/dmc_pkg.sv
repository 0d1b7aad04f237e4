package dmc_pkg;

  localparam int CORES = 4;
  localparam int BANKS = 8;

  // descriptors per bank. Only 32 and 64 are supported, because the descriptor SRAMs are 256 or 512 words and a
  // write-data SRAM holds the beats of at most 64 slots per bank.
`ifdef DMC_QUEUE_DEPTH
  localparam int QUEUE_DEPTH = `DMC_QUEUE_DEPTH;
`else
  localparam int QUEUE_DEPTH = 32;
`endif
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  localparam int ROW_BITS = 14;
  localparam int COLUMN_BITS = 7;
  localparam int TAG_BITS = 4;
  localparam int BEAT_BITS = 64;
  localparam int BURST_BITS = 128;

  // one queued request, stored in the descriptor SRAMs as the low 42 bits of a word
  typedef struct packed {
    logic [15:0] strobe;
    logic [3:0]  tag;
    logic        write;
    logic [6:0]  column;
    logic [13:0] row;
  } descriptor_t;

  // clk_ck copy of the configuration, loaded whole by a commit
  typedef struct packed {
    logic       enable;
    logic       odt_enable;
    logic [3:0] t_rcd;
    logic [3:0] t_rp;
    logic [4:0] t_ras;
    logic [5:0] t_rc;
    logic [3:0] t_rrd;
    logic [5:0] t_faw;
    logic [3:0] t_wr;
    logic [3:0] t_wtr;
    logic [3:0] t_rtp;
    logic [2:0] cas_latency;
    logic [7:0] t_rfc;
    logic [10:0] t_refi;
    logic [3:0] read_quota;
    logic [3:0] write_quota;
    logic [7:0] read_timer;
    logic [7:0] write_timer;
    logic [3:0] t_rddata_en;
  } config_t;

  // configuration after reset, in the APB register file and its clk_ck copy. T_REFI is the smaller count of the
  // refresh interval above 85 C (3.9 us at 5.714 ns), so that the reset values meet the device's rules at both grades
  localparam config_t CONFIG_RESET = '{
    enable:      1'b0,
    odt_enable:  1'b1,
    t_rcd:       4'd3,
    t_rp:        4'd3,
    t_ras:       5'd9,
    t_rc:        6'd12,
    t_rrd:       4'd2,
    t_faw:       6'd10,
    t_wr:        4'd3,
    t_wtr:       4'd2,
    t_rtp:       4'd2,
    cas_latency: 3'd3,
    t_rfc:       8'd40,
    t_refi:      11'd682,
    read_quota:  4'd2,
    write_quota: 4'd2,
    read_timer:  8'd64,
    write_timer: 8'd64,
    t_rddata_en: 4'd2
  };

  // DFI command, as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] COMMAND_NOP = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVATE = 4'b0011;
  localparam logic [3:0] COMMAND_READ = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH = 4'b0001;
  localparam logic [3:0] COMMAND_MODE = 4'b0000;

endpackage
