# Fault: every logic cell of the placed slice swapped to its SLVT twin.
read_db $::env(FAULT_IN)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE" && [regsub {_(R|L)$} $name _SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
write_db $::env(FAULT_OUT)
