# Filler windows and placement of new cells among locked released ones, for the ECO stages
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight]}
}

# The cells are grouped in 5 um squares. Each group frees the fillers nearest its centre, up
# to 8 um away, until they give one and a half times the group's area. Returns the count.
proc clear_windows {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {5 * $dbu}]
  set fillers [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      lassign [center $inst] x y
      dict lappend fillers [expr {$x / $bucket}],[expr {$y / $bucket}] $inst
    }
  }
  set groups [dict create]
  foreach inst $cells {
    lassign [center $inst] x y
    dict lappend groups [expr {$x / $bucket}],[expr {$y / $bucket}] $inst
  }
  set gone [dict create]
  dict for {key members} $groups {
    lassign [split $key ,] gx gy
    set need 0
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [center $inst] x y
      set need [expr {$need + 1.5 * [area $inst]}]
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    set candidates {}
    for {set bx [expr {$gx - 2}]} {$bx <= $gx + 2} {incr bx} {
      for {set by [expr {$gy - 2}]} {$by <= $gy + 2} {incr by} {
        if {![dict exists $fillers $bx,$by]} {
          continue
        }
        foreach filler [dict get $fillers $bx,$by] {
          lassign [center $filler] fx fy
          set distance [expr {abs($fx - $cx) + 2 * abs($fy - $cy)}]
          if {$distance <= 8 * $dbu && ![dict exists $gone $filler]} {
            lappend candidates [list $distance $filler]
          }
        }
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      if {$need <= 0} {
        break
      }
      set filler [lindex $candidate 1]
      dict set gone $filler 1
      set need [expr {$need - [area $filler]}]
    }
  }
  dict for {filler -} $gone {
    odb::dbInst_destroy $filler
  }
  return [dict size $gone]
}

# Every placed cell but the given ones is locked while the detailed placer runs.
proc place_new {cells} {
  set locked {}
  set free [dict create]
  foreach inst $cells {
    dict set free $inst 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc fill_windows {} {
  filler_placement $::kit_fillers
}

# The ECO's own cells are its feed buffers, cone gates and repair buffers (eco1_*), its new
# registers and the spares. Every other cell and net is held as released, so that repairs work
# on the new nets alone. Returns the ECO's cells.
proc hold_released {new_registers} {
  set block [ord::get_db_block]
  set own [dict create]
  foreach name $new_registers {
    dict set own $name 1
  }
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco1_* $name] || [string match spare_* $name] || [dict exists $own $name]} {
      lappend cells $inst
    } elseif {[[$inst getMaster] getType] eq "CORE" || [[$inst getMaster] getType] eq "BLOCK"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![string match eco1_* [$net getName]] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
  return $cells
}

proc release_held {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}
