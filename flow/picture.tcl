# Picture of the placed block: macros, cells, pins and the power mesh.

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $build/place.def

# Supply straps and taps hide the cells: the picture shows M1 to M7 signal
# shapes, cells, macros and pins.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden [list "Layers/$layer" false]
}
lappend hidden {Nets/Power false} {Nets/Ground false}
set options {}
foreach option $hidden {
    lappend options -display_option $option
}
save_image {*}$options -resolution 0.25 $build/place.png
