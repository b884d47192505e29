# Fault: an unconnected buffer of no repair's name added to the slice's grid stage.
read_db $::env(FAULT_IN)
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] spare_buffer
write_db $::env(FAULT_OUT)
