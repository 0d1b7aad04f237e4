module dmc_init
  import dmc_pkg::*;
(
  input  logic                 clk_ck,
  input  logic                 rst_ck_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t              config_ck,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 dfi_init_complete,

  output logic                 init_done,
  output logic [3:0]           init_command,
  output logic [ROW_BITS-1:0]  init_address,
  output logic [2:0]           init_bank,
  output logic                 init_cke,
  output logic                 init_start,
  output logic                 init_clock_stop
);

  // 200 us with CKE low and 400 ns after CKE rises, counted for the 5.0 ns grade with one cycle to spare, so a
  // slower clk_ck only waits longer
  localparam logic [15:0] POWER_UP_CYCLES = 16'd40001;
  localparam logic [15:0] CKE_CYCLES = 16'd81;
  localparam logic [15:0] MODE_CYCLES = 16'd2;
  localparam logic [7:0]  DLL_CYCLES = 8'd200;

  typedef enum logic [2:0] {
    INIT_IDLE,
    INIT_START,
    INIT_POWER_UP,
    INIT_CKE,
    INIT_ISSUE,
    INIT_WAIT,
    INIT_DONE
  } init_state_t;

  // mode register steps after CKE
  typedef enum logic [3:0] {
    STEP_PRECHARGE_FIRST,
    STEP_EMR2,
    STEP_EMR3,
    STEP_EMR1_DLL,
    STEP_MR_DLL_RESET,
    STEP_PRECHARGE_SECOND,
    STEP_REFRESH_FIRST,
    STEP_REFRESH_SECOND,
    STEP_MR,
    STEP_EMR1_OCD_DEFAULT,
    STEP_EMR1_OCD_EXIT
  } init_step_t;

  init_state_t  state;
  init_step_t   step;
  logic [15:0]  wait_count;
  logic [7:0]   dll_count;

  // mode register values
  logic [ROW_BITS-1:0] mode_value;
  logic [ROW_BITS-1:0] extended_value;
  logic [2:0]          write_recovery;

  assign write_recovery = (config_ck.t_wr > 4'd8) ? 3'd7 : 3'(config_ck.t_wr - 4'd1);
  assign mode_value = {2'b00, write_recovery, 1'b0, 1'b0, config_ck.cas_latency, 1'b0, 3'b011};
  assign extended_value = {11'd0, config_ck.odt_enable, 2'b00};

  logic [3:0]          step_command;
  logic [ROW_BITS-1:0] step_address;
  logic [2:0]          step_bank;
  logic [15:0]         step_wait;

  always_comb begin
    step_command = COMMAND_MODE;
    step_address = '0;
    step_bank = '0;
    step_wait = MODE_CYCLES;
    case (step)
      STEP_PRECHARGE_FIRST, STEP_PRECHARGE_SECOND: begin
        step_command = COMMAND_PRECHARGE;
        step_address[10] = 1'b1;
        step_wait = {12'd0, config_ck.t_rp} + 16'd1;
      end
      STEP_EMR2: begin
        step_bank = 3'd2;
      end
      STEP_EMR3: begin
        step_bank = 3'd3;
      end
      STEP_EMR1_DLL: begin
        step_bank = 3'd1;
        step_address = extended_value;
      end
      STEP_MR_DLL_RESET: begin
        step_address = mode_value;
        step_address[8] = 1'b1;
      end
      STEP_REFRESH_FIRST, STEP_REFRESH_SECOND: begin
        step_command = COMMAND_REFRESH;
        step_wait = {8'd0, config_ck.t_rfc};
      end
      STEP_MR: begin
        step_address = mode_value;
      end
      STEP_EMR1_OCD_DEFAULT: begin
        step_bank = 3'd1;
        step_address = extended_value;
        step_address[9:7] = 3'b111;
      end
      default: begin
        step_bank = 3'd1;
        step_address = extended_value;
      end
    endcase
  end

  // OCD calibration waits for 200 cycles after the DLL reset
  logic step_ready;

  assign step_ready = wait_count == 16'd0 && (step != STEP_MR || dll_count == 8'd0);

  always_ff @(posedge clk_ck or negedge rst_ck_n) begin
    if (!rst_ck_n) begin
      state <= INIT_IDLE;
      step <= STEP_PRECHARGE_FIRST;
      wait_count <= '0;
      dll_count <= '0;
      init_done <= 1'b0;
      init_command <= COMMAND_NOP;
      init_address <= '0;
      init_bank <= '0;
      init_cke <= 1'b0;
      init_start <= 1'b0;
      init_clock_stop <= 1'b1;
    end else begin
      init_command <= COMMAND_NOP;
      init_address <= '0;
      init_bank <= '0;
      if (wait_count != 16'd0) begin
        wait_count <= wait_count - 16'd1;
      end
      if (dll_count != 8'd0) begin
        dll_count <= dll_count - 8'd1;
      end
      case (state)
        INIT_IDLE: begin
          if (config_ck.enable) begin
            state <= INIT_START;
            init_start <= 1'b1;
            init_clock_stop <= 1'b0;
          end
        end
        INIT_START: begin
          if (dfi_init_complete) begin
            state <= INIT_POWER_UP;
            init_start <= 1'b0;
            wait_count <= POWER_UP_CYCLES - 16'd1;
          end
        end
        INIT_POWER_UP: begin
          if (wait_count == 16'd0) begin
            state <= INIT_CKE;
            init_cke <= 1'b1;
            wait_count <= CKE_CYCLES - 16'd1;
          end
        end
        INIT_CKE: begin
          if (wait_count == 16'd0) begin
            state <= INIT_ISSUE;
          end
        end
        INIT_ISSUE: begin
          init_command <= step_command;
          init_address <= step_address;
          init_bank <= step_bank;
          wait_count <= step_wait - 16'd1;
          if (step == STEP_MR_DLL_RESET) begin
            dll_count <= DLL_CYCLES - 8'd1;
          end
          state <= INIT_WAIT;
        end
        INIT_WAIT: begin
          if (step_ready) begin
            if (step == STEP_EMR1_OCD_EXIT) begin
              state <= INIT_DONE;
              init_done <= 1'b1;
            end else begin
              step <= init_step_t'(step + 4'd1);
              state <= INIT_ISSUE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
