# The same input through the abstract that block.tcl wrote, in a one-instance wrapper
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty fa_model.lib
read_verilog wrapper.v
link_design w
read_sdc wrapper.sdc
report_checks -from [get_ports a] -path_delay max -format full -digits 3
