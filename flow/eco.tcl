# Timing ECO on the routed block: threshold-voltage swaps only, which keep every footprint and wire
source flow/settings.tcl
read_corner_libraries
read_db $build_dir/12_detail_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Extracted parasitics at both corners
file mkdir $build_dir/eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/routed.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco/routed.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup
# An RVT, LVT and SLVT cell of one size share their layout, so a swap needs no new placement or routing.
# The clock network keeps its cells.
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 3 -sequence vt_swap -match_cell_footprint -skip_cell_moves
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 12_eco
