# Fault: the east SRAM raised by 0.1 um, off the rows.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set sram [$block findInst {u_store.gen_macro[1].u_sram.u_macro}]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation $x [expr {$y + 100}]
$sram setPlacementStatus FIRM
write_db $::env(FAULT_OUT)
