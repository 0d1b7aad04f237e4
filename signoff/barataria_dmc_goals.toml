# release 2.1's goals at the 200 MHz grade, kept by every layout of it
# the 200 MHz grade: the limits allow clk_ck periods up to 5.714 ns, and this release is built and signed off at 5.0
[[goal]]
figure = "period_clk_ck_ns"
max = 5.0

# release 2.1: power and area recovery at the same grade, 10% below release 2.0's 34.38 mW on the workload and 5%
# below its 767,863 um2 of standard cells
[[goal]]
figure = "power_mw"
max = 31.0

[[goal]]
figure = "cell_area_um2"
max = 730000
