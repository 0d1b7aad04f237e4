# the compact derivative's own goal: the second SoC's slot, 10% below release 2.1's die of 3,154,095 um2
[[goal]]
figure = "die_area_um2"
max = 2838000
