# Fault: the release's slice constraints with the default core period moved to the grade's 1.0 ns.
set core_period 1000.0
set slice_budget 693
set park_budget 550
source constraints/qu_slice.sdc
