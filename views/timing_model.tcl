# Liberty abstract of the routed block in one mode at one corner
# MODE, CORNER, SDC (the run-time copy), MODEL and MEANS come from the environment.
source views/kit.tcl
set build_dir $::env(RRB_BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)

read_kit_lef
read_kit_liberty $corner
read_db $build_dir/13_final.odb
read_spef $build_dir/final.spef

# Constraints with the routed trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Mean arrival at the port registers, for the budgets of the SDC views
# mean_clock_arrival comes with the sign-off helper that the SDC sources.
set means [open $::env(MEANS) w]
foreach clock [all_clocks] {
    puts $means [format "%s %.3f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $means

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name rrb_${mode}_$corner -cell_name rrb $::env(MODEL)
