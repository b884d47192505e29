set build $::env(SLICE_BUILD)
set stage_in $build/3_pdn.odb
set sdc_file $::env(SLICE_SDC)
source flow/common/open.tcl

# PINS OF A RELEASED SLICE
# Each signal pin takes the place that the released slice's DEF gives it, so that the pins'
# order and the top's wiring near them stay as released. Pins placed afresh moved, and the top's
# router then left markers beside them. A pin that the DEF lacks stops the run.
set def_file [open $::env(SLICE_PIN_DEF)]
set def_text [read $def_file]
close $def_file
regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $def_text -> def_pins
set placed [dict create]
foreach {-> name layer x1 y1 x2 y2 x y} [regexp -all -inline -- \
  {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $def_pins] {
  dict set placed $name [list $layer $x $y [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {VDD VSS}} {
    continue
  }
  if {![dict exists $placed $name]} {
    error "pins: $name has no place in $::env(SLICE_PIN_DEF)"
  }
  lassign [dict get $placed $name] layer x y width height
  place_pin -pin_name $name -layer $layer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -pin_size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
}
puts "pins: [dict size $placed] pins placed as in $::env(SLICE_PIN_DEF)"

write_db $build/3_pdn.odb
