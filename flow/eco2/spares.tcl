# Spares used and left in each cluster of the routed ECO top. A spare is used once any input has
# left its tie net.
read_db $::env(ECO_BUILD)/route.odb
set block [ord::get_db_block]

set counts [dict create]
set kinds {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> cluster]} {
    continue
  }
  set kind [string map {_ASAP7_75t_R ""} [[$inst getMaster] getName]]
  if {$kind ni $kinds} {
    lappend kinds $kind
  }
  set state left
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_tied* [$net getName]]} {
      set state used
    }
  }
  dict incr counts "$cluster $kind $state"
}

# TABLE
puts "spares: cluster [join $kinds { }] (used/left)"
set total_used 0
set total_left 0
foreach cluster [lsort -integer -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
  set row {}
  foreach kind $kinds {
    set used [expr {[dict exists $counts "$cluster $kind used"] ? [dict get $counts "$cluster $kind used"] : 0}]
    set left [expr {[dict exists $counts "$cluster $kind left"] ? [dict get $counts "$cluster $kind left"] : 0}]
    lappend row "$used/$left"
    incr total_used $used
    incr total_left $left
  }
  puts "spares: $cluster [join $row { }]"
}
puts "spares: $total_used used, $total_left left"
