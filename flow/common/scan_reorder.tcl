# SCAN CHAIN REORDER ALONG THE CLOCK TREE
# The chains were stitched by location before the clock tree, so neighbours in a chain often sit
# on branches that part near the root. Such a hop sees the skew and the derated spread of the
# whole uncommon clock path, and needs hold buffers at FF. Once the tree is built, each chain
# that runs on one clock keeps its flops but takes them in the order of a walk of the tree, so
# that neighbours share as much of their clock path as the tree allows. Callers time the tree
# with propagated clocks before sourcing this.
set block [ord::get_db_block]

proc scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Repeaters that repair puts on a chain's nets: buffers and inverters, the latter in pairs, and
# any other cell of one signal input and one output
proc scan_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [scan_is_flop $inst]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Flop or buffer whose output drives a net, or "" for a port or none
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Input and output nets of a repeater
proc scan_repeater_net {inst io} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq $io} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The pin that takes a chain's last output: the scan output port itself, the A input of the
# gate in front of it, or the first repeater of those that serve the port alone. Moving it
# leaves every functional load of the old last flop where it was.
proc scan_out_sink {chain} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set sink [list port $port]
  set net [$port getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "" || [scan_is_flop $driver]} {
      return $sink
    }
    if {[string match scan_out_gate* [$driver getName]]} {
      return [list pin [$driver findITerm A]]
    }
    if {![scan_is_buffer $driver]} {
      error "scan reorder: scan_out\[$chain\] is driven by [$driver getName]"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set sink [list pin $iterm]
      }
    }
    set net [[lindex $sink 1] getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      return $sink
    }
  }
}

# Connects or disconnects a pin, with the dont_touch marks of its cell and net lifted for it.
# The port nets and the registers behind them carry such marks from placement on.
proc scan_rewire {iterm net} {
  set inst [$iterm getInst]
  set nets [list $net [$iterm getNet]]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set held_nets {}
  foreach each $nets {
    if {$each ne "NULL" && [$each isDoNotTouch]} {
      lappend held_nets $each
      $each setDoNotTouch 0
    }
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach each $held_nets {
    $each setDoNotTouch 1
  }
  $inst setDoNotTouch $held_inst
}

proc scan_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The clock net one stage up the tree: the input of the buffer, inverter or clock gate that
# drives the net, or NULL at the root
proc scan_clock_parent {net} {
  set driver [scan_driver $net]
  if {$driver eq ""} {
    return NULL
  }
  if {[scan_is_buffer $driver]} {
    return [scan_repeater_net $driver INPUT]
  }
  set clock_pin [$driver findITerm CLK]
  if {$clock_pin ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
    return [$clock_pin getNet]
  }
  return NULL
}

# Returns the flops of the chain that scan_in[chain] starts, in order, following each QN to the
# SI pins on its net, or "" where the chain enters a block first.
proc scan_chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    set next ""
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
        } elseif {[scan_is_buffer $inst]} {
          lappend nets [scan_repeater_net $inst OUTPUT]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
          return ""
        }
      }
    }
    if {$next eq "" || [dict exists $seen [$next getName]]} {
      return $flops
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Index of the point nearest to here, the first of equals
proc scan_nearest {here points} {
  set best 0
  set best_distance [scan_distance $here [lindex $points 0]]
  for {set k 1} {$k < [llength $points]} {incr k} {
    set distance [scan_distance $here [lindex $points $k]]
    if {$distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
  }
  return $best
}

# A walk of the clock tree below a net: its own flops first, by nearest neighbour, then the
# nearest branch that is left
proc scan_visit {net children flops_of centres} {
  if {[dict exists $flops_of $net]} {
    lassign [scan_walk [dict get $flops_of $net] $::scan_here] members ::scan_here
    lappend ::scan_order {*}$members
  }
  if {![dict exists $children $net]} {
    return
  }
  set left [dict get $children $net]
  while {[llength $left]} {
    set best [scan_nearest $::scan_here [lmap net $left {dict get $centres $net}]]
    scan_visit [lindex $left $best] $children $flops_of $centres
    set left [lreplace $left $best $best]
  }
}

# Nearest-neighbour walk over a list of {inst point}, from a point
proc scan_walk {members start} {
  set order {}
  set here $start
  while {[llength $members]} {
    set best [scan_nearest $here [lmap member $members {lindex $member 1}]]
    lappend order [lindex $members $best 0]
    set here [lindex $members $best 1]
    set members [lreplace $members $best $best]
  }
  return [list $order $here]
}

# Walks the clock tree above a run of flops of one clock, from ::scan_here, and appends them
# to ::scan_order. Returns the number of tree leaves that the run uses.
proc scan_tree_order {flops} {
  # Clock tree above the run's flops, as nets from each leaf up to the clock's root
  set flops_of [dict create]
  foreach inst $flops {
    dict lappend flops_of [[$inst findITerm CLK] getNet] [list $inst [scan_point $inst]]
  }
  set children [dict create]
  set roots {}
  set points [dict create]
  dict for {leaf members} $flops_of {
    set net $leaf
    while {1} {
      foreach member $members {
        dict lappend points $net [lindex $member 1]
      }
      set parent [scan_clock_parent $net]
      if {$parent eq "NULL"} {
        if {$net ni $roots} {
          lappend roots $net
        }
        break
      }
      set known [dict exists $children $parent]
      if {!$known || $net ni [dict get $children $parent]} {
        dict lappend children $parent $net
      }
      set net $parent
    }
  }
  set centres [dict create]
  dict for {net list} $points {
    set x 0.0
    set y 0.0
    foreach point $list {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set centres $net [list [expr {$x / [llength $list]}] [expr {$y / [llength $list]}]]
  }
  foreach root $roots {
    scan_visit $root $children $flops_of $centres
  }
  return [dict size $flops_of]
}

proc scan_reorder_chain {chain} {
  set block [ord::get_db_block]
  set flops [scan_chain_flops $chain]
  if {[llength $flops] < 2} {
    return
  }

  # Flops of each clock, in the order in which the chain first reaches the clock
  set clocks {}
  set runs [dict create]
  foreach inst $flops {
    set names {}
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
      set name [get_property $clock full_name]
      lappend names $name
      if {$name ni $clocks} {
        lappend clocks $name
      }
    }
    dict lappend runs $names $inst
  }

  # A chain on several clocks is reordered only where SCAN_REORDER_CLOCKS is "each". It then
  # takes each clock's flops as one run along that clock's tree, so that it crosses between
  # clocks once for each clock, where the stitched chain crossed wherever the flops lay.
  if {[llength $clocks] == 1} {
    set runs [dict create $clocks $flops]
  } elseif {![info exists ::env(SCAN_REORDER_CLOCKS)] || $::env(SCAN_REORDER_CLOCKS) ne "each"} {
    puts "scan reorder: chain $chain runs on [llength $clocks] clocks ([join $clocks {, }]), left as stitched"
    return
  }

  # New order
  set ::scan_here [scan_point [lindex $flops 0]]
  set ::scan_order {}
  set leaves 0
  dict for {names members} $runs {
    incr leaves [scan_tree_order $members]
  }
  set order $::scan_order
  if {[llength $order] != [llength $flops]} {
    error "scan reorder: chain $chain lost flops ([llength $order] of [llength $flops])"
  }
  if {[string match *stage1_q* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  # Chain ends
  set first_si [[lindex $flops 0] findITerm SI]
  set chain_in [$first_si getNet]
  lassign [scan_out_sink $chain] sink_kind sink
  set sink_net [$sink getNet]

  # Rewiring
  set old_nets {}
  foreach inst $order {
    set iterm [$inst findITerm SI]
    lappend old_nets [$iterm getNet]
    scan_rewire $iterm NULL
  }
  scan_rewire [[lindex $order 0] findITerm SI] $chain_in
  for {set stage 1} {$stage < [llength $order]} {incr stage} {
    set output [[lindex $order [expr {$stage - 1}]] findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$stage"]
      scan_rewire $output $net
    }
    scan_rewire [[lindex $order $stage] findITerm SI] $net
  }
  set output [[lindex $order end] findITerm QN]
  set tail [$output getNet]
  if {$tail eq "NULL"} {
    set tail [odb::dbNet_create $block "scan_chain${chain}_out"]
    scan_rewire $output $tail
  }
  if {$sink_kind eq "pin"} {
    scan_rewire $sink $tail
  } else {
    set held [$sink_net isDoNotTouch]
    $sink_net setDoNotTouch 0
    $sink disconnect
    $sink connect $tail
    $sink_net setDoNotTouch $held
    $tail setDoNotTouch $held
  }
  lappend old_nets $sink_net

  # Repeaters that the old order left without loads
  set removed 0
  set nets $old_nets
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [scan_driver $net]
    if {$driver eq "" || ![scan_is_buffer $driver]} {
      continue
    }
    set input [scan_repeater_net $driver INPUT]
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    lappend nets $input
  }
  puts [format "scan reorder: chain %d, %d flops on %d leaves, %d repeaters removed" \
    $chain [llength $order] $leaves $removed]
}

set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  scan_reorder_chain $chain
  incr chain
}
