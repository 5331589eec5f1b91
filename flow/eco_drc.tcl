# Routed ECO for the V0.M1.AUX.3 markers: a cell's V0 must be exactly as wide as the M1 around it, across the
# M1's length. At each mark the router had used the pin's horizontal M1 stub as a jumper between two V1 vias
# above and below it, so that its M1 crossed the stub over the V0 (runs/routed-sixth.rst). The cell views
# have no V0, so the router cannot see the rule. Here the input nets of each marked cell lose their wires and
# are routed again with M1 blocked on the sides of the V0 that the cell's pins leave free (above and below a
# horizontal stub); the blockages go once the nets are routed.
source flow/settings.tcl
read_corner_libraries
read_db $build_dir/12_eco_shift.odb
set block [ord::get_db_block]
set m1 [[[ord::get_db] getTech] findLayer M1]
set dbu [$block getDbUnitsPerMicron]

proc boxes_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# M1 pin shapes, as {x1 y1 x2 y2 instance/pin}, of the cells within reach of a point (database units)
proc m1_pin_shapes {block m1 x y reach} {
    set shapes {}
    foreach inst [$block getInsts] {
        set bbox [$inst getBBox]
        if {[$bbox xMin] > $x + $reach || [$bbox xMax] < $x - $reach} continue
        if {[$bbox yMin] > $y + $reach || [$bbox yMax] < $y - $reach} continue
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] ne $m1} continue
                    set rect [$geometry getBox]
                    $transform apply $rect
                    lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
                                        [$inst getName]/[$mterm getName]]
                }
            }
        }
    }
    return $shapes
}

set marks {}
set file [open flow/drc_marks.txt]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
    if {[llength $line] != 4} { error "drc_marks.txt: unread line: $line" }
    lappend marks $line
}
close $file
# A new layout starts with no marks until sign-off's DRC has run on it; the stage then passes it on as it is.
if {![llength $marks]} { puts "drc_marks.txt lists no mark: the layout is passed on unchanged" }

# V0 half width and the length of a blockage beside it: one M1 pitch
set half [expr {round(0.009 * $dbu)}]
set reach [expr {round(0.036 * $dbu)}]
set nets {}
set blockages {}
foreach mark $marks {
    lassign $mark mark_x mark_y expected rule
    set x [expr {round($mark_x * $dbu)}]
    set y [expr {round($mark_y * $dbu)}]
    set shapes [m1_pin_shapes $block $m1 $x $y [expr {round(2.0 * $dbu)}]]
    set owners {}
    foreach shape $shapes {
        if {[boxes_overlap [lrange $shape 0 3] [list [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]]]} {
            lappend owners [lindex $shape 4]
        }
    }
    set owners [lsort -unique $owners]
    if {$owners ne [list $expected]} {
        error "$rule mark at $mark_x $mark_y lies on {$owners}, not on $expected: the list is of another layout"
    }
    set inst [$block findInst [lindex [split $expected /] 0]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets $net }
    }
    set placed 0
    foreach box [list \
            [list [expr {$x - $half}] [expr {$y + $half}] [expr {$x + $half}] [expr {$y + $half + $reach}]] \
            [list [expr {$x - $half}] [expr {$y - $half - $reach}] [expr {$x + $half}] [expr {$y - $half}]] \
            [list [expr {$x - $half - $reach}] [expr {$y - $half}] [expr {$x - $half}] [expr {$y + $half}]] \
            [list [expr {$x + $half}] [expr {$y - $half}] [expr {$x + $half + $reach}] [expr {$y + $half}]]] {
        set free 1
        foreach shape $shapes {
            if {[boxes_overlap $box [lrange $shape 0 3]]} { set free 0; break }
        }
        if {!$free} continue
        lappend blockages [odb::dbObstruction_create $block $m1 {*}$box]
        incr placed
        puts "$expected: M1 blocked over $box"
    }
    if {!$placed} { error "$rule mark at $mark_x $mark_y: no side of the V0 is free of pins" }
}
set nets [lsort -unique $nets]
if {[llength $nets]} {
    puts "routing again [llength $nets] nets: [lmap net $nets {$net getName}]"
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set_thread_count 8
    detailed_route -bottom_routing_layer M1 -top_routing_layer M7
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
}

# Saved before the extraction, which drops the router's patches
save_stage 12_eco_drc

# Functional timing on a fresh extraction, for the log; sign-off times both modes
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
time_on_extraction drc_routed
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
