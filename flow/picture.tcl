# Picture of the placed design
source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_128x64.lef
read_def $build_dir/9_detail_place.def

# Cells and macros, without the supply and signal wiring
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
set picture_file [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$build_dir/rrb_placed.png"}]
save_image -width $picture_width -display_option {Nets/* false} [file normalize $picture_file]
