# Picture of the placed design
source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_128x64.lef
read_def $build_dir/9_detail_place.def

# Cells and macros, without the supply and signal wiring
save_image -width 2000 -display_option {Nets/* false} [file normalize $build_dir/rrb_placed.png]
