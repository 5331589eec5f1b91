# Slack at every port and the clock insertion, of the routed block or of its abstract in a wrapper
# TARGET (block or abstract), CORNER, SDC and TABLE come from the environment, and for the abstract MODEL, LEF and
# WRAPPER.
source views/kit.tcl
set target $::env(TARGET)
set corner $::env(CORNER)

read_kit_lef
read_kit_liberty $corner
if {$target eq "block"} {
    read_db $::env(RRB_BUILD)/13_final.odb
    read_spef $::env(RRB_BUILD)/final.spef
} elseif {$target eq "abstract"} {
    read_lef $::env(LEF)
    read_liberty $::env(MODEL)
    read_verilog $::env(WRAPPER)
    link_design rrb_wrapper
} else {
    error "unknown target $target"
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set table [open $::env(TABLE) w]
puts $table "# $target $corner [file tail $::env(SDC)]"

# Worst slack through each port: setup and hold at inputs, late and early clock-to-output at outputs
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output inout}} continue
    set kind [expr {$name in $clock_ports ? "clock_port" : "port"}]
    puts $table "$kind $name $direction [get_property $port slack_max] [get_property $port slack_min]"
}

# Block only: worst slack of each input's paths that pass a cell arc from one output pin to another (FAx1 CON
# to SN). The abstract writer leaves such paths out (runs/views-seventh.rst); views/correct_model.py adds them.
if {$target eq "block" && [info exists ::env(THROUGH)]} {
    set through_pins {}
    set masters_seen {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![dict exists $masters_seen $master]} {
            set names {}
            foreach edge [get_timing_edges -of_objects $inst] {
                set from [get_property $edge from_pin]
                if {[get_property $from direction] eq "output"} {
                    lappend names [get_property $from lib_pin_name]
                }
            }
            dict set masters_seen $master [lsort -unique $names]
        }
        set names [dict get $masters_seen $master]
        if {![llength $names]} continue
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] in $names} { lappend through_pins $pin }
        }
    }
    set through [open $::env(THROUGH) w]
    puts $through "# $corner [file tail $::env(SDC)]: [llength $through_pins] pins that start an arc to another output"
    foreach master [lsort [dict keys $masters_seen]] {
        if {[llength [dict get $masters_seen $master]]} {
            puts $through "# $master: [dict get $masters_seen $master]"
        }
    }
    if {[llength $through_pins]} {
        set starts {}
        foreach start [get_fanin -to $through_pins -startpoints_only] { dict set starts [get_full_name $start] 1 }
        foreach port [get_ports *] {
            if {[get_property $port direction] ne "input"} continue
            if {![dict exists $starts [get_full_name $port]]} continue
            set name [get_full_name $port]
            if {$name in $clock_ports} continue
            set slacks {}
            foreach delay {max min} {
                set paths [find_timing_paths -from $port -through $through_pins -path_delay $delay]
                lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
            }
            puts $through "through $name [join $slacks]"
        }
    }
    close $through
}

# Clock insertion at the registers, early and late, for rising and falling edges
# The abstract holds the insertion in its clock tree arcs, which only -include_internal_latency counts and
# which carry no derate, so the block's insertion is taken without the derates too.
unset_timing_derate
foreach clock [all_clocks] {
    set name [get_name $clock]
    sta::redirect_string_begin
    if {$target eq "block"} {
        report_clock_latency -clocks $name -digits 3
    } else {
        report_clock_latency -clocks $name -include_internal_latency -digits 3
    }
    set text [sta::redirect_string_end]
    set found 0
    foreach {edge pattern} {rise {rise -> rise} fall {fall -> fall}} {
        set at [string first $pattern $text]
        if {$at < 0} continue
        if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} [string range $text $at end] -> early late]} {
            puts $table "insertion $name $edge $early $late"
            incr found
        }
    }
    if {!$found} { error "no insertion of $name read:\n$text" }
}
close $table
