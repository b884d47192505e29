source flow/common/kit.tcl
set build $::env(SLICE_BUILD)
set stage $::env(PICTURE_STAGE)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $kit_sram_lef
read_def $build/$stage.def

# Cells and macros only: the supply grid would cover them.
set hide_supply {Nets/Power false}

save_image -display_option $hide_supply -display_option {Nets/Ground false} -resolution 0.12 $build/$stage.png
