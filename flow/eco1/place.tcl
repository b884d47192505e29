# Places the ECO's new cells and the spare clusters with every released cell locked. Fillers go
# only where new cells land, and the gaps that are left are filled again.
set ::clock_tree_built 1
set top_stage_in netlist
set top_sdc_mode func
source flow/top/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source flow/eco1/windows.tcl

# SPARE CLUSTERS
# Sixteen clusters along the spine, below the sensor's keep-out, in the mix of the top's own
# logic (1% of its 63,421 cells).
source flow/top/spares.tcl
set spare_cells [add_spare_clusters 16 [expr {30 * $dbu}]]

# TARGETS
# A feed buffer goes beside the register that drives it. Every other new cell is drawn to the
# mean of the pins that it connects to, in rounds, from the released cells outward.
set new_cells {}
set target [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" || [string match spare_* [$inst getName]]} {
    continue
  }
  lappend new_cells $inst
}
foreach inst $new_cells {
  if {[string match eco1_feed_* [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set target $inst [center [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      dict set target $inst [list $x $y]
    }
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    if {[string match eco1_feed_* [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk* [$net getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $target $neighbour]} {
          lassign [dict get $target $neighbour] x y
        } elseif {[$neighbour getPlacementStatus] ne "NONE"} {
          lassign [center $neighbour] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set target $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $xs]}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $target $inst]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  lassign [dict get $target $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
}

set removed_fill [clear_windows [concat $new_cells $spare_cells]]
set placed [concat $new_cells $spare_cells]
puts "eco: $removed_fill fillers removed in the windows"

# PLACEMENT
place_new $placed
set moved 0
foreach inst $new_cells {
  lassign [dict get $target $inst] x y
  lassign [center $inst] cx cy
  set moved [expr {max($moved, abs($cx - $x) + abs($cy - $y))}]
}
puts [format "eco: %d new cells and %d spare cells placed, at most %.1f um from their targets" \
  [llength $new_cells] [llength $spare_cells] [expr {double($moved) / $dbu}]]
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
fill_windows
check_placement
connect_supplies
save_stage place
