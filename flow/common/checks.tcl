# STAGE CHECKS
# Each check stops the run with an error, so that a stage with a fault writes no database.

# Constraints that match nothing
# The SDC reader only warns of a name that matches nothing, and the command then constrains
# less than it says. Its messages are captured while it reads, and such a warning fails.
proc read_constraints {sdc_file} {
  utl::teeStringBegin
  set status [catch {read_sdc $sdc_file} message]
  set text [utl::teeStringEnd]
  if {$status} {
    error "constraints: $sdc_file: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|no valid objects|matches nothing)} $text]
  if {$unmatched} {
    error "constraints: $sdc_file: $unmatched objects match nothing"
  }
}

# Unconstrained endpoints
# Run only after the chains are stitched, since an open scan input is an untimed endpoint.
# An input or endpoint that only a set_max_delay reaches, such as a raw reset sampled in
# another domain, has no clocked arrival, so check_setup lists it. It passes here if a
# constrained path leaves or reaches it, as at sign-off.
proc check_constraints {} {
  with_output_to_variable text {
    check_setup -verbose
  }
  set faults {}
  set section ""
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: (.*)} $line -> section]} {
      continue
    }
    set name [string trim $line]
    set pattern [string map {\[ \\[ \] \\]} $name]
    if {[string match "*unconstrained endpoint*" $section]} {
      set object [get_pins -quiet $pattern]
      if {$object eq ""} {
        set object [get_ports -quiet $pattern]
      }
      if {$object ne "" && [llength [find_timing_paths -to $object -path_delay max]]} {
        continue
      }
    } elseif {[string match "*missing set_input_delay*" $section]} {
      set object [get_ports -quiet $pattern]
      if {$object ne "" && [llength [find_timing_paths -from $object -path_delay max]]} {
        continue
      }
    }
    lappend faults "$section $name"
  }
  if {[llength $faults]} {
    puts [join $faults "\n"]
    report_checks -unconstrained -path_delay max -format end -group_path_count 10
    error "constraints: check_setup is not clean"
  }
  puts "constraints: check_setup clean"
}

# Macro placement
# Every macro is placed inside the core, on the manufacturing grid and on the given steps
# (microns, from the die's origin), in an orientation that keeps its rows horizontal, and
# clear of every other macro.
proc check_macros {{x_step 0} {y_step 0}} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set x_dbu [ord::microns_to_dbu $x_step]
  set y_dbu [ord::microns_to_dbu $y_step]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {($x_dbu && $x % $x_dbu) || ($y_dbu && $y % $y_dbu)} {
      lappend faults "$name is off the placement grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    foreach other [lrange $macros [expr {$i + 1}] end] {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "macros: $fault"
  }
  if {[llength $faults]} {
    error "macros: [llength $faults] placement faults"
  }
  puts "macros: [llength $macros] placed legally"
}

# Supply pins
# The connection rules are applied to the cells added since the last stage first.
proc connect_supplies {} {
  global_connect
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$faults < 20} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $kind] net"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    error "supply: $faults supply pins are not connected"
  }
  puts "supply: every supply pin connected"
}
