# Removes the VDDA straps from a copy of the top's grid. Neither VDDA bump then has a strap
# under its pad, and the bump feed points must fail.
read_db $::env(FAULT_IN)
set vdda [[ord::get_db_block] findNet VDDA]
foreach swire [$vdda getSWires] {
  odb::dbSWire_destroy $swire
}
write_db $::env(FAULT_OUT)
