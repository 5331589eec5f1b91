# gatesyn script for rrb at the ASAP7 slow corner

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set result_dir $::env(SYNTH_DIR)
file mkdir $result_dir
set_thread_count 4

# Slow-corner libraries
# RVT comes first because the first library sets the units; the macro comes last.
foreach flavour {RVT LVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef

# Cells left out
# Every flop must have a scan twin of the same pins: DFFHQNx* becomes SDFHx* and DFFLQNx* becomes SDFLx*.
# The Q-output flops, the flops with asynchronous set or reset and the latches have none.
set_dont_use {DFFHQx4_* DFFLQx4_* ASYNC_DFFH* DFFASRHQN* DHLx* DLLx* SDF*}
# The smallest drive strengths crowd the pins of the lower layers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# FAx1 has a timing arc from CON to SN, an output to an output, which sign-off's timer drops.
set_dont_use {FAx1_ASAP7*}

# Registers and clock gates
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top rrb -parameter DECODER_SLICES=$::env(DECODER_SLICES) -blackbox fakeram7_128x64 $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)
# An enable tied high must not remove its clock gate, so the gates stay as instantiated.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# The stages guide the equivalence check of the layout's netlists, and leave the netlist as it is.
synthesize -stages $result_dir/stages
write_netlist $result_dir/rrb.v
report_results > $result_dir/results.txt
report_design_area > $result_dir/area.txt
report_cell_usage -flat > $result_dir/cells.txt
report_estimate -path_count 4 > $result_dir/estimate.txt
