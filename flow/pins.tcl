# Pin placement from the hand-written pin order
source flow/settings.tcl
read_libraries
read_db $build_dir/2_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Pin order
set layers {}
set edges {}
set channel [open $pin_order]
while {[gets $channel line] >= 0} {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^(south|north|west|east)\s+(M[0-9])$} $line -> edge layer]} {
        dict set layers $edge $layer
        dict set edges $edge {}
        continue
    }
    foreach word $line {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                dict lappend edges $edge "$bus\[$bit\]"
            }
        } else {
            dict lappend edges $edge $word
        }
    }
}
close $channel

# Every port exactly once
set listed {}
dict for {edge pins} $edges {
    foreach pin $pins {
        if {[dict exists $listed $pin]} { error "pin $pin is listed twice" }
        dict set listed $pin $edge
    }
}
foreach bterm [$block getBTerms] {
    if {![dict exists $listed [$bterm getName]]} { error "port [$bterm getName] is not in $pin_order" }
}
foreach pin [dict keys $listed] {
    if {[$block findBTerm $pin] eq "NULL"} { error "$pin in $pin_order is no port" }
}

# Positions on the layer tracks, evenly spread between the core corners
dict for {edge pins} $edges {
    set layer_name [dict get $layers $edge]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set count [llength $pins]
    set width [expr {double([$layer getWidth]) / $dbu}]
    # The layer's own tracks in the design, which the router holds pins to on M4 and M5
    set grid [$block findTrackGrid $layer]
    if {$edge in {south north}} {
        set length $die_width
        set tracks [lsort -integer -unique [$grid getGridX]]
    } else {
        set length $die_height
        set tracks [lsort -integer -unique [$grid getGridY]]
    }
    set span [expr {$length - 2 * $core_margin}]
    set last_track -1
    set index 0
    foreach pin $pins {
        set along [expr {$core_margin + ($index + 0.5) * $span / $count}]
        set track [lsearch -integer -bisect $tracks [expr {round($along * $dbu)}]]
        set track [expr {max($track, $last_track + 1)}]
        set last_track $track
        set along [expr {double([lindex $tracks $track]) / $dbu}]
        switch $edge {
            south { set location [list $along [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
            north { set location [list $along [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
            west  { set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width] }
            east  { set location [list [expr {$die_width - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
        }
        place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size
        incr index
    }
    if {$along > $length - $core_margin} { error "$edge edge: $count pins do not fit on $layer_name" }
    puts [format "%s edge: %d pins on %s" $edge $count $layer_name]
}

save_stage 3_pins
