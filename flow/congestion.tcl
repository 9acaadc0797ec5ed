foreach lef [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 {*}[glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
                 $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef] {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

# GLOBAL ROUTE
# The routed design is routed again globally with the flow's layers and reserves, for the map alone.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 100

# Congestion of the global route over the SRAMs and pins, without the grid.
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(PICTURE)
