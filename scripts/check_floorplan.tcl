source flow/common/kit.tcl

# INPUT
# CHECK_ODB names a saved database, or CHECK_DEF a DEF, which needs the kit's LEF, the
# SRAM's, the sensor's and the slice abstract (SLICE_LEF). CHECK_LEF names the top's
# abstract, of which only the pins and the outline can be checked.
set abstract [info exists ::env(CHECK_LEF)]
if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
} elseif {$abstract} {
  read_lef -tech $kit_tech_lef
  read_lef -library $::env(CHECK_LEF)
} else {
  read_lef -tech $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef -library $lef
  }
  read_lef -library $kit_sram_lef
  read_lef -library views/thermal_droop_sensor.lef
  if {[info exists ::env(SLICE_LEF)]} {
    read_lef -library $::env(SLICE_LEF)
  }
  read_def $::env(CHECK_DEF)
}

set tech [ord::get_db_tech]
set failures 0

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc result {check pass text} {
  if {$pass eq "n/a"} {
    puts [format "N/A   %-18s %s" $check $text]
    return
  }
  puts [format "%-5s %-18s %s" [expr {$pass ? "PASS" : "FAIL"}] $check $text]
  if {!$pass} {
    incr ::failures
  }
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc block_insts {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -index 0 [lmap inst $found { list [$inst getName] $inst }]]
}

# Shapes of the signal wires as {layer box}; vias count on both of their layers.
proc signal_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
        lappend shapes [list [$layer getName] [$shape getBox]]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape getBox]]
    }
  }
  return $shapes
}

# PORTS
# Every signal port as {name side layer position}, the position being the centre of its
# first shape along its edge. The outline is {x1 y1 x2 y2}.
proc edge_side {outline box} {
  lassign $outline x1 y1 x2 y2
  if {[$box yMin] == $y1} {
    return south
  } elseif {[$box xMin] == $x1} {
    return west
  } elseif {[$box yMax] == $y2} {
    return north
  } elseif {[$box xMax] == $x2} {
    return east
  }
  return inside
}

proc port_entry {outline name box} {
  set side [edge_side $outline $box]
  if {$side in {south north}} {
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $name $side [[$box getTechLayer] getName] $position]
}

set ports {}
if {$abstract} {
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[$candidate isBlock]} {
        set master $candidate
      }
    }
  }
  if {$master eq ""} {
    puts "no block in $::env(CHECK_LEF)"
    puts "abstract: 1 failed"
    exit 1
  }
  set level [$master getName]
  set outline [list 0 0 [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[llength $boxes] == 0} {
      lappend ports [list [$mterm getName] none none 0]
    } else {
      lappend ports [port_entry $outline [$mterm getName] [lindex $boxes 0]]
    }
  }
} else {
  set block [ord::get_db_block]
  set level [$block getName]
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      lappend ports [list [$bterm getName] none none 0]
    } else {
      lappend ports [port_entry $outline [$bterm getName] [lindex [[lindex $bpins 0] getBoxes] 0]]
    }
  }
}

# INTERFACE ORDER
# The port tables of the Bobolink-QU interface (section Ports) give every port, its width
# and, for the core and network ports, their order on the south edge: cores 0 to 3, the
# network, cores 4 to 7, each in table order with bit 0 first. The west edge holds the rest,
# from south to north in the order below, as the integration notes give it.
set west_order {ring_in_valid ring_in_data ring_rst_n ring_clk clk ring_out_valid ring_out_data rst_n scan_en test_mode scan_in scan_out}

proc port_bits {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc interface_tables {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set rows {}
  set section ""
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^=+$} [lindex $lines [expr {$i + 1}]]] && [string trim $line] ne "" && ![regexp {^=+$} $line]} {
      set section $line
    }
    if {$section eq "Ports" && [regexp {^``([A-Za-z0-9_<>]+)``\s+(\d+)\s+(in|out)\s} $line -> name width]} {
      lappend rows [list $name $width]
    }
  }
  return $rows
}

set interface_rows [interface_tables doc/interface.rst]
set core_rows [lmap row $interface_rows { expr {[string match core<k>_* [lindex $row 0]] ? $row : [continue]} }]
set net_rows [lmap row $interface_rows { expr {[string match net_* [lindex $row 0]] ? $row : [continue]} }]
set west_rows [lmap row $interface_rows { expr {[regexp {^(core<k>_|net_)} [lindex $row 0]] ? [continue] : $row} }]
set south_expected {}
foreach group {0 1 2 3 net 4 5 6 7} {
  set rows [expr {$group eq "net" ? $net_rows : $core_rows}]
  foreach row $rows {
    lassign $row name width
    lappend south_expected {*}[port_bits [string map [list <k> $group] $name] $width]
  }
}
set west_widths [concat {*}$west_rows]
set west_expected {}
foreach name $west_order {
  if {[dict exists $west_widths $name]} {
    lappend west_expected {*}[port_bits $name [dict get $west_widths $name]]
  }
}
set interface_faults {}
if {[llength $core_rows] == 0 || [llength $net_rows] == 0 || [llength $west_rows] == 0} {
  lappend interface_faults "port tables not found in doc/interface.rst"
}
foreach name [dict keys $west_widths] {
  if {$name ni $west_order} {
    lappend interface_faults "$name has no place on the west edge"
  }
}
foreach name $west_order {
  if {![dict exists $west_widths $name]} {
    lappend interface_faults "$name is not in the interface"
  }
}

# Sides and layers: the core and network ports on the south edge (M3 and M5), the rest on
# the west edge (M4 and M6). Order: each edge exactly as the interface gives it.
proc check_port_sides {ports} {
  global level south_expected west_expected interface_faults
  set misplaced {}
  set wrong_layer {}
  set south {}
  set west {}
  foreach port $ports {
    lassign $port name side layer position
    if {$level eq "bobolink_qu"} {
      set wanted [expr {[regexp {^(core[0-7]_|net_)} $name] ? "south" : "west"}]
    } else {
      set wanted south
    }
    if {$side ne $wanted} {
      lappend misplaced "$name:$side"
    }
    set layers [dict get {south {M3 M5} west {M4 M6}} $wanted]
    if {$level eq "bobolink_qu" && $side eq $wanted && $layer ni $layers} {
      lappend wrong_layer "$name:$layer"
    }
    if {$side eq "south"} {
      lappend south [list $name $position]
    } elseif {$side eq "west"} {
      lappend west [list $name $position]
    }
  }
  result pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $ports] ports, [llength $misplaced] off their edge [lrange $misplaced 0 2]"
  if {$level ne "bobolink_qu"} {
    result pin_layers n/a "the slice's own layers are free"
    result pin_order n/a "the slice's own order is free"
    return
  }
  result pin_layers [expr {[llength $wrong_layer] == 0}] \
    "[llength $wrong_layer] on another layer [lrange $wrong_layer 0 2]"

  set faults $interface_faults
  foreach edge {south west} {
    set found [lmap pin [lsort -integer -index 1 [set $edge]] {lindex $pin 0}]
    set expected [set ${edge}_expected]
    if {[llength $found] != [llength $expected]} {
      lappend faults "[llength $found] $edge pins, the interface gives [llength $expected]"
    }
    for {set i 0} {$i < min([llength $found], [llength $expected])} {incr i} {
      if {[lindex $found $i] ne [lindex $expected $i]} {
        lappend faults "$edge pin $i is [lindex $found $i], the interface gives [lindex $expected $i]"
        break
      }
    }
  }
  set text "[llength $south] south and [llength $west] west pins"
  if {[llength $faults] == 0} {
    append text " in the interface's order"
  }
  result pin_order [expr {[llength $faults] == 0}] [join [concat [list $text] [lrange $faults 0 2]] {; }]
}

# OUTLINE OF AN ABSTRACT
# Only its pins and its shape are there to check.
if {$abstract} {
  check_port_sides $ports
  lassign $outline x1 y1 x2 y2
  set ratio [expr {double($x2 - $x1) / ($y2 - $y1)}]
  result outline [expr {$ratio >= 3.5 && $ratio <= 4.5}] [format "%s x %s um, aspect %.2f" \
    [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]] $ratio]
  foreach check {utilization slvt_share keepout_cells keepout_wires sensor_centre pin_spans macro_orientation scan_chains routing_layers} {
    result $check n/a "not in an abstract"
  }
  puts "$level: $failures failed"
  exit [expr {$failures > 0}]
}

# LEVEL TARGETS
# The top's signals reach M7 and its supply M9; the slice stops at M6. Rows count as full
# beyond these shares, which leave room for the clock tree and repair.
if {$level eq "bobolink_qu"} {
  set signal_layers {M2 M3 M4 M5 M6 M7}
  set supply_only_layers {M8 M9}
  set row_limit 0.70
  set chain_count 20
} else {
  set signal_layers {M2 M3 M4 M5 M6}
  set supply_only_layers {}
  set row_limit 0.65
  set chain_count 2
}

# UTILIZATION
# Standard cells, taps included, over the area of the rows.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
if {$row_area > 0} {
  set share [expr {$cell_area / $row_area}]
  result utilization [expr {$share <= $row_limit}] [format "%.1f%% of %.0f um2 of rows (limit %.0f%%)" \
    [expr {100 * $share}] [expr {$row_area / pow([$block getDbUnitsPerMicron], 2)}] [expr {100 * $row_limit}]]
} else {
  result utilization 0 "no rows"
}

# SLVT SHARE
# Logic cells of the super-low threshold flavour, at most 35% of all logic cells. Taps,
# fillers and macros are left out.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$logic_cells > 0} {
  set share [expr {double($slvt_cells) / $logic_cells}]
  result slvt_share [expr {$share <= 0.35}] [format "%.1f%% of %d logic cells (limit 35%%)" \
    [expr {100 * $share}] $logic_cells]
} else {
  result slvt_share 0 "no logic cells"
}

# SENSOR KEEP-OUT
if {$level eq "bobolink_qu"} {
  set sensors [block_insts thermal_droop_sensor]
  if {[llength $sensors] != 1} {
    result keepout_cells 0 "found [llength $sensors] sensors"
    result keepout_wires 0 "found [llength $sensors] sensors"
    result sensor_centre 0 "found [llength $sensors] sensors"
  } else {
    set sensor [lindex $sensors 0 1]
    set body [$sensor getBBox]
    set halo [ord::microns_to_dbu 5.0]
    set x1 [expr {[$body xMin] - $halo}]
    set y1 [expr {[$body yMin] - $halo}]
    set x2 [expr {[$body xMax] + $halo}]
    set y2 [expr {[$body yMax] + $halo}]

    set intruders {}
    foreach inst [$block getInsts] {
      if {$inst ne $sensor && [$inst isPlaced] && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
        lappend intruders [$inst getName]
      }
    }
    result keepout_cells [expr {[llength $intruders] == 0}] \
      "[llength $intruders] instances in ([um $x1] [um $y1]) ([um $x2] [um $y2]) [lrange $intruders 0 2]"

    set low_layers {M1 M2 M3 M4 M5}
    set wires {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] in $low_layers && [overlaps $box $x1 $y1 $x2 $y2]} {
            lappend wires "[$net getName]/[[$box getTechLayer] getName]"
          }
        }
      }
      if {[$net isSpecial]} {
        continue
      }
      foreach shape [signal_shapes $net] {
        lassign $shape layer box
        if {$layer in $low_layers && [overlaps $box $x1 $y1 $x2 $y2]} {
          lappend wires "[$net getName]/$layer"
        }
      }
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    set unblocked [lmap layer $low_layers { expr {$layer in $blocked ? [continue] : $layer} }]
    result keepout_wires [expr {[llength $wires] == 0 && [llength $unblocked] == 0}] \
      "[llength $wires] M1-M5 wires [lrange [lsort -unique $wires] 0 2], layers not blocked: $unblocked"

    set dx [expr {([$body xMin] + [$body xMax] - [$die xMin] - [$die xMax]) / 2.0}]
    set dy [expr {([$body yMin] + [$body yMax] - [$die yMin] - [$die yMax]) / 2.0}]
    set distance [expr {sqrt($dx * $dx + $dy * $dy) / [$block getDbUnitsPerMicron]}]
    result sensor_centre [expr {$distance <= 40.0}] [format "%.1f um from the block's centre (limit 40)" $distance]
  }
} else {
  result keepout_cells n/a "no sensor in $level"
  result keepout_wires n/a "no sensor in $level"
  result sensor_centre n/a "no sensor in $level"
}

# PIN SIDES, LAYERS AND ORDER
check_port_sides $ports

# The pins of each core lie beneath its slice, and the network's beneath the sensor bay.
if {$level eq "bobolink_qu"} {
  foreach entry [block_insts qu_slice] {
    lassign $entry name inst
    regexp {(\d+)$} $name -> k
    set box [$inst getBBox]
    set span(core$k) [list [$box xMin] [$box xMax]]
  }
  if {[info exists span(core3)] && [info exists span(core4)]} {
    set span(net) [list [lindex $span(core3) 1] [lindex $span(core4) 0]]
  }
  foreach port $ports {
    lassign $port name side layer position
    if {$side ne "south"} {
      continue
    }
    set group [expr {[regexp {^core([0-7])_} $name -> k] ? "core$k" : "net"}]
    lappend positions($group) $position
  }
  set faults {}
  foreach group [array names positions] {
    if {[info exists span($group)]} {
      lassign $span($group) from to
      set outside [llength [lmap x $positions($group) { expr {$x < $from || $x > $to ? $x : [continue]} }]]
      if {$outside} {
        lappend faults "$group: $outside pins outside ([um $from] [um $to])"
      }
    } else {
      lappend faults "no span for $group"
    }
  }
  result pin_spans [expr {[llength $faults] == 0}] [join [lrange $faults 0 2] {; }]
} else {
  result pin_spans n/a "the slice's own order is free"
}

# OUTLINE
# The die is about four times as wide as tall, and the channels between slices, the sensor
# bay aside, are at most 10 um wide.
if {$level eq "bobolink_qu"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set faults {}
  if {$ratio < 3.5 || $ratio > 4.5} {
    lappend faults [format "aspect %.2f" $ratio]
  }
  set edges [lsort -integer -index 0 [lmap entry [block_insts qu_slice] {
    set box [[lindex $entry 1] getBBox]
    list [$box xMin] [$box xMax]
  }]]
  set widest 0
  for {set k 1} {$k < [llength $edges]} {incr k} {
    if {$k == 4} {
      continue
    }
    set gap [expr {[lindex $edges $k 0] - [lindex $edges [expr {$k - 1}] 1]}]
    set widest [expr {max($widest, $gap)}]
  }
  if {$widest > [ord::microns_to_dbu 10.0]} {
    lappend faults "channel [um $widest] um"
  }
  result outline [expr {[llength $faults] == 0}] [format "%s x %s um, aspect %.2f, widest channel %s um; %s" \
    [um [$die dx]] [um [$die dy]] $ratio [um $widest] [join $faults {; }]]
} else {
  result outline n/a "the slice's shape follows the top"
}

# MACRO ORIENTATION
set faults {}
if {$level eq "bobolink_qu"} {
  set previous -1
  foreach entry [block_insts qu_slice] {
    lassign $entry name inst
    if {[$inst getOrient] ne "R0"} {
      lappend faults "$name [$inst getOrient]"
    }
    set x [[$inst getBBox] xMin]
    if {$x <= $previous} {
      lappend faults "$name out of index order"
    }
    set previous $x
  }
  foreach entry [block_insts thermal_droop_sensor] {
    lassign $entry name inst
    if {[$inst getOrient] ne "R0"} {
      lappend faults "$name [$inst getOrient]"
    }
  }
  set count [expr {[llength [block_insts qu_slice]] + [llength [block_insts thermal_droop_sensor]]}]
  if {$count != 9} {
    lappend faults "$count blocks, not 9"
  }
} else {
  # One SRAM flush with each side edge, pins facing inwards: the west one mirrored.
  set srams [lsort -integer -index 0 [lmap entry [block_insts fakeregfile_128x64] {
    list [[[lindex $entry 1] getBBox] xMin] [lindex $entry 1]
  }]]
  set core [$block getCoreArea]
  if {[llength $srams] != 2} {
    lappend faults "[llength $srams] SRAMs, not 2"
  } else {
    set west [lindex $srams 0 1]
    set east [lindex $srams 1 1]
    if {[$west getOrient] ne "MY" || [[$west getBBox] xMin] != [$core xMin]} {
      lappend faults "[$west getName] [$west getOrient] at [um [[$west getBBox] xMin]]"
    }
    if {[$east getOrient] ne "R0" || [[$east getBBox] xMax] != [$core xMax]} {
      lappend faults "[$east getName] [$east getOrient] at [um [[$east getBBox] xMax]]"
    }
  }
}
result macro_orientation [expr {[llength $faults] == 0}] [join [lrange $faults 0 3] {; }]

# SCAN CHAINS
# Each chain is traced from scan_in[i] through SI and QN, buffers and inverters, and the
# slices' own chains, to scan_out[i].
# True where the net is scan_en or lies behind it through buffers, delay cells and pairs of
# inverters, which repair puts on it.
proc from_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return 0
    }
    set net [[lindex [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
  }
  return 0
}

proc chain_next {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop [[$inst findITerm QN] getNet]]
      }
      if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        return [list block [[$inst findITerm "scan_out\[$bit\]"] getNet]]
      }
      # Buffers and inverters, which repair may put on any net, have one signal input. The
      # AND2 in front of a scan output passes the chain if its other input is scan_en.
      set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
      set passes [expr {[llength $inputs] == 1 && ![$master isBlock]}]
      if {[llength $inputs] == 2 && [string match AND2* [$master getName]]} {
        set other [lindex [lmap term $inputs { expr {$term eq $iterm ? [continue] : $term} }] 0]
        set passes [expr {$other ne "" && [from_scan_enable [$other getNet]]}]
      }
      if {$passes} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
        return [list port $bit]
      }
    }
  }
  return {}
}

set complete 0
set faults {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$scan_in getNet]
  set flops 0
  set blocks 0
  set end ""
  while {$flops + $blocks < 100000} {
    set hop [chain_next $net]
    if {[llength $hop] == 0} {
      break
    }
    lassign $hop kind next
    if {$kind eq "port"} {
      set end $next
      break
    }
    if {$next eq "NULL"} {
      break
    }
    if {$kind eq "flop"} {
      incr flops
    } else {
      incr blocks
    }
    set net $next
  }
  if {$end eq $chain} {
    incr complete
    incr stitched $flops
  } else {
    lappend faults "chain $chain ends after $flops flops"
  }
}
# Spare flops have their clock tied off, so they stay out of the chains until a change uses them.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_driver ""
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL"} {
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set clock_driver [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if {[string match TIE* $clock_driver]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  lappend faults "$stitched of $scan_flops scan flops on chains"
}
result scan_chains [expr {[llength $faults] == 0}] \
  "$complete of $chain_count chains complete, $stitched flops, $spare_flops spare flops with a tied clock; [join [lrange $faults 0 2] {; }]"

# ROUTING LAYERS
set faults {}
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {!$special && $layer ni $signal_layers} {
        lappend faults "[$net getName] on $layer"
      }
      if {$special && [string index $layer 1] > [string index [lindex $signal_layers end] 1] && $layer ni $supply_only_layers} {
        lappend faults "[$net getName] on $layer"
      }
    }
  }
  if {$special} {
    continue
  }
  foreach shape [signal_shapes $net] {
    lassign $shape layer box
    if {$layer ni $signal_layers && $layer ne "M1"} {
      lappend faults "[$net getName] on $layer"
    }
  }
}
set max_layer [$block getMaxRoutingLayer]
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
if {$max_name ne "unset" && $max_name ne [lindex $signal_layers end]} {
  lappend faults "top routing layer set to $max_name"
}
result routing_layers [expr {[llength $faults] == 0}] \
  "signals [lindex $signal_layers 0]-[lindex $signal_layers end], top layer setting $max_name; [join [lrange [lsort -unique $faults] 0 2] {; }]"

puts "$level: $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
