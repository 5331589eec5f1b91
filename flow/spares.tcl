# Spare cells for metal-only changes: one group at each point of flow/spare_cells.txt, fixed before placement
source flow/settings.tcl
read_libraries
read_db $build_dir/6_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Free spans by row, without the taps and the macros with their halos
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ni {NULL NONE ""}} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
    }
    foreach y [dict keys $rows] {
        if {$y < $y1 && $y + $row_height > $y0} { dict lappend taken $y [list $x0 $x1] }
    }
}

proc fits {y x width} {
    global rows taken
    set row_orient ""
    foreach segment [dict get $rows $y] {
        lassign $segment x0 x1 orient
        if {$x >= $x0 && $x + $width <= $x1} { set row_orient $orient }
    }
    if {$row_orient eq ""} { return "" }
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span x0 x1
            if {$x < $x1 && $x + $width > $x0} { return "" }
        }
    }
    return $row_orient
}

# The nearest free site to a point, searched row by row outwards
proc free_site {x y width} {
    global rows site_width row_height
    set row_ys [lsort -integer [dict keys $rows]]
    set row_ys [lsort -command [list apply {{y a b} { expr {abs($a - $y) - abs($b - $y)} }} $y] $row_ys]
    set origin [lindex [dict get $rows [lindex $row_ys 0]] 0 0]
    set x [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
    foreach row_y [lrange $row_ys 0 15] {
        for {set step 0} {$step < 400} {incr step} {
            foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
                set orient [fits $row_y $candidate $width]
                if {$orient ne ""} { return [list $candidate $row_y $orient] }
            }
        }
    }
    return ""
}

# Clock roots by domain: the output of each functional clock mux
proc domain_root {domain} {
    set block [ord::get_db_block]
    set mux [$block findInst "u_[string tolower $domain]_mux.u_cell"]
    if {$mux eq "NULL"} { error "no clock mux for domain $domain" }
    set net [[$mux findITerm Y] getNet]
    if {$net eq "NULL"} { error "clock mux of $domain drives nothing" }
    return $net
}

# Groups
set plan [open flow/spare_cells.txt]
set groups 0
set cells 0
set area 0.0
set report [open $build_dir/spare_cells.txt w]
puts $report "# instance  master  x (um)  y (um)  unit  clock domain"
while {[gets $plan line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 6} { error "spare plan line not understood: $line" }
    lassign $line group x y unit domain
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]

    set members [list [list spare_${group}_tie $spare_tie]]
    foreach {kind count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend members [list spare_${group}_[string tolower $kind]_$index $kind]
        }
    }
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    foreach member $members {
        lassign $member name kind
        set master [$db findMaster ${kind}_ASAP7_75t_R]
        if {$master eq "NULL"} { error "no master ${kind}_ASAP7_75t_R" }
        set place [free_site $x $y [$master getWidth]]
        if {$place eq ""} { error "no free site for $name near $x $y" }
        lassign $place cell_x cell_y orient
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        dict lappend taken $cell_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]

        # Inputs low, the tie cell's output to them all; the flops keep clock and scan pins
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                if {$kind eq $spare_tie} { $iterm connect $tie_net }
                continue
            }
            if {[string match SDF* $kind]} {
                switch $pin {
                    CLK { $iterm connect [domain_root $domain] }
                    D { $iterm connect $tie_net }
                    SE { $iterm connect [[$block findBTerm scan_en] getNet] }
                    SI { $iterm connect $tie_net }
                }
                continue
            }
            $iterm connect $tie_net
        }
        # Repair must not size or remove a logic spare; the flops still take their scan pins.
        if {![string match SDF* $kind]} { $inst setDoNotTouch 1 }
        puts $report [format "%-28s %-20s %8.3f %8.3f %-9s %s" $name [$master getName] \
            [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}] $unit $domain]
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    incr groups
}
close $plan
close $report
global_connect
puts [format "spare cells: %d cells in %d groups, %.2f um2" $cells $groups $area]

save_stage 6_spares
