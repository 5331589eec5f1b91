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
