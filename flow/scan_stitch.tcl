# Scan chains by location after global placement, each inside one functional clock domain
source flow/settings.tcl
read_libraries
read_db $build_dir/7_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]

source flow/clock_domains.tcl

# Scan flops
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master -> edge]} continue
    set found [clock_domain [$inst findITerm CLK]]
    if {$found eq ""} { error "no clock domain for [$inst getName]" }
    lassign $found domain inverted
    set falling [expr {($edge eq "L") != $inverted}]
    lassign [$inst getLocation] x y
    dict set flops [$inst getName] [dict create inst $inst domain $domain falling $falling x $x y $y]
}

# Synchroniser first stages
# A flop whose data comes, within three logic cells, from a flop of another domain or from an asynchronous
# port is a first stage, and no chain may end on it. Buffers and inverters do not count, since the trees
# that placement builds on the resets are deep.
proc first_stage {flop flops async_inputs} {
    set inst [dict get $flop inst]
    set domain [dict get $flop domain]
    set pending [list [list [[$inst findITerm D] getNet] 0]]
    set seen {}
    while {[llength $pending] && [dict size $seen] < 4000} {
        set pending [lassign $pending entry]
        lassign $entry net level
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [driver_of $net]
        if {$driver eq ""} continue
        if {[string match "*dbBTerm*" $driver]} {
            if {[$driver getName] in $async_inputs} { return 1 }
            continue
        }
        set source [$driver getInst]
        set source_name [$source getName]
        if {[dict exists $flops $source_name]} {
            if {[dict get $flops $source_name domain] ne $domain} { return 1 }
            continue
        }
        set master [$source getMaster]
        if {[$master isBlock]} continue
        set next_level [expr {[is_passing [$master getName]] ? $level : $level + 1}]
        if {$next_level > 3} continue
        foreach input [$source getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [list [$input getNet] $next_level]
            }
        }
    }
    return 0
}
set first_stages {}
dict for {name flop} $flops {
    if {[first_stage $flop $flops $async_inputs]} { dict set first_stages $name 1 }
}

# Chains per domain
# Each domain gets one chain, and every further chain goes to the domain whose chains are then the longest.
set members {}
dict for {name flop} $flops {
    dict lappend members [dict get $flop domain] $name
}
set shares {}
foreach domain [dict keys $members] {
    dict set shares $domain 1
}
if {[dict size $shares] > $scan_chains} { error "[dict size $shares] clock domains for $scan_chains chains" }
for {set given [dict size $shares]} {$given < $scan_chains} {incr given} {
    set longest ""
    set longest_length 0
    foreach domain [lsort [dict keys $members]] {
        set length [expr {double([llength [dict get $members $domain]]) / [dict get $shares $domain]}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr shares $longest
}

# Order by location
# Each chain takes one horizontal band of its domain and runs west along the lower half and back east along
# the upper half, so both ends lie near the scan ports on the east edge.
proc band_order {names flops count} {
    set by_y [lsort -command [list compare_y $flops] $names]
    set bands {}
    set size [llength $by_y]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $size / $count}]
        set last [expr {($band + 1) * $size / $count - 1}]
        set part [lrange $by_y $first $last]
        set middle [expr {[llength $part] / 2}]
        set lower [lsort -command [list compare_x $flops] [lrange $part 0 $middle-1]]
        set upper [lsort -command [list compare_x $flops] [lrange $part $middle end]]
        lappend bands [concat [lreverse $lower] $upper]
    }
    return $bands
}
proc compare_y {flops a b} {
    expr {[dict get $flops $a y] - [dict get $flops $b y]}
}
proc compare_x {flops a b} {
    expr {[dict get $flops $a x] - [dict get $flops $b x]}
}

# Falling-edge flops lead their chains, so that each flop shifts exactly once a cycle.
set chains {}
dict for {domain names} $members {
    set count [dict get $shares $domain]
    set falling [lmap name $names { expr {[dict get $flops $name falling] ? $name : [continue]} }]
    set rising [lmap name $names { expr {[dict get $flops $name falling] ? [continue] : $name} }]
    set falling_bands [band_order $falling $flops $count]
    set rising_bands [band_order $rising $flops $count]
    for {set index 0} {$index < $count} {incr index} {
        set chain [concat [lindex $falling_bands $index] [lindex $rising_bands $index]]
        set last [llength $chain]
        while {$last > 0 && [dict exists $first_stages [lindex $chain $last-1]]} { incr last -1 }
        if {$last == 0} { error "a chain of $domain holds only synchroniser first stages" }
        if {$last < [llength $chain]} {
            set ending [lindex $chain $last-1]
            set chain [concat [lreplace $chain $last-1 $last-1] [list $ending]]
        }
        lappend chains [list $domain $chain]
    }
}

# Stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $build_dir/scan_chains.txt w]
set index 0
foreach entry [lsort -index 0 $chains] {
    lassign $entry domain chain
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach name $chain {
        set inst [dict get $flops $name inst]
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "${name}_scan"]
        }
        set previous [$output getNet]
    }

    # Scan output port, freed from the tie-off of synthesis
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set last_inst [dict get $flops [lindex $chain end] inst]
    $buffer setLocation {*}[$last_inst getLocation]
    $buffer setPlacementStatus PLACED

    set falling_count [llength [lmap name $chain { expr {[dict get $flops $name falling] ? $name : [continue]} }]]
    puts $report [format "%2d %-8s %5d flops %4d falling  first %s  last %s" \
        $index $domain [llength $chain] $falling_count [lindex $chain 0] [lindex $chain end]]
    incr index
}
close $report

# Scan enable tree
# Left to repair, scan_en became a chain of small buffers fourteen levels deep, 1,676 cells in all (release
# 1.1). It gets a planned tree instead: a leaf buffer for each square of scan_en_leaf_square um (split where it
# holds more than scan_en_leaf_sinks scan enables), a branch buffer for each square of scan_en_branch_square um
# that holds leaves, and the port drives the branches.
proc enable_level {sinks square limit master_name prefix} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [$db findMaster $master_name]
    set groups {}
    foreach sink $sinks {
        lassign $sink iterm x y
        dict lappend groups [list [expr {int($x / ($square * $dbu))}] [expr {int($y / ($square * $dbu))}]] $sink
    }
    set inputs {}
    set index 0
    foreach key [lsort [dict keys $groups]] {
        set members [lsort -integer -index 1 [dict get $groups $key]]
        set size [llength $members]
        set parts [expr {int(ceil(double($size) / $limit))}]
        for {set part 0} {$part < $parts} {incr part} {
            set chunk [lrange $members [expr {$part * $size / $parts}] [expr {($part + 1) * $size / $parts - 1}]]
            set sum_x 0
            set sum_y 0
            foreach member $chunk {
                incr sum_x [lindex $member 1]
                incr sum_y [lindex $member 2]
            }
            set x [expr {$sum_x / [llength $chunk]}]
            set y [expr {$sum_y / [llength $chunk]}]
            set buffer [odb::dbInst_create $block $master ${prefix}_$index]
            set net [odb::dbNet_create $block ${prefix}_net_$index]
            foreach member $chunk {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend inputs [list [$buffer findITerm A] $x $y]
            incr index
        }
    }
    return $inputs
}
set enable_sinks {}
foreach iterm [$scan_enable getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend enable_sinks [list $iterm $x $y]
}
set leaves [enable_level $enable_sinks $scan_en_leaf_square $scan_en_leaf_sinks $scan_en_leaf_buffer scan_en_leaf]
set branches [enable_level $leaves $scan_en_branch_square 1000000 $scan_en_branch_buffer scan_en_branch]
foreach branch $branches {
    [lindex $branch 0] connect $scan_enable
}
global_connect
puts "scan enable tree: [llength $enable_sinks] sinks, [llength $leaves] leaves, [llength $branches] branches"

# Tie-off cells left without loads, spare cells apart
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {![llength $outputs]} continue
        set used 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set used 1 }
        }
        if {!$used && [regexp {^(TIE|BUF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}

puts "scan stitch: [dict size $flops] flops in $index chains, [dict size $first_stages] synchroniser first stages"
dict for {domain count} $shares {
    puts "  $domain: $count chains, [llength [dict get $members $domain]] flops"
}

save_stage 8_scan_stitch
