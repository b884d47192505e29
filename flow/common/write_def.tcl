read_db $::env(CHECK_ODB)
write_def $::env(DEF_OUT)

# An abstract of a block for the floorplan check of a level above it
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef $::env(LEF_OUT)
}
