# Scan flops: each flop takes its scan twin, whose D, CLK and QN pins are the same
source flow/settings.tcl
read_libraries
read_db $build_dir/1_floorplan.odb

# The twins have two pins more, so each flop is made anew under its own name.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach {plain scan} $scan_twins {
        if {[regsub "^${plain}(x\[0-9\]+_)" $name "${scan}\\1" twin]} {
            set master [$db findMaster $twin]
            if {$master eq "NULL"} {
                lappend missing "[$inst getName] ($name)"
                break
            }
            set nets {}
            foreach pin {D CLK QN} {
                lappend nets $pin [[$inst findITerm $pin] getNet]
            }
            set inst_name [$inst getName]
            odb::dbInst_destroy $inst
            set scan_inst [odb::dbInst_create $block $master $inst_name]
            foreach {pin net} $nets {
                if {$net ne "NULL"} {
                    [$scan_inst findITerm $pin] connect $net
                }
            }
            incr swapped
            break
        }
    }
}

# Flops without a twin
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $name]} {
        lappend missing "[$inst getName] ($name)"
    }
}
if {[llength $missing]} {
    error "flops without a scan twin: [lrange $missing 0 19]"
}
puts "scan swap: $swapped flops"

save_stage 2_scan_swap
