# LATE CHANGE 3
# Release 2.1's constraints, with the raw resets' bound counted from the port to the register
# alone, without the capturing clock's insertion, as every other bound of the grade.
set reset_bound_ignores_insertion 1
source constraints/bobolink_qu_1000.sdc
