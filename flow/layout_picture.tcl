# Picture of the routed block for the README: macros, cells and the signal
# wiring on M2 to M7, without the supply mesh.

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $build/final.def

set options {}
foreach layer {M1 M8 M9 V1 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
foreach option {{Nets/Power false} {Nets/Ground false}} {
    lappend options -display_option $option
}
save_image {*}$options -resolution 0.4 $build/final.png
