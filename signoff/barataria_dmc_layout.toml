# shared by every configuration of the block; each names its build folder in [vars] build
[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the layout is made with the kit's own technology and cell LEF, whose TopVia1 rule the power grid uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# test ports in func mode, unused by the tester and timed with rst_n's budget against the clock of their chain end
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# functional ports in shift mode, driven and observed by the tester at the scan ports' budget
[[timing.port]]
name = ["core*", "dfi_*", "apb_*", "rst_n", "presetn", "fabric_phase", "clk_ck", "pclk"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# capture: scan_clk on every flip-flop through the root muxes with scan_en at 0, at the tester's shift clock
[[timing.clock]]
name = ["scan_clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# every port in capture, driven and observed by the tester at the scan ports' budget
[[timing.port]]
name = ["scan_in*", "scan_out*", "core*", "dfi_*", "apb_*", "rst_n", "presetn", "fabric_phase", "clk_ck", "pclk"]
modes = ["capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "presetn asserts the APB reset asynchronously and is released through the two-stage reset synchroniser in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_request", "u_config.commit_acknowledge", "u_init.init_done", "u_clocks.phase_error"]
reason = "commit request and acknowledge of the configuration handshake, and the status levels INIT_DONE and PHASE_ERROR, each through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_port0.address_error", "u_port1.address_error", "u_port2.address_error", "u_port3.address_error"]
reason = "the sticky ADDRESS_ERROR bits of the four core ports, each through a two-stage synchroniser into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.commit_holding"]
to = ["u_config.config_ck"]
reason = "the holding register is written only while no commit is pending and stays stable until acknowledged; the clk_ck copy loads it on the synchronised commit request"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
  "core0_req_addr[0]", "core0_req_addr[1]", "core0_req_addr[2]", "core0_req_addr[3]",
  "core1_req_addr[0]", "core1_req_addr[1]", "core1_req_addr[2]", "core1_req_addr[3]",
  "core2_req_addr[0]", "core2_req_addr[1]", "core2_req_addr[2]", "core2_req_addr[3]",
  "core3_req_addr[0]", "core3_req_addr[1]", "core3_req_addr[2]", "core3_req_addr[3]"]
reason = "no register has a field above bit 27, and a request is one aligned 16-byte burst, so address bits 3 to 0 select nothing"

# the block's share of the specification's 2.5% static drop per rail; the top keeps 2.0%, since the drops add
[[goal]]
figure = "ir_drop_pct"
max = 0.5

# the block has over 10,000 cells, so its decks run as at a release, without the kit's extra rules
[decks]
extra_rules = false
