foreach lef [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 {*}[glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
                 $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

# SRAMs, pins and the density of the placed cells, without the grid.
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE)
