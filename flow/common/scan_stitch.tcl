# SCAN STITCH BY LOCATION
# The scan flops are divided among the chains by x, west to east, so that each chain owns a
# strip of the block. Each strip is cut into columns of equal count, walked north and south
# in turn from the one nearest the scan pins, so that every chain starts and ends near them.
# QN feeds the next SI, so each stage inverts the shifted data.
set block [ord::get_db_block]
set columns_per_chain 4

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set pin_x [[[$block findBTerm "scan_in\[0\]"] getBBox] xMin]

set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]

  # Columns from the scan pins outwards
  set count [llength $strip]
  set column_list {}
  for {set column 0} {$column < $columns_per_chain} {incr column} {
    lappend column_list [lrange $strip [expr {$column * $count / $columns_per_chain}] [expr {($column + 1) * $count / $columns_per_chain - 1}]]
  }
  if {[lindex $strip 0 1] < $pin_x} {
    set column_list [lreverse $column_list]
  }
  set order {}
  set north 1
  foreach column $column_list {
    set column [lsort -integer -index 2 $column]
    if {!$north} {
      set column [lreverse $column]
    }
    lappend order {*}[lmap flop $column { lindex $flop 0 }]
    set north [expr {!$north}]
  }

  # Scan in to the first SI
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  [[lindex $order 0] findITerm SI] connect [$scan_in getNet]

  # Each QN to the next SI
  for {set stage 1} {$stage < [llength $order]} {incr stage} {
    set previous [lindex $order [expr {$stage - 1}]]
    set output [$previous findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$stage"]
      $output connect $net
    }
    [[lindex $order $stage] findITerm SI] connect $net
  }

  # Last QN to scan out
  # The RTL ties the scan outputs low: that driver and its tie cell go, and the port moves to
  # the last flop's output net.
  set output [[lindex $order end] findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain${chain}_out"]
    $output connect $net
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  set dead [list $old_net]
  while {[llength $dead]} {
    set old_net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {[llength [$old_net getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$old_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} {
      continue
    }
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend dead [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
  }
  puts "scan chain $chain: [llength $order] flops"
}
