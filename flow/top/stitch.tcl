# SCAN STITCH BY LOCATION
# Chains 0 to 15 run through the slices and are wired in the RTL. The top's own flops form
# chains 16 to 18 on clk, split into west, middle and east strips, and chain 19 on ring_clk,
# which in test mode also clocks the sensor domain. Each strip is walked east along its
# southern half and back west along its northern half, so that its chain starts and ends
# at its west end, nearest the scan pins. QN feeds the next SI, so each stage inverts.
set block [ord::get_db_block]

# SCAN OUTPUT GATES
# Every scan output leaves through an AND2 with scan_en. The last flop of a chain is a
# functional register too, so without the gate functional data would toggle the scan pins
# and scan_out would carry a functional-mode path. The gate stands beside the scan pins.
set scan_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_$kit_first]
set scan_enable_net [[$block findBTerm scan_en] getNet]
source flow/top/outline.tcl
set spine_top [ord::microns_to_dbu [expr {$spine - 1.0}]]

proc gate_scan_out {chain net} {
  set block [ord::get_db_block]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set gate [odb::dbInst_create $block $::scan_gate_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  # A slice chain's net still carries the port's name, which a netlist or DEF would read as
  # the port itself once the gate stands between them.
  if {[$net getName] eq [$scan_out getName]} {
    $net rename "scan_chain${chain}_tail"
  }
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $::scan_enable_net
  [$gate findITerm Y] connect $gated
  set pin [[lindex [$scan_out getBPins] 0] getBBox]
  set x [[$block getCoreArea] xMin]
  set y [expr {min(([$pin yMin] + [$pin yMax]) / 2, $::spine_top)}]
  $scan_out disconnect
  $scan_out connect $gated
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

proc scan_flops {clocks} {
  set flops {}
  foreach register [all_registers -edge_triggered -clock $clocks] {
    set inst [[ord::get_db_block] findInst [get_full_name $register]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $flops
}

# Returns the strip's flops in chain order: east along the southern half, then west.
proc strip_order {strip} {
  set strip [lsort -integer -index 2 $strip]
  set half [expr {[llength $strip] / 2}]
  set south [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set north [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order [lmap flop [concat $south $north] { lindex $flop 0 }]

  # A chain must not end on a synchronizer's first stage, whose output would then leave
  # the block unregistered.
  if {[string match *stage1_q* [[lindex $order end] getName]] && [llength $order] > 1} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }
  return $order
}

proc stitch_chain {chain order} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  [[lindex $order 0] findITerm SI] connect [$scan_in getNet]

  for {set stage 1} {$stage < [llength $order]} {incr stage} {
    set output [[lindex $order [expr {$stage - 1}]] findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$stage"]
      $output connect $net
    }
    [[lindex $order $stage] findITerm SI] connect $net
  }

  set output [[lindex $order end] findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain${chain}_out"]
    $output connect $net
  }

  # The RTL drives the scan output from a tie cell through a buffer. Both go once the port
  # moves to the chain's last output.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {[llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $old_net
  }
  gate_scan_out $chain $net
  puts "scan chain $chain: [llength $order] flops"
}

# SLICE CHAINS
# The slices' chains reach their ports through the RTL and need only the gates.
for {set chain 0} {$chain < 16} {incr chain} {
  gate_scan_out $chain [[$block findBTerm "scan_out\[$chain\]"] getNet]
}

# CORE CLOCK CHAINS
set flops [lsort -integer -index 1 [scan_flops [get_clocks clk]]]
set total [llength $flops]
foreach chain {16 17 18} {
  set part [expr {$chain - 16}]
  set strip [lrange $flops [expr {$part * $total / 3}] [expr {($part + 1) * $total / 3 - 1}]]
  stitch_chain $chain [strip_order $strip]
}

# RING CLOCK CHAIN
stitch_chain 19 [strip_order [scan_flops [get_clocks {ring_clk sensor_clk}]]]
