set ::clock_tree_built 1
set top_stage_in fill
source flow/top/load.tcl

# DETAILED ROUTE
global_route

# GUIDES AT THE SLICE EDGE
# The M6 track along each slice's south edge lies in the strip where the pins' vias land. A
# net with no pin there runs on M4 instead wherever its M6 guide touches that strip, so that
# no wire passes along the slice between the vias.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set strip_height [ord::microns_to_dbu 0.5]
set slice_insts [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "qu_slice" ? $inst : [continue]}
}]
set strips [lmap inst $slice_insts {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $strip_height}]
}]
set m4 [$tech findLayer M4]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set at_slice 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "qu_slice"} {
      set at_slice 1
      break
    }
  }
  if {$at_slice} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "M6"} {
      continue
    }
    set box [$guide getBox]
    foreach strip $strips {
      lassign $strip x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        odb::dbGuide_create $net $m4 $m4 [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
        odb::dbGuide_destroy $guide
        incr moved
        break
      }
    }
  }
}
puts "route: $moved M6 guides at the slices' edges moved to M4"

detailed_route -output_drc $top_build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# SECOND PASS
# Signal nets named in a marker lose their wires and are routed again, with the rest of the
# wiring fixed around them, up to four times. Where a marker lies at a slice's pins, the nets of
# the slice pins within 1 um of it are routed again too, so that the router can change which
# neighbour lands where on M6.
proc marker_nets {report slice_insts} {
  set near [ord::microns_to_dbu 1.0]
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {line list} [regexp -all -line -inline {^\s*srcs:(.*)$} $text] {
    foreach source $list {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS VDDA}} {
        lappend names $name
      }
    }
  }
  foreach {line x1 y1 x2 y2} [regexp -all -line -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set x [ord::microns_to_dbu [expr {($x1 + $x2) / 2}]]
    set y [ord::microns_to_dbu [expr {($y1 + $y2) / 2}]]
    foreach inst $slice_insts {
      set box [$inst getBBox]
      if {$x < [$box xMin] || $x > [$box xMax] || abs($y - [$box yMin]) > $near} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pin [$iterm getBBox]
        if {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) <= $near} {
          lappend names [$net getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}
for {set pass 0} {$pass < 4 && [detailed_route_num_drvs]} {incr pass} {
  set names [marker_nets $top_build/route_drc.rpt $slice_insts]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route: pass [expr {$pass + 2}] routes [llength $names] nets again"
  detailed_route -output_drc $top_build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# ROUTE CHECKS
# The routed database is kept even with markers left, so that the sign-off can judge it. The
# count stands in route_drc.rpt and in the log. The sign-off's routing check runs its own
# checker on the wiring.
set markers [detailed_route_num_drvs]
puts "route: $markers violations left"
set antennas [check_antennas]
puts "route: $antennas antenna violations"
check_placement
connect_supplies

# The hold repair after it reads this database and writes the routed stage.
save_stage detail
