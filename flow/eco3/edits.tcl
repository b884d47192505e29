# The flit sent for a queue must clear its pending bit even when the queue's flags change in the
# same cycle. Each pending flop takes its next state from one gate, and the edits make that gate
# give (changed | pending) & not_sent & reset_n, where not_sent is low when the bit's flit is sent.
# The gates are found from the flops and checked against the form that each edit expects.
proc eco3_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc eco3_nets {gate pins} {
  set nets {}
  foreach pin $pins {
    lappend nets [[$gate findITerm $pin] getNet]
  }
  return $nets
}

# A net with wiring on M7 or above is laid again below M7 once touched, which would change a
# frozen layer, so a bit whose change net reaches M7 keeps that net as it is.
proc eco3_reaches_m7 {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {[lsearch {M7 M8 M9} $layer] >= 0} {
      return 1
    }
  }
  return 0
}

# The nearest spare of a master whose inputs are all still tied and whose output is free
proc eco3_spare {master x y} {
  set spare ""
  set best 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tied* [$net getName]])} {
        set free 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
    }
    if {!$free || [lsearch $::eco3_taken [$inst getName]] >= 0} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$spare eq "" || $distance < $best} {
      set spare $inst
      set best $distance
    }
  }
  if {$spare eq ""} {
    error "no free $master spare"
  }
  lappend ::eco3_taken [$spare getName]
  return [list $spare [ord::dbu_to_microns $best]]
}

set eco3_taken {}
set eco_edits {}
for {set queue 0} {$queue < 32} {incr queue} {
  set flop [$block findInst "u_notifier.event_pending\[$queue\]\$_SDFF_PP0_"]
  if {$flop eq "NULL"} {
    error "$eco_tag: no pending flop for queue $queue"
  }
  set gate [eco3_driver [[$flop findITerm D] getNet]]
  if {$gate eq ""} {
    error "$eco_tag: queue $queue: the pending flop's D has no driver"
  }
  set master [[$gate getMaster] getName]

  # OA331 GATES
  # (changed | pending | pending) & (changed | not_sent_a | not_sent_b) & reset_n. B1 leaves the
  # change for not_sent_b's net.
  if {[string match OA331x* $master]} {
    lassign [eco3_nets $gate {A1 A2 A3 B1 B2 B3}] a1 a2 a3 b1 b2 b3
    if {$a1 ne $b1 || $a2 ne $a3 || $b1 eq $b3} {
      error "$eco_tag: queue $queue: [$gate getName] is not of the expected form"
    }
    if {![eco3_reaches_m7 $b1]} {
      lappend eco_edits [$gate getName] B1 [$b3 getName]
      continue
    }

    # The flop takes (not_sent_a | not_sent_b) & next from an OA21 spare instead, which gives
    # the same function and leaves the change net alone.
    lassign [eco3_spare OA21x2_ASAP7_75t_R [[$flop getBBox] xMin] [[$flop getBBox] yMin]] spare distance
    set next_net ${eco_tag}_next_$queue
    set next [[$flop findITerm D] getNet]
    lappend eco_edits [$spare getName] A1 [$b2 getName] [$spare getName] A2 [$b3 getName] \
      [$spare getName] B [$next getName] [$spare getName] Y $next_net [$flop getName] D $next_net
    puts [format "$eco_tag: queue %d takes %s, %.1f um from its flop, since %s reaches M7" $queue \
      [$spare getName] $distance [$b1 getName]]
    continue
  }

  # AO32 GATE
  # (reset_n & not_sent & pending) | (reset_n & changed), where pending comes from an inverter on
  # the flop's QN. The change term takes not_sent through the nearest free AND2 spare.
  if {![string match AO32x* $master]} {
    error "$eco_tag: queue $queue: [$gate getName] is a $master, of no known form"
  }
  lassign [eco3_nets $gate {A1 A2 A3 B1 B2}] a1 a2 a3 b1 b2
  set flop_qn [[$flop findITerm QN] getNet]
  set not_sent ""
  foreach net [list $a2 $a3] other [list $a3 $a2] {
    set inverter [eco3_driver $other]
    if {$inverter ne "" && [string match INVx* [[$inverter getMaster] getName]] \
      && [[$inverter findITerm A] getNet] eq $flop_qn} {
      set not_sent $net
    }
  }
  if {$a1 ne $b1 || $not_sent eq ""} {
    error "$eco_tag: queue $queue: [$gate getName] is not of the expected form"
  }
  lassign [eco3_spare AND2x2_ASAP7_75t_R [[$gate getBBox] xMin] [[$gate getBBox] yMin]] spare distance
  set change_net ${eco_tag}_change_$queue
  lappend eco_edits [$spare getName] A [$b2 getName] [$spare getName] B [$not_sent getName] \
    [$spare getName] Y $change_net [$gate getName] B2 $change_net
  puts [format "$eco_tag: queue %d takes %s, %.1f um from %s" $queue [$spare getName] $distance \
    [$gate getName]]
}

# Every net that an edit touches is laid again below M7, so none may reach M7. The list is written
# as it is checked, and a stop leaves no list.
set file [open $eco_build/edits.txt.new w]
foreach {inst_name pin_name net_name} $eco_edits {
  set nets [list [[[$block findInst $inst_name] findITerm $pin_name] getNet] [$block findNet $net_name]]
  foreach net $nets {
    if {$net ne "NULL" && [eco3_reaches_m7 $net]} {
      close $file
      file delete $eco_build/edits.txt.new
      error "$eco_tag: $inst_name/$pin_name touches [$net getName], which reaches M7"
    }
  }
  puts $file [list $inst_name $pin_name $net_name]
}
close $file
file rename -force $eco_build/edits.txt.new $eco_build/edits.txt
puts "$eco_tag: [llength $eco_edits] edit words, [expr {[llength $eco_edits] / 3}] pins moved"
