# clk_ck period of the speed grade, from which the crossing bounds and the data transition limit follow in every
# mode. A sign-off configuration for another grade sets it before the constraints are read.
if {![info exists clk_ck_period]} {
  set clk_ck_period 5.0
}
