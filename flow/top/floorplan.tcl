set top_stage_in ""
source flow/top/load.tcl

# OUTLINE
# Edges snap to the row height and to a common step of the site and the M3/M5 tracks.
source flow/top/outline.tcl
set slice_master [[ord::get_db] findMaster qu_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set row_height 0.27
set x_step 0.432

set slice_y [snap $spine $row_height]
set die_width [snap [expr {2 * $edge + 8 * $slice_width + 6 * $channel + $bay}] $x_step]
set die_height [expr {ceil(($slice_y + $slice_height + $core_margin) / $row_height) * $row_height}]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $kit_dir/openRoad/make_tracks.tcl
align_tracks
set_top_routing_layers

puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]
save_stage floorplan
