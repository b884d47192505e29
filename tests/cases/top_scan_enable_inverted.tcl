# Fault: one inverter put in front of the scan_en input of the gate at scan_out[0].
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set gate [$block findInst scan_out_gate_0]
set enable [$gate findITerm B]
set net [$enable getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] fault_scan_enable_inverter]
$inverter setLocation {*}[$gate getLocation]
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create $block fault_scan_enable_inverted]
$enable disconnect
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$enable connect $inverted
write_db $::env(FAULT_OUT)
