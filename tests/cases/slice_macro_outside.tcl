# Fault: the east SRAM moved 2 um past the slice's east edge.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set sram [$block findInst {u_store.gen_macro[1].u_sram.u_macro}]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation [expr {$x + 2000}] $y
$sram setPlacementStatus FIRM
write_db $::env(FAULT_OUT)
