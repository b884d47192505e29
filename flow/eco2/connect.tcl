# Makes a change by connection on a routed top, release 2.0's for late change 2 and release
# 2.1's for late change 3. No cell is added, removed, resized or moved: every edit moves one pin
# to another net. ECO_EDITS names the change's edits, and its new nets take the build folder's
# name as prefix.
set ::clock_tree_built 1
set top_stage_in route
set top_sdc_mode func
source flow/top/load.tcl
set eco_build $::env(ECO_BUILD)
set eco_tag [file tail $eco_build]
set block [ord::get_db_block]
source $::env(ECO_EDITS)

# EDITS
# Every net that loses or gains a pin is touched, and its wiring is laid again by the route stage.
set touched [dict create]
set spares_used [dict create]
set released_moved 0
foreach {inst_name pin_name net_name} $eco_edits {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "$eco_tag: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$eco_tag: no pin $pin_name on $inst_name"
  }
  if {[string match spare_* $inst_name]} {
    dict set spares_used $inst_name [[$inst getMaster] getName]
  } else {
    incr released_moved
  }
  # Spares are placed dont_touch, so that no repair takes them. They keep it once wired.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    # A spare's input may only leave its tie net, and a released pin only its own signal net.
    if {[string match spare_* $inst_name] && [$iterm isInputSignal] && ![string match spare_*_tied* [$old_net getName]]} {
      error "$eco_tag: $inst_name/$pin_name is already in use on [$old_net getName]"
    }
    dict set touched [$old_net getName] 1
    set old_held [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $old_held
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match ${eco_tag}_* $net_name]} {
      error "$eco_tag: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set touched $net_name 1
}

# CHECKS
# Every new net has one driver, and no released net is left without a load.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match spare_*_tied* $name])} {
    error "$eco_tag: net $name has $drivers drivers and $loads loads"
  }
}

# SIZE OF THE CHANGE
set by_master [dict create]
dict for {name master} $spares_used {
  dict incr by_master $master
}
dict for {master count} $by_master {
  puts "$eco_tag: spare $master $count"
}
puts "$eco_tag: [dict size $spares_used] spares used, $released_moved released pins moved, [dict size $touched] nets touched"
set file [open $eco_build/touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

set top_build $eco_build
save_stage connect
write_verilog $eco_build/connect.v
