module dmc_config
  import dmc_pkg::*;
(
  input  logic    clk_ck,
  input  logic    rst_n,

  input  logic    commit_request,
  input  config_t commit_holding,
  output logic    commit_acknowledge,

  output config_t config_ck
);

  logic request_sync;
  logic load;

  // the handshake has no reset of its own, so neither rst_n nor presetn can replay a commit
  dmc_sync u_sync_request (
    .clk   (clk_ck),
    .rst_n (1'b1),
    .d     (commit_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk_ck) begin
    commit_acknowledge <= request_sync;
  end

  assign load = request_sync && !commit_acknowledge;

  // the holding register is stable from the request until the acknowledge is seen low
  always_ff @(posedge clk_ck or negedge rst_n) begin
    if (!rst_n) begin
      config_ck <= CONFIG_RESET;
    end else if (load) begin
      config_ck <= commit_holding;
    end
  end

  // invariants
  acknowledge_follows_request : assert property (@(posedge clk_ck)
    load |=> commit_acknowledge && !load);

endmodule
