# VIEW_CORNER names the corner of a timing model, one a run, so that each model keeps its own
# clock-to-output. VIEW_MODE names instead a mode whose constraints are written out whole.
set ::clock_tree_built 1
set top_stage_in route

if {[info exists ::env(VIEW_MODE)]} {
  # The port budgets are written against the register that lies nearest the mean clock
  # arrival at all three corners, so that one file serves every corner. The written file
  # holds every constraint as a plain command, and needs none of the helpers that read it.
  set top_corners {SS TT FF}
  set top_sdc_mode $::env(VIEW_MODE)
  source flow/top/load.tcl
  read_spef $top_build/route.spef
  read_port_budgets
  file mkdir $top_build/views
  set sdc $top_build/views/bobolink_qu_$::env(VIEW_MODE).sdc
  write_sdc $sdc

  # The drivers are written with the SS library's name, which a timer at TT or FF has not
  # read, so the library is taken off and each corner finds BUFx2 in its own.
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
  exit
}

# Port drivers would be counted into every arc of the model, so they stay out here.
set ::env(SDC_NO_DRIVERS) 1
set top_corners [list $::env(VIEW_CORNER)]
set top_sdc_mode func
source flow/top/load.tcl

read_spef $top_build/route.spef
read_port_budgets
file mkdir $top_build/views
write_timing_model -library_name bobolink_qu_$::env(VIEW_CORNER) $top_build/views/bobolink_qu_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $top_build/views/bobolink_qu.lef
}
