# Routed ECO, scan shift mode: hold on extracted parasitics
# Each round repairs, routes the changed nets again and extracts; a round that loses is undone. The shift
# repairs before routing count from the trees' mean arrival on estimated wires, which routing moved by up to
# 14 ps at the fast corner (runs/routed-third.rst).
source flow/settings.tcl
read_corner_libraries
read_db $build_dir/12_detail_route.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]
set_thread_count 8

# The port budgets count from the register nearest the mean clock arrival, which read_sdc picks from the
# timing at hand. The timer sees this extraction only through a SPEF or with -for_timing, so the pick is
# still made without wires, and one scheduler input misses shift hold at FF in sign-off. With -for_timing
# the pick matched sign-off's, but the ECO then missed setup by 2.8 ps (runs/routed-fifth.rst).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc constraints/rrb_shift.sdc
set_propagated_clock [all_clocks]

repair_routed 0 $eco_hold_margin [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    {-bottom_routing_layer M1 -top_routing_layer M7}

# Reports on a fresh extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -min
report_design_area

save_stage 12_eco_shift
