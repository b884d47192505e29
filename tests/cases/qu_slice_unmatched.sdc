# Fault: the slice constraints with a false path from a misspelled scan enable, which matches nothing.
source constraints/qu_slice.sdc
set_false_path -from [get_ports scan_enable]
