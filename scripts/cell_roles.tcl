proc fail {message} {
  puts "cell roles: $message"
  exit 1
}

# STAGES
# Each saved stage with the mode that its repairs were timed in and whether its clocks are
# propagated. Hold buffers are judged in that mode, and a shift or layout-mode path again in
# the functional mode.
set level $::env(ACCOUNTING_LEVEL)
set table_file $::env(ACCOUNTING_TABLE)
set eco_stage ""
if {$level eq "slice"} {
  set design qu_slice
  set folder $::env(SLICE_BUILD)
  set netlist $::env(SLICE_NETLIST)
  set stages {
    1_floorplan    layout     0
    2_scan         layout     0
    3_pdn          layout     0
    4_global       layout     0
    5_place        layout     0
    6_cts          layout     1
    7_global_route layout     1
    8_fill         layout     1
    9_route        layout     1
  }
} elseif {$level eq "top"} {
  set design bobolink_qu
  set folder $::env(TOP_BUILD)
  set netlist $::env(TOP_NETLIST)
  set stages {
    floorplan      layout     0
    macros         layout     0
    keepout        layout     0
    pins           layout     0
    pdn            layout     0
    scan           layout     0
    global_place   layout     0
    place          layout     0
    cts            layout     1
    shift_hold     scan_shift 1
    global_route   layout     1
    fill           layout     1
    detail         layout     1
    route          func       1
  }
  set eco_stage route
} elseif {$level eq "eco1"} {
  # Late change 1: release 1.0's routed top, then each stage of the ECO on it
  set design "bobolink_qu, late change 1"
  set folder $::env(ECO_BUILD)
  set release_folder $::env(TOP_BUILD)
  set netlist $::env(TOP_NETLIST)
  set stages {
    route          func       1
    netlist        func       1
    place          func       1
    repair         func       1
    hold           func       1
    eco1_route     func       1
  }
  set eco_stage route
} else {
  fail "ACCOUNTING_LEVEL is $level, not slice, top or eco1"
}

# The ECO's stages lie in its own folder, where its routed stage is route.odb too.
proc stage_file {stage} {
  if {$::level ne "eco1"} {
    return $::folder/$stage.odb
  }
  if {$stage eq "route"} {
    return $::release_folder/route.odb
  }
  return $::folder/[string map {eco1_ {}} $stage].odb
}

set missing {}
foreach input [concat [list $netlist] [lmap {stage mode propagated} $stages {stage_file $stage}]] {
  if {![file readable $input]} {
    lappend missing $input
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}

# OPENING A STAGE
# The flow's own loaders read the stage with the SS libraries and the constraints of a mode.
proc open_stage {stage mode propagated} {
  ord::clear
  set ::clock_tree_built $propagated
  if {$::level eq "slice"} {
    set ::stage_in $::folder/$stage.odb
    set ::sdc_file $::env(SLICE_SDC)
    set ::sdc_mode $mode
    uplevel #0 {source flow/common/open.tcl}
  } else {
    set file [stage_file $stage]
    set ::env(TOP_BUILD) [file dirname $file]
    set ::top_stage_in [file rootname [file tail $file]]
    set ::top_sdc_mode $mode
    uplevel #0 {source flow/top/load.tcl}
  }
  set ::timed 0
}

proc ensure_timed {} {
  if {!$::timed} {
    estimate_parasitics -placement
    set ::timed 1
  }
}

# Names lose their escapes, so that the netlist's names and the databases' compare equal.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# MASTER KINDS
# By LEF class for physical cells and by Liberty for the rest, kept by master name.
set kinds [dict create]
proc master_kind {master} {
  set name [$master getName]
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
  set type [$master getType]
  if {[$master isBlock]} {
    set kind block
  } elseif {$type eq "CORE_SPACER"} {
    set kind [expr {[string match DECAP* $name] ? "decap" : "filler"}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind welltap
  } elseif {[string match ENDCAP* $type]} {
    set kind edge
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set kind tie
  } else {
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] != 1} {
      fail "master $name has [llength $cell] Liberty cells"
    }
    if {[get_property $cell is_clock_gate]} {
      set kind clock_gate
    } elseif {[get_property $cell is_sequential]} {
      set kind register
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind buffer
    } else {
      set kind logic
    }
  }
  dict set ::kinds $name $kind
  return $kind
}

proc inst_kind {inst} {
  return [master_kind [$inst getMaster]]
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK NETWORK
# Every cell reached from a clock's source before a register or a block: tree and trunk
# buffers, clock gates and the clock mux.
proc clock_network {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set bterm [$block findBTerm $name]
      lappend nets [expr {$bterm ne "NULL" ? [$bterm getNet] : [[$block findITerm $name] getNet]}]
    }
  }
  set seen [dict create]
  set cells [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [inst_kind $inst] ni {buffer logic clock_gate}} {
        continue
      }
      dict set cells [plain [$inst getName]] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# Row ends, where a tap cell is an edge cell
proc find_row_ends {} {
  set ends [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict set ends [$box yMin],[$box xMin] 1
    dict set ends [$box yMin],[$box xMax] 1
  }
  return $ends
}

# HELD PATHS
# A hold buffer's path is read first from its chain of buffers: a chain that ends at a scan
# input is a shift path, one that starts at an input port or ends at an output port is a port
# path. Other buffers take the worst hold path through their output.
proc chain_ends {inst} {
  set ends {}
  set nets [list [[$inst getFirstOutput] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends output_port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set kind [inst_kind $sink]
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "buffer"} {
        lappend nets [[$sink getFirstOutput] getNet]
      } elseif {($kind eq "register" && $pin eq "SI") || ($kind eq "block" && [string match scan_in* $pin])} {
        lappend ends scan_input
      } else {
        lappend ends $kind
      }
    }
  }
  return [lsort -unique $ends]
}

proc chain_starts_at_port {inst} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [[input_pin $inst] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [inst_kind [$driver getInst]] ne "buffer"} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

# The worst hold path through a pin, as its kind, or "" where none is timed
proc held_by_timing {pin_name} {
  ensure_timed
  set worst ""
  foreach path [find_timing_paths -through [get_pins $pin_name] -path_delay min -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return ""
  }
  set block [ord::get_db_block]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  if {[$block findBTerm $start] ne "NULL"} {
    return "port input"
  }
  if {[$block findBTerm $end] ne "NULL"} {
    return "output port"
  }
  if {[string match */SI $end] || [string match */scan_in* $end]} {
    return "scan shift"
  }
  set start_clock [get_property $worst startpoint_clock]
  set end_clock [get_property $worst endpoint_clock]
  if {$start_clock eq "" || $end_clock eq ""} {
    fail "the hold path through $pin_name from $start to $end lacks a clock"
  }
  if {[get_name $start_clock] ne [get_name $end_clock]} {
    return "clock crossing"
  }
  return "register to register"
}

proc held_path {inst} {
  set ends [chain_ends $inst]
  if {"scan_input" in $ends} {
    return "scan shift"
  }
  if {[chain_starts_at_port $inst]} {
    return "port input"
  }
  if {"output_port" in $ends} {
    return "output port"
  }
  set pin_name [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]
  set held [held_by_timing $pin_name]
  if {$held eq ""} {
    fail "[$inst getName] is a hold buffer on no timed hold path"
  }
  return $held
}

# ROLES OF NEW CELLS
# Structure comes first: physical cells by class, the clock network, scan stitch gates. The
# repairs' buffers look alike, so their instance prefixes tell which repair added them.
set repair_prefixes {
  hold       hold
  load_slew  "slew and load repair"
  max_length "long-net repeaters"
  wire       "long-net repeaters"
  rebuffer   "setup repair"
  split      "setup repair"
  remap      "setup repair"
}

proc new_role {inst stage} {
  set kind [inst_kind $inst]
  set name [$inst getName]
  switch $kind {
    filler {
      return fillers
    }
    decap {
      return decaps
    }
    edge {
      return "edge cells"
    }
    tie {
      return "tie cells"
    }
    block {
      return macros
    }
    welltap {
      set box [$inst getBBox]
      if {[dict exists $::row_ends [$box yMin],[$box xMin]] || [dict exists $::row_ends [$box yMin],[$box xMax]]} {
        return "edge cells"
      }
      return taps
    }
  }
  if {[dict exists $::clock_cells [plain $name]]} {
    if {$kind eq "clock_gate"} {
      return "clock gates"
    }
    # The clock balance names its delay chains after the net that they delay.
    if {[regexp {_delay[0-9]+_[0-9]+$} $name]} {
      return "clock delay stages"
    }
    return "clock buffers"
  }
  if {[string match spare_* $name]} {
    return "spare cells"
  }
  if {$::level eq "eco1" && $stage eq "route"} {
    return "release 1.0 repairs"
  }
  if {$stage eq $::eco_stage} {
    return "ECO cells"
  }
  if {$::level eq "eco1"} {
    foreach {pattern role} {spare_* "spare cells" eco1_feed_* "late change feed buffers" eco1_gate_* "late change cone gates"} {
      if {[string match $pattern $name]} {
        return $role
      }
    }
    if {$kind eq "register"} {
      return "late change registers"
    }
  }
  set output [$inst getFirstOutput]
  if {$kind eq "logic" && $output ne "NULL"} {
    foreach bterm [[$output getNet] getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return "scan stitch gates"
      }
    }
  }
  if {$kind eq "buffer" && [regexp {^(input|output)[0-9]+$} $name]} {
    set nets [list [[input_pin $inst] getNet] [$output getNet]]
    foreach net $nets {
      if {[llength [$net getBTerms]]} {
        return "port buffers"
      }
    }
  }
  foreach {prefix role} $::repair_prefixes {
    if {[regexp "^$prefix\[0-9\]" $name]} {
      if {$role eq "hold"} {
        if {$kind ne "buffer"} {
          fail "$name is a $kind, not a hold buffer"
        }
        return hold
      }
      return $role
    }
  }
  fail "$stage: no role for $name ([[$inst getMaster] getName])"
}

proc synthesis_role {kind} {
  set roles {register registers clock_gate "clock gates" buffer logic logic logic tie "tie cells" block macros}
  if {![dict exists $roles $kind]} {
    fail "the synthesized netlist holds a cell of kind $kind"
  }
  return [dict get $roles $kind]
}

# Roles left out of the placed count, as in the sign-off's placed_cells
set unplaced {fillers decaps taps "edge cells" macros}

# Table rows, in the order of the flow
set role_order {
  registers "clock gates" logic macros taps "edge cells" "tie cells" "scan stitch gates" "port buffers"
  "clock buffers" "clock delay stages" "long-net repeaters" "slew and load repair" "setup repair"
  "hold, scan shift" "hold, port input" "hold, register to register" "hold, clock crossing"
  "hold, shift-only functional" "hold, output port" "ECO cells" "release 1.0 repairs" "late change registers"
  "late change cone gates" "late change feed buffers" "spare cells" fillers decaps
}

# STAGE BY STAGE
set roles [dict create]
set previous ""
set changes {}
set placed_rows {}
set first 1
foreach {stage mode propagated} $stages {
  open_stage $stage $mode $propagated
  set block [ord::get_db_block]

  # Synthesized netlist, read once the first stage gives the masters
  if {$first} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set previous [dict create]
    set synthesis_roles [dict create]
    set synthesis_placed 0
    foreach {line master name} [regexp -all -inline -line {^[ \t]+([A-Za-z_]\w*)[ \t]+(\\\S+|[^\s(]+)[ \t]*\($} $text] {
      set db_master [[ord::get_db] findMaster $master]
      if {$db_master eq "NULL"} {
        fail "$netlist: $master of $name is no known cell"
      }
      set name [plain $name]
      set role [synthesis_role [master_kind $db_master]]
      dict set previous $name $master
      dict set roles $name $role
      dict incr synthesis_roles $role
      if {$role ni $unplaced} {
        incr synthesis_placed
      }
    }
    if {[dict size $previous] == 0} {
      fail "$netlist holds no cells"
    }
    lappend placed_rows [list synthesis $synthesis_placed "" "" ""]
    set first 0
  }

  set current [dict create]
  set instances [dict create]
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    dict set current $name [[$inst getMaster] getName]
    dict set instances $name $inst
  }

  set added {}
  set resized {}
  dict for {name master} $current {
    if {![dict exists $previous $name]} {
      lappend added $name
    } elseif {[dict get $previous $name] ne $master} {
      lappend resized $name
    }
  }
  set removed {}
  dict for {name master} $previous {
    if {![dict exists $current $name]} {
      lappend removed $name
    }
  }

  # Roles of the added cells, from this stage's structure and timing
  set clock_cells [clock_network]
  set row_ends [find_row_ends]
  set between_registers {}
  foreach name $added {
    set inst [dict get $instances $name]
    set role [new_role $inst $stage]
    if {$role eq "hold"} {
      set role "hold, [held_path $inst]"
      if {$mode ne "func" && $role in {"hold, register to register" "hold, clock crossing"}} {
        lappend between_registers $name [$inst getName]
      }
    }
    if {$role ni $role_order} {
      fail "role $role of $name has no row"
    }
    dict set roles $name $role
  }

  # A path between registers that the stage's mode times and the functional mode does not
  # is held for the shift alone. The stage is opened again for it, so its cells are found
  # again by name.
  if {[llength $between_registers]} {
    open_stage $stage func $propagated
    set block [ord::get_db_block]
    foreach {name raw_name} $between_registers {
      set inst [$block findInst $raw_name]
      set held [held_by_timing [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]]
      dict set roles $name [expr {$held eq "" ? "hold, shift-only functional" : "hold, $held"}]
    }
  }

  # Counts by role
  set counts [dict create]
  foreach {change names} [list added $added removed $removed resized $resized] {
    foreach name $names {
      dict incr counts [list [dict get $roles $name] $change]
    }
  }
  foreach role $role_order {
    set row [list $stage $role]
    foreach change {added removed resized} {
      lappend row [expr {[dict exists $counts [list $role $change]] ? [dict get $counts [list $role $change]] : 0}]
    }
    if {[lindex $row 2] || [lindex $row 3] || [lindex $row 4]} {
      lappend changes $row
    }
  }
  set placed 0
  dict for {name master} $current {
    if {[dict get $roles $name] ni $unplaced} {
      incr placed
    }
  }
  lappend placed_rows [list $stage $placed [llength $added] [llength $removed] [llength $resized]]
  puts [format "cell roles: %s %d placed cells, %d added, %d removed, %d resized" $stage $placed \
    [llength $added] [llength $removed] [llength $resized]]
  set previous $current
}

# TABLES
proc number {value} {
  if {$value eq ""} {
    return ""
  }
  regsub -all {\d(?=(\d{3})+$)} $value {&,} value
  return $value
}

set lines {}
set last_stage [lindex $stages end-2]
lappend lines "$design: cells by role, from the synthesized netlist to $last_stage"
lappend lines "databases: $folder"
lappend lines "The placed cells leave out fillers, decaps, taps, edge cells and macros."
lappend lines ""
lappend lines [format "%-16s %8s %8s %8s %8s" stage placed added removed resized]
foreach row $placed_rows {
  lappend lines [format "%-16s %8s %8s %8s %8s" {*}[lmap value $row {number $value}]]
}

lappend lines ""
lappend lines [format "%-16s %-30s %8s %8s %8s" stage role added removed resized]
foreach row $changes {
  lassign $row stage role added removed resized
  lappend lines [format "%-16s %-30s %8s %8s %8s" $stage $role [number $added] [number $removed] [number $resized]]
}

# Totals by role, at synthesis and in the last stage
set totals [dict create]
dict for {name master} $previous {
  dict incr totals [list [dict get $roles $name] final]
}
foreach row $changes {
  lassign $row stage role added removed resized
  dict incr totals [list $role added] $added
  dict incr totals [list $role removed] $removed
  dict incr totals [list $role resized] $resized
}
proc total {role key} {
  return [expr {[dict exists $::totals [list $role $key]] ? [dict get $::totals [list $role $key]] : 0}]
}
lappend lines ""
lappend lines [format "%-30s %9s %9s %9s %9s %9s" role synthesis $last_stage added removed resized]
foreach role $role_order {
  set at_synthesis [expr {[dict exists $synthesis_roles $role] ? [dict get $synthesis_roles $role] : 0}]
  lappend lines [format "%-30s %9s %9s %9s %9s %9s" $role [number $at_synthesis] [number [total $role final]] \
    [number [total $role added]] [number [total $role removed]] [number [total $role resized]]]
}
set final_placed [lindex $placed_rows end 1]
lappend lines [format "%-30s %9s %9s" "placed cells" [number $synthesis_placed] [number $final_placed]]
lappend lines [format "routed to synthesized: %.3f" [expr {double($final_placed) / $synthesis_placed}]]

set file [open $table_file w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
exit 0
