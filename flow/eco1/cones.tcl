# The fan-in cones of the changed and new registers, read from the patched top's fresh netlist and
# written as a Tcl list that the ECO stage builds into the routed top. A cone ends at registers,
# clock gates, macros and ports, which keep their names in both netlists.
source flow/common/kit.tcl
set eco_build $::env(ECO_BUILD)

read_lef -tech $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef -library $lef
}
read_lef -library $::env(SLICE_LEF)
read_lef -library views/thermal_droop_sensor.lef
foreach lib $kit_libs(SS) {
  read_liberty $lib
}
read_liberty $::env(SLICE_LIB)
read_liberty views/thermal_droop_sensor_ss.lib
read_verilog $eco_build/synth/bobolink_qu.v
link_design bobolink_qu
set block [ord::get_db_block]

# TARGETS
# New registers, and the ring words that carry a read's data (stage 1) and a response's status
# (bits 1:0 of stage 2). A read of 0x018 changes both, and nothing else.
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "BLOCK" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}
set targets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_register $inst]} {
    continue
  }
  if {[regexp {^u_ring_client\.(peak_code|peak_count|reading_taken)} $name]} {
    lappend targets $name new
  } elseif {[regexp {^u_ring_client\.word_data\\?\[([0-9]+)\\?\]} $name -> bit] && ($bit >= 32 && $bit < 64 || $bit in {64 65})} {
    lappend targets $name changed
  }
}

# CONES
set gates [dict create]
set boundary [dict create]
set cone_nets [dict create]
set sinks {}
set waiting {}
foreach {name kind} $targets {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$net getName]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend waiting $net
    }
  }
  lappend sinks [list $name $kind [[$inst getMaster] getName] $pins]
}
while {[llength $waiting] > 0} {
  set waiting [lassign $waiting net]
  set name [$net getName]
  if {[dict exists $cone_nets $name] || [dict exists $boundary $name]} {
    continue
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    dict set boundary $name [list port [[lindex $bterms 0] getName]]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "cones: $name has no driver"
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    dict set boundary $name [list pin [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  dict set cone_nets $name 1
  if {[dict exists $gates [$inst getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
    if {[$iterm isInputSignal]} {
      lappend waiting $pin_net
    }
  }
  dict set gates [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# A new register's output that feeds a cone is a boundary of the register built with it.
set out [open $eco_build/cones.tcl w]
puts $out "# Written by flow/eco1/cones.tcl from [file tail $eco_build]/synth/bobolink_qu.v"
puts $out [list set eco_sinks $sinks]
puts $out [list set eco_gates $gates]
puts $out [list set eco_boundary $boundary]
close $out
set new_count [llength [lsearch -all -index 1 $sinks new]]
puts "cones: [llength $sinks] registers ($new_count new), [dict size $gates] gates, [dict size $boundary] boundary nets"
