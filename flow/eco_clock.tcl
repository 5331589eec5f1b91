# Routed ECO on the CK_CORE tree: the west branch taps the trunk at its first stage
# The tree builder hangs its whole tree on the trunk's end at the register centroid, so the branch that serves
# the west half runs 60 um back from there and came about 25 ps after the east branches once routed (build b5:
# late arrivals up to 384.6 ps at SS against 357 in the east). That branch now takes its clock from a short
# chain of buffers beside the first trunk stage, which lies between the clock pin and the branch. Straight
# from that stage the branch came 68 ps earlier; the chain gives back all but about 15 ps, which puts the
# branch's registers inside the east branches' range. The functional ECO that follows repairs the paths
# between the halves.
source flow/settings.tcl
read_corner_libraries
read_db $build_dir/12_detail_route.odb
set_thread_count 8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driven_net {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    return [[$inst findITerm Y] getNet]
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# The branch of the trunk's end that lies nearer to the first stage
set first [$block findInst ck_core_trunk_1]
set last [$block findInst ck_core_trunk_2]
set last_net [driven_net ck_core_trunk_2]
set branches {}
foreach iterm [$last_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[distance $inst $first] < [distance $inst $last]} { lappend branches $iterm }
}
if {[llength $branches] != 1} { error "[llength $branches] branches of ck_core_trunk_2 lie nearer to ck_core_trunk_1, one expected" }
set branch_pin [lindex $branches 0]
set branch [$branch_pin getInst]
puts "west branch: [$branch getName] ([[$branch getMaster] getName])"

# Chain beside the first stage, so that the stage's own load hardly grows; the last cell drives the branch
set chain_masters {BUFx12f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
lassign [$first getLocation] first_x first_y
lassign [$branch getLocation] branch_x branch_y
set step [expr {round(($branch_x > $first_x ? 1 : -1) * 3.0 * $dbu)}]
global_route -start_incremental
set chain {}
set net [driven_net ck_core_trunk_1]
foreach master_name $chain_masters {
    set index [expr {[llength $chain] + 1}]
    set cell [odb::dbInst_create $block [$db findMaster $master_name] ck_core_west_$index]
    $cell setLocation [expr {$first_x + $index * $step}] $first_y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ck_core_west_${index}_out]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    lappend chain $cell
}
set tap_net $net
$branch_pin disconnect
$branch_pin connect $tap_net
global_connect

# Only the chain moves to legal sites
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $chain $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach cell $chain {
    lassign [$cell getLocation] x y
    puts [format "%s %s at (%.2f, %.2f) um" [$cell getName] [[$cell getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The changed nets lose their wires; the new ones follow the trunk's rule and layers
foreach net [list [driven_net ck_core_trunk_1] $last_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
assign_ndr -ndr clock_trunk -net [$tap_net getName]
keep_nets_on_layers [list [$tap_net getName]] $clock_high_layers
foreach cell $chain {
    set_dont_touch [$cell getName]
}
global_route -end_incremental
detailed_route -bottom_routing_layer M1 -top_routing_layer M7

# Timing on a fresh extraction, for the log
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
time_on_extraction clock_tapped
read_constraints $func_sdc
set_propagated_clock [all_clocks]
report_clock_latency -clock CK_CORE
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 12_eco_clock
