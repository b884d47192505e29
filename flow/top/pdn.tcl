set top_stage_in pins
source flow/top/load.tcl

set block [ord::get_db_block]
set sensor [get_full_name [get_cells -filter "ref_name == thermal_droop_sensor"]]

# TAPS
tapcell -tapcell_master $kit_tap -endcap_master $kit_tap -distance 25 -halo_width_x 0 -halo_width_y 0

# SUPPLY NETS
# VDDA reaches only the sensor. Its ground is the common VSS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern "^$sensor\$" -pin_pattern {^VDDA$} -power
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps over the cell rows, M7 to M9 over everything.
# M8 and M9 carry only power. Their straps of one net lie closer than a bump pad is wide,
# so every VDD or VSS bump on the 50 um grid lands on straps of its net.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
# TOP_M8_PITCH and TOP_M9_PITCH change the pitches, with each net's straps half a pitch apart.
set m8_pattern {-spacing 4.65 -pitch 12.5}
if {[info exists ::env(TOP_M8_PITCH)]} {
  set m8_pattern [list -spacing [expr {$::env(TOP_M8_PITCH) / 2.0 - 1.6}] -pitch $::env(TOP_M8_PITCH)]
}
add_pdn_stripe -grid top -layer M8 -width 1.6 {*}$m8_pattern -offset 2.0 -nets {VDD VSS}

# The M9 pattern is anchored to the sensor. Two of its gaps, 30.6 um apart at the sensor's
# west and east edges, take the VDDA straps that run from the VDDA bumps to the sensor.
# With TOP_M9_PITCH, TOP_M9_SHIFT moves the pattern west, so that a narrower gap stays
# centred on them.
set sensor_x [ord::dbu_to_microns [[[$block findInst $sensor] getBBox] xMin]]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set vdda_west [expr {$sensor_x - 0.2}]
set vdda_east [expr {$vdda_west + 30.6}]
set m9_offset [expr {fmod($vdda_west - 3.06 - $core_x, 12.24)}]
set m9_pattern {-spacing 4.52 -pitch 12.24}
if {[info exists ::env(TOP_M9_PITCH)]} {
  set m9_pitch $::env(TOP_M9_PITCH)
  set m9_offset [expr {fmod($vdda_west - $m9_pitch / 4.0 - $::env(TOP_M9_SHIFT) - $core_x, $m9_pitch)}]
  set m9_pattern [list -spacing [expr {$m9_pitch / 2.0 - 1.6}] -pitch $m9_pitch]
}
add_pdn_stripe -grid top -layer M9 -width 1.6 {*}$m9_pattern -offset $m9_offset -nets {VDD VSS}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# Each slice brings its supply up on M6, joined by the top's M7 straps. TOP_SLICE_HALO keeps the
# top's own straps below M7 that far from the slices.
set slice_halo {}
if {[info exists ::env(TOP_SLICE_HALO)]} {
  set slice_halo [list -halo $::env(TOP_SLICE_HALO)]
}
define_pdn_grid -name slices -macro -cells {^qu_slice$} -grid_over_boundary -voltage_domains CORE {*}$slice_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# SENSOR
# The sensor's VDDA and VSS bars run north-south on M7. M8 straps cross them, and two M9
# straps, one on each side of the body under the VDDA bumps, feed the M8 straps.
define_pdn_grid -name sensor -macro -instances "^$sensor\$" -grid_over_boundary -halo 5 -voltage_domains CORE
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.0 -nets {VDDA VSS}
add_pdn_connect -grid sensor -layers {M7 M8}

# VDDA straps
# The grid generator draws no strap of a secondary net, so the two M9 straps are drawn
# here and joined as an existing grid. They run south to the VDDA bumps' row, whose pads
# reach down to y = 15 um.
set vdda [$block findNet VDDA]
set vdda_wire [odb::dbSWire_create $vdda ROUTED]
set m9 [[ord::get_db_tech] findLayer M9]
set sensor_box [[$block findInst $sensor] getBBox]
foreach centre [list $vdda_west $vdda_east] {
  odb::dbSBox_create $vdda_wire $m9 \
    [ord::microns_to_dbu [expr {$centre - 1.2}]] [ord::microns_to_dbu 15.0] \
    [ord::microns_to_dbu [expr {$centre + 1.2}]] [expr {[$sensor_box yMax] + [ord::microns_to_dbu 5.0]}] STRIPE
}
define_pdn_grid -existing -name vdda_straps
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch {0.114 0.114}

# With TOP_PDN_SLICE_LEF, the grid is laid against that abstract of the slice, whose obstructions
# end the grid generator's straps, and the slices take their own abstract back once it is laid.
# Release 2.2 lays its grid against release 2.0's slice abstract, whose supply pins it shares,
# so that its supply shapes stay release 2.1's. The file's name, which names its library, must
# differ from the slice's own; that library stays in the database, with no instance.
set grid_slices {}
if {[info exists ::env(TOP_PDN_SLICE_LEF)]} {
  set libs_before [lmap lib [[ord::get_db] getLibs] {$lib getName}]
  read_lef -library $::env(TOP_PDN_SLICE_LEF)
  set grid_lib {}
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib getName] ni $libs_before} {
      set grid_lib $lib
    }
  }
  if {$grid_lib eq "" || [$grid_lib findMaster qu_slice] eq "NULL"} {
    error "grid: $::env(TOP_PDN_SLICE_LEF) gave no new library with qu_slice"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qu_slice"} {
      lappend grid_slices [list $inst [$inst getMaster]]
      if {![$inst swapMaster [$grid_lib findMaster qu_slice]]} {
        error "grid: [$inst getName] did not take $::env(TOP_PDN_SLICE_LEF)"
      }
    }
  }
  puts "grid: laid against $::env(TOP_PDN_SLICE_LEF) at [llength $grid_slices] slices"
}

pdngen

foreach entry $grid_slices {
  lassign $entry inst master
  if {![$inst swapMaster $master]} {
    error "grid: [$inst getName] did not take its own abstract back"
  }
}

# M7 AT THE SLICES' PINS
# Every slice pin is reached by a via up to M6 and on to M7. Where a supply strap on M7 crossed
# the pins, the router ran along M6 between the neighbouring pins' vias to the next free M7
# track and shorted them. The M7 straps therefore break for 1 um on each side of a slice's
# south edge, with the vias in that gap. M8 and M9 still join the pieces.
set slice_insts [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "qu_slice" ? $inst : [continue]}
}]
proc via_layers {box} {
  set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
  return [lmap shape [$via getBoxes] {
    expr {[$shape getTechLayer] ne "NULL" ? [[$shape getTechLayer] getName] : [continue]}
  }]
}

set gap [ord::microns_to_dbu 1.0]
set slice_edges [lmap inst $slice_insts {
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMin]
}]
set m7 [[ord::get_db_tech] findLayer M7]
set broken 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      foreach edge $slice_edges {
        lassign $edge x1 x2 y
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMin] >= $y + $gap || [$box yMax] <= $y - $gap} {
          continue
        }
        if {[$box isVia]} {
          if {"M7" in [via_layers $box]} {
            odb::dbSBox_destroy $box
          }
          break
        }
        if {[$box getTechLayer] ne $m7} {
          break
        }
        set xa [$box xMin]
        set xb [$box xMax]
        set ya [$box yMin]
        set yb [$box yMax]
        odb::dbSBox_destroy $box
        if {$ya < $y - $gap} {
          odb::dbSBox_create $swire $m7 $xa $ya $xb [expr {$y - $gap}] STRIPE
        }
        if {$yb > $y + $gap} {
          odb::dbSBox_create $swire $m7 $xa [expr {$y + $gap}] $xb $yb STRIPE
        }
        incr broken
        break
      }
    }
  }
}
puts "pins: $broken M7 straps broken at the slices' south edges"

# OVERLAPPING M6 TO M7 VIAS
# Where a top M6 strap meets a slice's M6 pin under an M7 strap, the top grid and the slices'
# grid each put a via array there, and their cuts break the V6 spacing. The larger array stays.
set removed 0
foreach net_name {VDD VSS} {
  set arrays {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && "M6" in [via_layers $box] && "M7" in [via_layers $box]} {
        lappend arrays [list [expr {[$box dx] * [$box dy]}] $box]
      }
    }
  }
  set kept {}
  foreach entry [lsort -integer -decreasing -index 0 $arrays] {
    set box [lindex $entry 1]
    set overlaps 0
    foreach other $kept {
      if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
          [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
        set overlaps 1
        break
      }
    }
    if {$overlaps} {
      odb::dbSBox_destroy $box
      incr removed
    } else {
      lappend kept $box
    }
  }
}
puts "grid: $removed overlapping M6 to M7 via arrays removed"

# TOP STRAPS OVER THE SLICES
# The grid generator runs the top's M5 and M6 straps into a slice's outline, up to the next
# strap above, where they end beside the slice's own shapes and break the spacing rule. Where
# TOP_SLICE_CLEARANCE is set, those straps stop that far outside every slice, with their vias.
# The pieces between slices keep their feed through the M5 straps from the spine.
proc cut_pieces {from to cut_from cut_to} {
  if {$to <= $cut_from || $from >= $cut_to} {
    return [list [list $from $to]]
  }
  set pieces {}
  if {$from < $cut_from} {
    lappend pieces [list $from $cut_from]
  }
  if {$to > $cut_to} {
    lappend pieces [list $cut_to $to]
  }
  return $pieces
}

if {[info exists ::env(TOP_SLICE_CLEARANCE)]} {
  set clearance [ord::microns_to_dbu $::env(TOP_SLICE_CLEARANCE)]
  set keepouts [lmap inst $slice_insts {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
  }]
  set trimmed 0
  set vias_removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set cut_boxes {}
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni {M5 M6}} {
          continue
        }
        set layer [$box getTechLayer]
        set across [expr {[$layer getName] eq "M6"}]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xa ya xb yb
        set pieces [expr {$across ? [list [list $xa $xb]] : [list [list $ya $yb]]}]
        foreach keepout $keepouts {
          lassign $keepout kx1 ky1 kx2 ky2
          if {$xb <= $kx1 || $xa >= $kx2 || $yb <= $ky1 || $ya >= $ky2} {
            continue
          }
          set next {}
          foreach piece $pieces {
            lassign $piece from to
            set kept [expr {$across ? [cut_pieces $from $to $kx1 $kx2] : [cut_pieces $from $to $ky1 $ky2]}]
            if {$kept ne [list $piece]} {
              lappend cut_boxes [expr {$across ? [list $kx1 $ya $kx2 $yb] : [list $xa $ky1 $xb $ky2]}]
            }
            lappend next {*}$kept
          }
          set pieces $next
        }
        if {$pieces eq [expr {$across ? [list [list $xa $xb]] : [list [list $ya $yb]]}]} {
          continue
        }
        odb::dbSBox_destroy $box
        incr trimmed
        foreach piece $pieces {
          lassign $piece from to
          if {$across} {
            odb::dbSBox_create $swire $layer $from $ya $to $yb STRIPE
          } else {
            odb::dbSBox_create $swire $layer $xa $from $xb $to STRIPE
          }
        }
      }
      # Vias centred on the removed parts
      foreach box [$swire getWires] {
        if {![$box isVia] || ("M5" ni [via_layers $box] && "M6" ni [via_layers $box])} {
          continue
        }
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach cut $cut_boxes {
          lassign $cut x1 y1 x2 y2
          if {$cx >= $x1 && $cx <= $x2 && $cy >= $y1 && $cy <= $y2} {
            odb::dbSBox_destroy $box
            incr vias_removed
            break
          }
        }
      }
    }
  }
  puts "grid: $trimmed M5 and M6 straps cut back from the slices, $vias_removed vias removed"
}

# SLICE INTERIORS
# The top routes no signal over a slice below M7, except in a strip along its south edge.
# The router reaches each M5 pin by a via up to M6 there, where the slice's abstract leaves
# room.
set pin_strip [ord::microns_to_dbu 0.5]
foreach inst $slice_insts {
  set box [$inst getBBox]
  foreach layer {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [expr {[$box yMin] + $pin_strip}] [$box xMax] [$box yMax]
  }
}

save_stage pdn
