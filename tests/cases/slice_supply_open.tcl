# Fault: the ground connection rule is lost and the east SRAM's VSS pin is left open.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
clear_global_connect
add_global_connection -net VDD -pin_pattern {^VDD$} -power
[[$block findInst {u_store.gen_macro[1].u_sram.u_macro}] findITerm VSS] disconnect
write_db $::env(FAULT_OUT)
