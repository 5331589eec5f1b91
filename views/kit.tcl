# Kit views at one process corner (SS, TT or FF), as the flow reads them

proc read_kit_lef {} {
    set platform_dir $::env(PLATFORM_DIR)
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram7_128x64.lef
}

proc read_kit_liberty {process} {
    if {$process ni {SS TT FF}} { error "unknown corner $process" }
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    # The staging macro has one typical view for every corner.
    read_liberty $lib_dir/fakeram7_128x64.lib
}
