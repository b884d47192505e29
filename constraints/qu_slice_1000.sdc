# SPEED GRADE 1.0 GHZ
# The core clock runs at 1.0 ns. The slice ports keep the budgets derived for this clock from
# flat timing (Bobolink-QU plan, Speed grade 1.0 GHz), and the rest is the release's.
set core_period 1000.0
set slice_budget 650
set park_budget 515

source constraints/qu_slice.sdc
