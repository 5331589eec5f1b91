# Clock insertion and skew at SS and FF, and the per-lane report, on the routed and extracted block
# Run in openroad: RRB_BUILD, PLATFORM_DIR and REPORT (clocks or lanes) come from the environment.
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(RRB_BUILD)
set report_kind $::env(REPORT)
set lib_dir $platform_dir/lib/NLDM

# Design at both corners
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_128x64.lef
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}
read_def $build_dir/final.def
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/rrb_func.sdc
set_propagated_clock [all_clocks]

# Limits of the specification, ps
set insertion_limit 380
set core_skew_limit 60
set lane_skew_limit 25
set subchannel_skew_limit 60

# Latency of a register clock pin at its active edge: {early late}
# A rising clock edge reaches a rising-edge flop as a rise, and a falling edge a falling-edge flop as a fall.
proc latency {pin clock corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 2 $pin
    set text [sta::redirect_string_end]
    set number {(-?[0-9.]+)}
    if {[regexp "\\($clock \\^\\) r $number:$number" $text -> early late]} {
        return [list $early $late]
    }
    if {[regexp "\\($clock v\\) r \\S+ f $number:$number" $text -> early late]} {
        set fall [expr {[get_property [get_clocks $clock] period] / 2}]
        return [list [expr {$early - $fall}] [expr {$late - $fall}]]
    }
    return ""
}

# Spread and insertion over a set of clock pins
proc arrival_figures {pins clock corner} {
    set insertion 0.0
    set low 1e9
    set high -1e9
    set total 0.0
    set count 0
    foreach pin $pins {
        set found [latency $pin $clock $corner]
        if {$found eq ""} { error "no arrival of $clock at [get_full_name $pin]" }
        lassign $found early late
        set middle [expr {($early + $late) / 2}]
        set insertion [expr {max($insertion, $late)}]
        set low [expr {min($low, $middle)}]
        set high [expr {max($high, $middle)}]
        set total [expr {$total + $middle}]
        incr count
    }
    if {!$count} { error "no register pins for $clock" }
    dict create insertion $insertion spread [expr {$high - $low}] mean [expr {$total / $count}] count $count
}

proc worst_slack {pins delay corner {from {}}} {
    set start [expr {[llength $from] ? [list -from $from] : {}}]
    sta::redirect_string_begin
    report_checks -scene $corner -path_delay $delay {*}$start -to $pins -format slack_only -digits 2
    set text [sta::redirect_string_end]
    set slack ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s*$} $line -> value]} {
            set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
        }
    }
    if {$slack eq ""} { error "no $delay slack read" }
    return $slack
}

# Rows of the pending list under clock_report/CLOCK_CORNER: such a miss is printed as listed and does not
# fail the run, and a listed clock that meets its limits fails it, so that the row is removed.
set listed {}
if {[info exists ::env(PENDING)] && $::env(PENDING) ne ""} {
    set channel [open $::env(PENDING)]
    foreach row [split [read $channel] "\n"] {
        set key [lindex [split [string trim $row]] 0]
        if {![string match clock_report/* $key]} continue
        if {[string trim [string range [string trim $row] [string length $key] end]] eq ""} {
            error "$::env(PENDING): row $key gives no figure and reason"
        }
        lappend listed $key
    }
    close $channel
}

set failures 0
set lines {}
proc judge {value limit} {
    global failures
    if {$value > $limit} {
        incr failures
        return "MISS"
    }
    return "ok"
}

if {$report_kind eq "clocks"} {
    # Insertion and skew by clock
    lappend lines [format "%-8s %-6s %7s %10s %8s %8s %6s" clock corner sinks "insertion" spread "mean" result]
    foreach clock {CK_CORE RDCLK_A RDCLK_B} {
        set pins [all_registers -clock $clock -clock_pins]
        foreach corner {slow fast} {
            set figures [arrival_figures $pins $clock $corner]
            set skew_limit [expr {$clock eq "CK_CORE" ? $core_skew_limit : $subchannel_skew_limit}]
            set met [expr {[dict get $figures insertion] <= $insertion_limit && [dict get $figures spread] <= $skew_limit}]
            set key clock_report/${clock}_$corner
            if {$met && $key in $listed} {
                set result "FAIL (meets its limits, but $key is listed as pending)"
                incr failures
            } elseif {$met} {
                set result ok
            } elseif {$key in $listed} {
                set result "MISS (listed as pending under $key)"
            } else {
                set result MISS
                incr failures
            }
            lappend lines [format "%-8s %-6s %7d %10.1f %8.1f %8.1f %6s" $clock $corner [dict get $figures count] \
                [dict get $figures insertion] [dict get $figures spread] [dict get $figures mean] $result]
        }
    }

    set out_file $build_dir/reports/clocks.txt
} else {
    # Per lane: RDCLK insertion, spread at the capture flops, worst setup and hold slack
    lappend lines "# insertion, spread: RDCLK arrival at the lane's capture_data flops, the larger of SS and FF"
    lappend lines "# setup, hold: worst slack at the D and SI pins of every RDCLK register of the lane (capture, hold,"
    lappend lines "#   FIFO entries, write pointer, read pointer synchroniser), from any start point"
    lappend lines "# phy setup, phy hold: worst slack from the lane's PHY inputs (phy_a_data\[32l+31:32l\] and"
    lappend lines "#   phy_a_valid\[l\], likewise on B) to the D pins of its capture_data and beat_valid flops"
    lappend lines [format "%-4s %-6s %10s %8s %9s %9s %9s %9s %6s" lane corner insertion spread \
        "setup ss" "hold ss" "setup ff" "hold ff" result]
    set phy_lines {}
    foreach {side clock} {a RDCLK_A b RDCLK_B} {
        set subchannel_low 1e9
        set subchannel_high -1e9
        # Registers of this clock by lane, with or without escaped brackets in their names
        set capture {}
        set phy_capture {}
        set lane_cells {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set name [get_full_name $pin]
            if {![regexp "^u_front_${side}\\.g_lane\\\\?\\\[(\\d)\\\\?\\\]\\.u_lane\\.(\\S+)/\\w+\$" $name -> lane leaf]} continue
            dict lappend lane_cells $lane [$pin instance]
            if {[string match capture_* $leaf]} { dict lappend capture $lane $pin }
            if {[string match capture_data* $leaf] || [string match beat_valid* $leaf]} {
                foreach input [get_pins -of_objects [$pin instance] -filter "direction==input"] {
                    if {[get_name $input] eq "D"} { dict lappend phy_capture $lane $input }
                }
            }
        }
        for {set lane 0} {$lane < 10} {incr lane} {
            if {![dict exists $capture $lane]} { error "lane $side$lane: no capture flops found" }
            set capture_pins [dict get $capture $lane]
            set data_pins {}
            foreach cell [dict get $lane_cells $lane] {
                foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
                    if {[get_name $pin] in {D SI}} { lappend data_pins $pin }
                }
            }
            set slacks {}
            foreach corner {slow fast} {
                dict set slacks $corner setup [worst_slack $data_pins max $corner]
                dict set slacks $corner hold [worst_slack $data_pins min $corner]
            }
            set slow [arrival_figures $capture_pins $clock slow]
            set fast [arrival_figures $capture_pins $clock fast]
            set insertion [expr {max([dict get $slow insertion], [dict get $fast insertion])}]
            set spread [expr {max([dict get $slow spread], [dict get $fast spread])}]
            set subchannel_low [expr {min($subchannel_low, [dict get $slow mean] - [dict get $slow spread] / 2)}]
            set subchannel_high [expr {max($subchannel_high, [dict get $slow mean] + [dict get $slow spread] / 2)}]
            set result ok
            if {[judge $insertion $insertion_limit] ne "ok" || [judge $spread $lane_skew_limit] ne "ok"} { set result MISS }
            foreach corner {slow fast} {
                foreach check {setup hold} {
                    if {[dict get $slacks $corner $check] < 0} {
                        incr failures
                        set result MISS
                    }
                }
            }
            lappend lines [format "%-4s %-6s %10.1f %8.1f %9.1f %9.1f %9.1f %9.1f %6s" "$side$lane" both \
                $insertion $spread [dict get $slacks slow setup] [dict get $slacks slow hold] \
                [dict get $slacks fast setup] [dict get $slacks fast hold] $result]

            # PHY window at the capture flops
            set phy_ports [get_ports [list phy_${side}_valid\[$lane\]]]
            for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
                lappend phy_ports [get_ports [list phy_${side}_data\[$bit\]]]
            }
            set phy_ends [dict get $phy_capture $lane]
            if {[llength $phy_ports] != 33 || [llength $phy_ends] != 33} {
                error "lane $side$lane: [llength $phy_ports] PHY inputs, [llength $phy_ends] capture flops, 33 expected"
            }
            set phy_slacks {}
            foreach corner {slow fast} {
                dict set phy_slacks $corner setup [worst_slack $phy_ends max $corner $phy_ports]
                dict set phy_slacks $corner hold [worst_slack $phy_ends min $corner $phy_ports]
            }
            set phy_result ok
            foreach corner {slow fast} {
                foreach check {setup hold} {
                    if {[dict get $phy_slacks $corner $check] < 0} {
                        incr failures
                        set phy_result MISS
                    }
                }
            }
            lappend phy_lines [format "%-4s %13.1f %13.1f %13.1f %13.1f %6s" "$side$lane" \
                [dict get $phy_slacks slow setup] [dict get $phy_slacks slow hold] \
                [dict get $phy_slacks fast setup] [dict get $phy_slacks fast hold] $phy_result]
        }
        set across [expr {$subchannel_high - $subchannel_low}]
        lappend lines [format "subchannel %s: capture arrivals span %.1f ps across the ten lanes at SS %s" \
            $side $across [judge $across $subchannel_skew_limit]]
    }

    # PHY input to capture, by lane
    lappend lines [format "%-4s %13s %13s %13s %13s %6s" lane "phy setup ss" "phy hold ss" "phy setup ff" \
        "phy hold ff" result]
    lappend lines {*}$phy_lines
    set out_file $build_dir/reports/lane_report.txt
}

# Result
file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel [join $lines "\n"]
puts $channel "failures: $failures"
close $channel
puts [join $lines "\n"]
puts "failures: $failures"
exit [expr {$failures ? 1 : 0}]
