# Fault: the east SRAM turned by 90 degrees in place.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set sram [$block findInst {u_store.gen_macro[1].u_sram.u_macro}]
$sram setPlacementStatus PLACED
$sram setOrient R90
$sram setPlacementStatus FIRM
write_db $::env(FAULT_OUT)
