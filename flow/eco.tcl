# Routed ECO, functional mode: setup, hold, slew and load on extracted parasitics
# Each round repairs, routes the changed nets again and extracts; a round that loses is undone. Repair on
# the global routes left 18 pins over the slew limit and -43 ps of setup at the slow corner once the
# detailed routes were extracted.
source flow/settings.tcl
read_corner_libraries
read_db $build_dir/12_detail_route.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_thread_count 8

# The constraints on extracted wires, so that the port budgets count from sign-off's register
time_on_extraction func_routed
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# Input ports that reach logic directly get a buffer of their own again
# Repair at global routing had taken out the buffer behind host_ready, and sign-off wants one at each port.
# Clock pins and the test controls, which are constants here, keep what they drive.
set block [ord::get_db_block]
set kept_ports {scan_clk scan_en scan_mode}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend kept_ports [get_full_name $source] }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $kept_ports} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {![llength $loads]} continue
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name port_buffer
    puts "input [$bterm getName]: [llength $loads] loads now behind a buffer"
    incr port_buffers
}
puts "input ports buffered again: $port_buffers"
if {$port_buffers} {
    detailed_placement
}

# Setup first by threshold-voltage swaps, which keep every footprint and wire. An RVT, LVT and SLVT cell of
# one size share their layout. The routed repair below found too far a miss to route for (-66 ps at SS).
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -match_cell_footprint
report_worst_slack -max

# Then setup, hold, slew and load, with the routes of the cells that change
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]
# Rounds for any gain: the last one of the fifth pass stopped at -7 ps for too little gain.
repair_routed $eco_setup_margin $eco_hold_margin [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    {-bottom_routing_layer M1 -top_routing_layer M7} all_gains

# Reports on a fresh extraction at both corners
file mkdir $build_dir/eco
time_on_extraction func_repaired

# Pins still over the slew limit: their drivers take the SLVT cell of their own size, which keeps the
# footprint and the wires. Buffers for three such pins did not route in their crowded regions.
proc slew_violators {} {
    with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return $pins
}
set block [ord::get_db_block]
set swapped 0
foreach pin [slew_violators] {
    set driver_pins [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver_pins] != 1} { error "slew pin $pin: no single driver" }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver_pins]]]
    if {$inst eq "NULL"} { error "slew pin $pin: driver not in the database" }
    set faster [regsub {_(R|L)$} [[$inst getMaster] getName] _SL]
    if {$faster eq [[$inst getMaster] getName]} continue
    $inst swapMaster [[ord::get_db] findMaster $faster]
    puts "slew: [$inst getName] now $faster, for $pin"
    incr swapped
}
puts "slew: $swapped drivers swapped to SLVT"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# The cells and nets that the shift-mode ECO must leave as they are
lassign [setup_critical $eco_setup_guard] guarded_cells guarded_nets
foreach {name list} [list cells $guarded_cells nets $guarded_nets] {
    set file [open $build_dir/eco/func_critical_$name.txt w]
    puts $file [join $list "\n"]
    close $file
}
puts "functional setup under $eco_setup_guard ps: [llength $guarded_cells] cells, [llength $guarded_nets] nets"

save_stage 12_eco
