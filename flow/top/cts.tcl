set top_stage_in place
source flow/top/load.tcl

set block [ord::get_db_block]
source flow/top/outline.tcl

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# Adds a placed buffer that drives a new net, and returns that net.
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# CORE CLOCK TRUNK
# The trunk runs from the west port along the spine at the slices' clock pins, and splits
# in three even levels to a tap below each slice. Every branch has the same length, so the
# taps see one arrival.
# The trunk runs 24 um up the spine, below the sensor's keep-out. Larger buffers on wires of
# double width reached the taps at 401 ps at SS once extracted, against 385 ps for these, where
# the estimates had them 85 ps earlier, and the balance then spread the top's registers over
# 59 ps. The trunk keeps BUFx12f and the default rule.
set trunk_cell BUFx12f_ASAP7_75t_R
set trunk_y 24.0
set slices [lsort -dictionary [lmap slice [get_cells -filter "ref_name == qu_slice"] {get_full_name $slice}]]
set tap_x {}
foreach slice $slices {
  set pin [$block findITerm $slice/clk]
  lassign [$pin getAvgXY] found x y
  lappend tap_x [ord::dbu_to_microns $x]
}

set clock_net [$block findNet clk]
set source [$block findNet clk]
set centre [expr {([lindex $tap_x 0] + [lindex $tap_x 7]) / 2}]
set feeder 0
foreach x [list 10.0 [expr {$centre / 3}] [expr {2 * $centre / 3}]] {
  set source [trunk_buffer clk_feed_$feeder $trunk_cell $x $trunk_y $source]
  incr feeder
}

# Returns the nets of the taps below a level's buffer, which sits at the centre of its taps.
proc trunk_level {prefix taps input} {
  set x [expr {([lindex $taps 0] + [lindex $taps end]) / 2}]
  set net [trunk_buffer $prefix $::trunk_cell $x $::trunk_y $input]
  if {[llength $taps] == 1} {
    return [list $net]
  }
  set half [expr {[llength $taps] / 2}]
  return [concat \
    [trunk_level ${prefix}0 [lrange $taps 0 [expr {$half - 1}]] $net] \
    [trunk_level ${prefix}1 [lrange $taps $half end] $net]]
}
set tap_nets [trunk_level clk_trunk $tap_x $source]

# SINKS TO TAPS
# Every sink of the core clock moves to the tap nearest along the spine: the slice above
# it and the top's registers and clock gates between the midpoints to the next taps.
set sinks [$clock_net getITerms]
foreach sink $sinks {
  if {[[$sink getInst] getName] eq "clk_feed_0"} {
    continue
  }
  lassign [$sink getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set best 0
  for {set k 1} {$k < 8} {incr k} {
    if {abs($x - [lindex $tap_x $k]) < abs($x - [lindex $tap_x $best])} {
      set best $k
    }
  }
  $sink disconnect
  $sink connect [lindex $tap_nets $best]
}
foreach net $tap_nets {
  puts [format "trunk: %s %d sinks" [$net getName] [expr {[$net getITermCount] - 1}]]
}

# LEAF AND GATE ROOTS
# Every tap drives the same loads: its slice's clock pin, a leaf root over the top's registers
# near it and, where it has any, a gate root over the clock gates near it. The slices then see
# one arrival and one slew, where taps that also drove their clock gates were up to 26 ps late
# once extracted. Delay for the top's registers goes in below the roots, off the tap.
set leaf_roots {}
set gates_of [dict create]
foreach net $tap_nets slice $slices {
  lassign [[$block findITerm $slice/clk] getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set sinks [$net getITerms]
  set leaf [trunk_buffer [$net getName]_leaf $trunk_cell [expr {$x + 2.0}] [expr {$trunk_y - 1.08}] $net]
  set gates ""
  foreach sink $sinks {
    set inst [$sink getInst]
    if {[$inst getName] eq $slice || [$sink getIoType] eq "OUTPUT"} {
      continue
    }
    $sink disconnect
    if {![string match ICG* [[$inst getMaster] getName]]} {
      $sink connect $leaf
      continue
    }
    if {$gates eq ""} {
      set gates [trunk_buffer [$net getName]_gates $trunk_cell [expr {$x - 2.0}] [expr {$trunk_y - 1.08}] $net]
    }
    $sink connect $gates
    dict lappend gates_of $gates $inst
  }
  lappend leaf_roots $leaf
  if {$gates ne ""} {
    puts [format "trunk: %s drives %d clock gates" [$gates getName] [llength [dict get $gates_of $gates]]]
  }
}

# LEAF TREES
# Each leaf root gets its own tree over the top's registers near its tap. Gated
# branches, ring_clk and the sensor domain behind its clock mux get trees of their own.
# The slice pins are on no tree, so no insertion delay is counted.
set leaf_nets {}
foreach net $leaf_roots {
  lappend leaf_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend leaf_nets ring_clk
set sensor_clock_pin [get_full_name [lindex [get_pins u_sensor_reset.stage1_q*/CLK] 0]]
lappend leaf_nets [[[$block findITerm $sensor_clock_pin] getNet] getName]

# The leaf trees get no wider spacing, since the spine's horizontal tracks are short.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $leaf_nets -no_insertion_delay -apply_ndr none -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set_propagated_clock [all_clocks]

# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_port_budgets
estimate_parasitics -placement

# SLICE BALANCE
# A slice's registers see its pin plus the latency of its own tree, which its timing view
# gives (about 320 ps at SS), so the slice is tapped that much ahead of the top's leaves.
# Buffers go in ahead of each leaf root, and ahead of each clock gate whose branch is
# still early, until the top's registers arrive with the slices' registers, at their mean
# over all eight. The first round takes the delay of a stage as a guess on the long side,
# and the later rounds measure it.
source flow/top/clock_balance.tcl
set delay_cell BUFx4_ASAP7_75t_R
set stage_delay 40.0
# Whole stages of BUFx4 would leave each branch up to half a stage (about 17 ps at SS) off,
# and the branches then spread over a whole stage. Up to two stages of BUFx3, about two
# thirds of one, make up the rest.
set fine_cell BUFx3_ASAP7_75t_R
set fine_ratio 0.65

# Mean late arrival of the registers that a clock net reaches through the tree
proc branch_arrival {net_name} {
  set total 0.0
  set count 0
  foreach pin [get_fanout -from [get_nets $net_name] -endpoints_only] {
    if {![get_property $pin is_clock] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Puts a chain of buffers ahead of one clock input pin: whole stages, then fine ones.
proc delay_input {iterm stages name {fine 0}} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  $iterm disconnect
  for {set stage 0} {$stage < $stages + $fine} {incr stage} {
    set master [expr {$stage < $stages ? $::delay_cell : $::fine_cell}]
    set net [trunk_buffer ${name}_$stage $master [expr {$x + 0.5 * $stage}] $y $net]
  }
  $iterm connect $net
}

# Whole and fine stages that come nearest to a delay
proc delay_plan {early most_fine} {
  set best ""
  for {set fine 0} {$fine <= $most_fine} {incr fine} {
    set rest [expr {$early - $fine * $::fine_ratio * $::stage_delay}]
    set stages [expr {max(int(round($rest / $::stage_delay)), 0)}]
    set miss [expr {abs($rest - $stages * $::stage_delay)}]
    if {$fine && $fine * $::fine_ratio * $::stage_delay > $early + $::stage_delay / 4} {
      break
    }
    if {$best eq "" || $miss < [lindex $best 2]} {
      set best [list $stages $fine $miss]
    }
  }
  return [lrange $best 0 1]
}

# One target for every branch: the slices' mean register arrival
set target 0.0
foreach slice $slices {
  set target [expr {$target + [slice_register_arrival $slice/clk] / [llength $slices]}]
}
puts [format "balance: target %.1f ps" $target]

for {set round 0} {$round < 3} {incr round} {
  set added 0
  set measured {}
  foreach leaf $leaf_roots {
    set early [expr {$target - [branch_arrival [$leaf getName]]}]
    if {$round && [dict get $first_stages $leaf] > 0} {
      lappend measured [expr {([dict get $first_early $leaf] - $early) / [dict get $first_stages $leaf]}]
    }
    dict set first_early $leaf $early
  }
  if {[llength $measured]} {
    set stage_delay [expr {[tcl::mathop::+ {*}$measured] / [llength $measured]}]
    puts [format "balance: a stage takes %.1f ps" $stage_delay]
  }

  # The first round, on a guessed stage, adds whole stages only.
  foreach leaf $leaf_roots {
    set early [dict get $first_early $leaf]
    lassign [delay_plan $early [expr {$round ? 2 : 0}]] stages fine
    dict set first_stages $leaf [expr {$stages + $fine * $fine_ratio}]
    if {$stages + $fine > 0} {
      set driver [[$block findInst [string range [$leaf getName] 0 end-4]] findITerm A]
      delay_input $driver $stages [$leaf getName]_delay$round $fine
      incr added [expr {$stages + $fine}]
    }
    puts [format "balance: round %d, %s %.1f ps early, %d and %d fine stages" $round [$leaf getName] $early $stages $fine]
  }

  # The delay that all clock gates of a root need goes in ahead of the root, so that their
  # branches share it and part only at the gates. Each gate then gets the rest of its own.
  dict for {root gates} $gates_of {
    set least ""
    foreach gate_inst $gates {
      set early [expr {$target - [branch_arrival [[[$gate_inst findITerm GCLK] getNet] getName]]}]
      if {$least eq "" || $early < $least} {
        set least $early
      }
    }
    set stages [expr {max(int(floor($least / $stage_delay)), 0)}]
    if {$stages > 0} {
      delay_input [[$block findInst [string range [$root getName] 0 end-4]] findITerm A] $stages \
        [$root getName]_delay$round
      incr added $stages
    }
  }
  estimate_parasitics -placement
  dict for {root gates} $gates_of {
    foreach gate_inst $gates {
      set clock_pin [$gate_inst findITerm CLK]
      set output [[$gate_inst findITerm GCLK] getNet]
      set early [expr {$target - [branch_arrival [$output getName]]}]
      lassign [delay_plan $early [expr {$round ? 2 : 0}]] stages fine
      if {$stages + $fine > 0} {
        delay_input $clock_pin $stages [$output getName]_delay$round $fine
        incr added [expr {$stages + $fine}]
      }
    }
  }
  puts "balance: round $round added $added stages"
  estimate_parasitics -placement
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_feed_* [$inst getName]] || [string match clk_trunk* [$inst getName]] || [string match *_delay* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
estimate_parasitics -placement

# REPORTS BEFORE REPAIR
report_clock_skew
report_clock_latency -include_internal_latency
source flow/top/clock_balance.tcl

# SCAN ORDER
# The chains follow the built tree, ahead of any hold repair.
source flow/common/scan_reorder.tcl
estimate_parasitics -placement

# TIMING REPAIR
read_port_budgets
repair_timing -setup -setup_margin 10
repair_hold 8
detailed_placement
check_placement
connect_supplies

# REPORTS
estimate_parasitics -placement
source flow/common/report_stage.tcl
source flow/top/clock_balance.tcl

save_stage cts
