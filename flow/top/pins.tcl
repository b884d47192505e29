set top_stage_in keepout
source flow/top/load.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]

# Places the ports in the given order, evenly between two coordinates along an edge,
# alternating between the given layers.
proc place_edge {ports edge layers from to} {
  set count [llength $ports]
  set pitch [expr {($to - $from) / $count}]
  set i 0
  foreach port $ports {
    set position [expr {$from + ($i + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    if {$edge eq "south"} {
      set location [list $position 0]
    } else {
      set location [list 0 $position]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

# Ports of one interface in the crossbar's field order, each bus from bit 0 up.
proc interface_ports {prefix fields} {
  set ports {}
  foreach field $fields {
    set bits [get_ports -quiet $prefix$field]
    if {[llength $bits] == 0} {
      set bits [get_ports -quiet "$prefix$field\\\[*\\\]"]
    }
    if {[llength $bits] == 0} {
      error "no port matches $prefix$field"
    }
    set names {}
    foreach bit $bits {
      lappend names [get_full_name $bit]
    }
    set ports [concat $ports [lsort -dictionary $names]]
  }
  return $ports
}

proc span {inst} {
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

# SOUTH EDGE
# Cluster crossbar order, west to east: cores 0 to 3, the network, cores 4 to 7. Each
# core's pins lie beneath its own slice and the network's beneath the sensor bay.
set core_fields {
  req_valid req_ready req_opcode req_queue req_warp req_tag req_data
  rsp_valid rsp_ready rsp_status rsp_warp rsp_tag rsp_data
}
set net_fields {
  net_in_valid net_in_flit net_in_credit net_out_valid net_out_flit net_out_credit
}

for {set k 0} {$k < 8} {incr k} {
  set slice [get_full_name [get_cells -filter "ref_name == qu_slice" "*slice$k"]]
  lassign [span $slice] from to
  set slice_span($k) [list $from $to]
  place_edge [interface_ports core${k}_ $core_fields] south {M3 M5} $from $to
}
set bay_from [lindex $slice_span(3) 1]
set bay_to [lindex $slice_span(4) 0]
place_edge [interface_ports "" $net_fields] south {M3 M5} $bay_from $bay_to

# WEST EDGE
# The ring and the clocks enter beside the ring client at the west end of the spine.
# Reset and scan ports follow above the spine.
set spine_ports [concat \
  [interface_ports ring_ {in_valid in_data}] \
  {ring_rst_n ring_clk clk} \
  [interface_ports ring_ {out_valid out_data}]]
place_edge $spine_ports west {M4 M6} 2.0 29.0

set test_ports [concat \
  {rst_n scan_en test_mode} \
  [interface_ports "" {scan_in scan_out}]]
place_edge $test_ports west {M4 M6} 31.0 [expr {$die_height - 4.0}]

# Every port must have been placed by now.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports left unplaced: [lrange $unplaced 0 9]"
}

save_stage pins
