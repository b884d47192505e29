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
    lappend eco_edits [$gate getName] B1 [$b3 getName]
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
  set spare ""
  set best 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "AND2x2_ASAP7_75t_R"} {
      continue
    }
    if {![string match spare_*_tied* [[[$inst findITerm A] getNet] getName]]
      || ![string match spare_*_tied* [[[$inst findITerm B] getNet] getName]]
      || [[$inst findITerm Y] getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [[$gate getBBox] xMin]) + abs($y - [[$gate getBBox] yMin])}]
    if {$spare eq "" || $distance < $best} {
      set spare $inst
      set best $distance
    }
  }
  if {$spare eq ""} {
    error "$eco_tag: no free AND2 spare"
  }
  set change_net ${eco_tag}_change_$queue
  lappend eco_edits [$spare getName] A [$b2 getName] [$spare getName] B [$not_sent getName] \
    [$spare getName] Y $change_net [$gate getName] B2 $change_net
  puts [format "$eco_tag: queue %d takes %s, %.1f um from %s" $queue [$spare getName] \
    [ord::dbu_to_microns $best] [$gate getName]]
}
puts "$eco_tag: [llength $eco_edits] edit words, [expr {[llength $eco_edits] / 3}] pins moved"
