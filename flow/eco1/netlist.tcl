# Copies the cones of build/eco1/cones.tcl into release 1.0's routed top, splices the new flops into
# the ring_clk chain and removes the gates that no longer drive anything. Nothing is placed here.
set ::clock_tree_built 1
set top_stage_in route
set top_sdc_mode func
source flow/top/load.tcl
set top_build $::env(ECO_BUILD)
source $top_build/cones.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# BOUNDARY
# Each cone input that an existing register drives gets a feed buffer of its own, placed later
# beside that register. The released net then gains one load next to its driver, and the new
# loads hang on a new net that repair may buffer without touching released wiring.
set feed_master [$db findMaster BUFx2_ASAP7_75t_R]
set net_map [dict create]
set feeds {}
set feed_index 0
set new_registers [dict create]
foreach sink $eco_sinks {
  lassign $sink name kind
  if {$kind eq "new"} {
    dict set new_registers $name 1
  }
}
dict for {name source} $eco_boundary {
  lassign $source kind ref pin
  if {[dict exists $new_registers $ref]} {
    continue
  }
  if {$kind eq "port"} {
    # An input port is taken behind its input buffer.
    set old_net [[$block findBTerm $ref] getNet]
    set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match input* [$inst getName]]} {
      set old_net [[$inst findITerm Y] getNet]
    }
  } else {
    set inst [$block findInst $ref]
    if {$inst eq "NULL"} {
      error "eco: register $ref of the cones is not in the routed top"
    }
    set old_net [[$inst findITerm $pin] getNet]
    if {$old_net eq "NULL"} {
      set old_net [new_net eco1_open_$feed_index]
      [$inst findITerm $pin] connect $old_net
    }
  }
  set feed [odb::dbInst_create $block $feed_master eco1_feed_$feed_index]
  set fed [new_net eco1_fed_$feed_index]
  [$feed findITerm A] connect $old_net
  [$feed findITerm Y] connect $fed
  dict set net_map $name $fed
  lappend feeds [list $feed $inst]
  incr feed_index
}

# NEW REGISTERS
# Each new flop is the scan flop of its drive and flavour, as the release's scan swap made
# them, and is clocked from the leaf that clocks last_code.
set anchor [$block findInst {u_ring_client.last_code\[0\]$_DFFE_PP_}]
if {$anchor eq "NULL"} {
  error "eco: last_code\[0\] is not in the routed top"
}
set clock_net [[$anchor findITerm CLK] getNet]
set scan_enable_net [[$anchor findITerm SE] getNet]
set created {}
foreach sink $eco_sinks {
  lassign $sink name kind master pins
  if {$kind ne "new"} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    error "eco: new register $name is a $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $scan_enable_net
  set output [dict get $pins QN]
  set net [new_net eco1_[string map {\\ {} [ _ ] _ . _ $ _} $name]]
  [$inst findITerm QN] connect $net
  dict set net_map $output $net
  lappend created $inst
}

# CONE GATES
set gate_index 0
dict for {name gate} $eco_gates {
  lassign $gate master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco1_gate_$gate_index]
  incr gate_index
  foreach {pin net_name} $pins {
    if {![dict exists $net_map $net_name]} {
      dict set net_map $net_name [new_net eco1_net_[dict size $net_map]]
    }
    [$inst findITerm $pin] connect [dict get $net_map $net_name]
  }
  lappend created $inst
}

# REGISTER INPUTS
# A changed register's D moves to its new cone. The released net behind it is left for the sweep.
set released_nets {}
set lost [dict create]
foreach sink $eco_sinks {
  lassign $sink name kind master pins
  set inst [$block findInst $name]
  set net [dict get $net_map [dict get $pins D]]
  set iterm [$inst findITerm D]
  if {$kind eq "changed"} {
    lappend released_nets [$iterm getNet]
    dict set lost [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
}

# SCAN
# The new flops join the ring_clk chain behind last_code[0], in the order of their names. The
# stage that followed last_code[0] now follows the last new flop.
set follower ""
foreach iterm [[[$anchor findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" || ($pin eq "A" && [string match hold* [$inst getName]])} {
    set follower $iterm
  }
}
if {$follower eq ""} {
  error "eco: no scan stage follows last_code\[0\]"
}
set scan_net [[$anchor findITerm QN] getNet]
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst $created {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
foreach flop $new_flops {
  [$flop findITerm SI] connect $scan_net
  set scan_net [[$flop findITerm QN] getNet]
}
dict set lost [[$follower getNet] getName] 1
$follower disconnect
$follower connect $scan_net
puts "eco: [llength $new_flops] flops join the chain after last_code\[0\], before [[$follower getInst] getName]"

# SWEEP
# Gates whose outputs no longer reach anything go, back to the registers that fed them.
proc is_kept {inst} {
  set master [$inst getMaster]
  expr {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|TAP|FILLER|DECAP|TIE)} [$master getName]]}
}
set removed {}
set waiting [lmap net $released_nets {$net getName}]
while {[llength $waiting] > 0} {
  set waiting [lassign $waiting name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach inst $drivers {
    if {[is_kept $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend waiting [$input getName]
        dict set lost [$input getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Nets that lost a pin keep wires that lead nowhere, so the routing stage routes them again.
set list [open $top_build/lost_pins.txt w]
puts $list [join [lsort [lmap name [dict keys $lost] {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]] \n]
close $list
set list [open $top_build/removed.txt w]
puts $list [join [lsort $removed] \n]
close $list
puts "eco: [llength $created] cells created, [llength $feeds] feed buffers, [llength $removed] cells removed"
save_stage netlist
