# clk_ck period of the speed grade, from which the crossing bounds and the data transition limit follow in every
# mode. A sign-off configuration for another grade sets it before the constraints are read.
if {![info exists clk_ck_period]} {
  set clk_ck_period 5.0
}

# data transition limit of every mode: a fifth of the clk_ck period, rounded down to 0.1 ns
set data_transition_limit [expr {floor($clk_ck_period / 5.0 * 10.0) / 10.0}]
