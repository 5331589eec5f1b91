# Power grid: M1 and M2 rails, M5, M6 and M7 straps, M8 and M9 mesh, and M5 over the macros' M4 supply stripes
source flow/settings.tcl
read_libraries
read_db $build_dir/5_taps.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps are the block's supply pins, where the chip grid lands. M7 carries straps too: M6 and M8
# run the same way, so without M7 the current from M8 could only reach M5 through via stacks that leave
# M6 pads wider than its rule allows, at a few points far apart.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -pitch 10.8 -offset 2.43 -extend_to_boundary
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -pitch 10.8 -offset 4.32 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# Via arrays at the default pitch break the cut spacing rules from V6 up.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# A narrow grid halo lets the core straps reach the rails just outside the row halo of the macros.
define_pdn_grid -name macro_grid -macro -cells $macro_master -voltage_domains CORE -halo 0.1
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_pdn
