# Three-cell test of the Liberty abstract writer: a full adder whose worst path runs A -> CON -> SN.
# Run from this folder in a session of the layout tool; writes fa_model.lib beside it.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach name {asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
              asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/$name
}
read_verilog fa.v
link_design fa_t
read_sdc fa.sdc
report_checks -from [get_ports a] -path_delay max -format full -digits 3
write_timing_model -library_name fa_model -cell_name fa_t fa_model.lib
