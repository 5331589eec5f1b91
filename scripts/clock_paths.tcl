# CK_CORE clock path, stage by stage, to the latest and the earliest register at SS
# Run in openroad on the routed block: RRB_BUILD and PLATFORM_DIR come from the environment.
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(RRB_BUILD)
set lib_dir $platform_dir/lib/NLDM

# Design at the slow corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_128x64.lef
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_def $build_dir/final.def
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/rrb_func.sdc
set_propagated_clock [all_clocks]

# Late arrival of CK_CORE's rising edge at a pin, or an error
proc late_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 1 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(CK_CORE \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no CK_CORE arrival at [get_full_name $pin]"
    }
    return $late
}

# Registers, macros left out
set arrivals {}
foreach pin [all_registers -clock CK_CORE -rise_clock CK_CORE -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [list [late_arrival $pin] [get_full_name $pin]]
}
if {![llength $arrivals]} { error "no CK_CORE registers" }
set arrivals [lsort -real -index 0 $arrivals]
set count [llength $arrivals]
puts [format "CK_CORE registers %d, late arrival at SS: earliest %.1f, median %.1f, latest %.1f ps" $count \
    [lindex $arrivals 0 0] [lindex $arrivals [expr {$count / 2}] 0] [lindex $arrivals end 0]]

# One path from the register back to the port
# Each row is a driving cell, its input and output arrival, and the net it drives with its pin count, the
# half-perimeter of its pins and the arrival at the next stage's input.
proc path_rows {pin_name} {
    set block [ord::get_db_block]
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL"} { error "no pin $pin_name" }
    set rows {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "$pin_name: unconnected clock pin on the way to the port" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        set box [$net getTermBBox]
        set span [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
        set load [late_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        if {$driver eq ""} {
            lappend rows [format "  %-44s %-24s %7s %7s %5d %7.1f %7.1f" "port [$net getName]" "" "" "" \
                [llength [$net getITerms]] $span $load]
            break
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* { set input [$inst findITerm CLK] }
            AO21* { set input [$inst findITerm B] }
            default { set input [$inst findITerm A] }
        }
        if {$input eq "NULL"} { error "no clock input on [$inst getName]" }
        set input_arrival [late_arrival [get_pins [$inst getName]/[[$input getMTerm] getName]]]
        set output_arrival [late_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
        lappend rows [format "  %-44s %-24s %7.1f %7.1f %5d %7.1f %7.1f" [$inst getName] \
            [[$inst getMaster] getName] $input_arrival $output_arrival [llength [$net getITerms]] $span $load]
        set iterm $input
    }
    return [lreverse $rows]
}

foreach {label index} {latest end earliest 0} {
    set pin [lindex $arrivals $index 1]
    puts ""
    puts [format "%s register %s, %.1f ps" $label $pin [lindex $arrivals $index 0]]
    puts [format "  %-44s %-24s %7s %7s %5s %7s %7s" "driver" "cell" "in" "out" "pins" "span um" "load in"]
    foreach row [path_rows $pin] { puts $row }
}
