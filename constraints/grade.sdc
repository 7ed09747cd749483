# The speed grade's core period in ps, which also bounds the crossings and
# the asynchronous resets in every mode. The 1,250 MHz grade's mode files set
# 800 before they source the mode.
if {![info exists grade_period]} {
  set grade_period 937.5
}
