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
# The trunk runs 24 um up the spine, below the sensor's keep-out.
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
  global trunk_cell trunk_y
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

# LEAF ROOTS
# The slice pin and the clock gates stay on their tap, since their own trees come after
# them. The top's other registers near the tap hang below a leaf buffer, where delay can
# be added later without loading the tap.
set leaf_roots {}
foreach net $tap_nets slice $slices {
  lassign [[$block findITerm $slice/clk] getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set sinks [$net getITerms]
  set leaf [trunk_buffer [$net getName]_leaf $trunk_cell [expr {$x + 2.0}] [expr {$trunk_y - 1.08}] $net]
  foreach sink $sinks {
    set inst [$sink getInst]
    if {[$inst getName] eq $slice || [$sink getIoType] eq "OUTPUT" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    $sink disconnect
    $sink connect $leaf
  }
  lappend leaf_roots $leaf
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
set_wire_rc -clock -layer M5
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
# still early, until the top's registers near a tap arrive with that slice's registers.
# The first round takes the delay of a stage as a guess on the long side, and the later
# rounds measure it.
source flow/top/clock_balance.tcl
set delay_cell BUFx4_ASAP7_75t_R
set stage_delay 40.0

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

# Puts a chain of buffers ahead of one clock input pin.
proc delay_input {iterm stages name} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  $iterm disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [trunk_buffer ${name}_$stage $::delay_cell [expr {$x + 0.5 * $stage}] $y $net]
  }
  $iterm connect $net
}

# Slice whose tap is nearest to an instance pin
proc nearest_slice {iterm} {
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set best 0
  for {set k 1} {$k < 8} {incr k} {
    if {abs($x - [lindex $::tap_x $k]) < abs($x - [lindex $::tap_x $best])} {
      set best $k
    }
  }
  return [lindex $::slices $best]
}

# A clock gate with a large branch can be late even on its tap. It moves one trunk level
# up, ahead of the tap buffer, and the rounds below delay it again as far as needed.
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set gate_inst [$block findInst [get_full_name $gate]]
  set clock_pin [$gate_inst findITerm CLK]
  set output [[$gate_inst findITerm GCLK] getNet]
  set target [slice_register_arrival [nearest_slice $clock_pin]/clk]
  set late [expr {[branch_arrival [$output getName]] - $target}]
  set tap_driver [[[$clock_pin getNet] getFirstOutput] getInst]
  if {$late > $stage_delay / 2 && [string match clk_trunk* [$tap_driver getName]]} {
    set parent [[$tap_driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    puts [format "balance: %s %.1f ps late, moved to %s" [$gate_inst getName] $late [$parent getName]]
  }
}
estimate_parasitics -placement

for {set round 0} {$round < 3} {incr round} {
  set added 0
  set measured {}
  foreach leaf $leaf_roots slice $slices {
    set target [slice_register_arrival $slice/clk]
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
  foreach leaf $leaf_roots slice $slices {
    set early [dict get $first_early $leaf]
    set stages [expr {max(int(round($early / $stage_delay)), 0)}]
    dict set first_stages $leaf $stages
    if {$stages > 0} {
      set driver [[$block findInst [string range [$leaf getName] 0 end-4]] findITerm A]
      delay_input $driver $stages [$leaf getName]_delay$round
      incr added $stages
    }
    puts [format "balance: round %d, %s %.1f ps early, %d stages" $round [$leaf getName] $early $stages]
  }
  estimate_parasitics -placement
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set gate_inst [$block findInst [get_full_name $gate]]
    set clock_pin [$gate_inst findITerm CLK]
    set output [[$gate_inst findITerm GCLK] getNet]
    set target [slice_register_arrival [nearest_slice $clock_pin]/clk]
    set early [expr {$target - [branch_arrival [$output getName]]}]
    set stages [expr {max(int(round($early / $stage_delay)), 0)}]
    if {$stages > 0} {
      delay_input $clock_pin $stages [$output getName]_delay$round
      incr added $stages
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

# TIMING REPAIR
read_port_budgets
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
connect_supplies

# REPORTS
estimate_parasitics -placement
source flow/common/report_stage.tcl
source flow/top/clock_balance.tcl

save_stage cts
