# Speed grade

# Select the functional periods of the grade
# GRADE in the environment names the grade by its clk_core frequency in MHz, and the 120 MHz grade of release 1.0 is
# the default. clk_cfg is exactly twice clk_core in each grade, so that the edges stay aligned.
set grade 120
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}
switch -- $grade {
  120 {
    set func_core_period 8.333
    set func_cfg_period 16.666
  }
  150 {
    set func_core_period 6.666
    set func_cfg_period 13.332
  }
  default {
    error "grade.sdc: no speed grade $grade, only 120 and 150"
  }
}

# Derive the bounds of one core period and of half a core period
# Each is 4% short of its span, rounded to 0.1 ns (8.0 and 4.0 ns at 120 MHz, 6.4 and 3.2 ns at 150 MHz). The bound of
# one period keeps the 250 ps setup uncertainty in hand, and the half-period bound leaves 0.167 ns at 120 MHz and
# 0.133 ns at 150 MHz.
set core_period_bound [format %.1f [expr {0.96 * $func_core_period}]]
set half_period_bound [format %.1f [expr {0.48 * $func_core_period}]]
