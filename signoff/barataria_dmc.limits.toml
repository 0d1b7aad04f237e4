kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_ck"]
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.172]

[[timing.clock]]
name = ["clk_h"]
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.343]

[[timing.clock]]
name = ["clk_q"]
modes = ["func"]
period_ns = 22.856
uncertainty_ns = [0.05, 0.686]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["dfi_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.3]

[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 11.4]
output_ns = [0.0, 11.4]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["rst_n", "fabric_phase"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_bursts_per_kcycle"
min = 200

[[goal]]
figure = "macro_area_um2"
min = 962000

[[goal]]
figure = "die_area_um2"
max = 3155000
