# Clock domain of a register's clock pin, before the clock tree

proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

proc is_passing {master_name} {
    regexp {^(BUF|INV|CKINV|HB)} $master_name
}

# Clock domain of a clock pin: back through buffers, inverters and clock gates to a clock mux or a port
proc clock_domain {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match "*dbBTerm*" $driver]} {
            return [list [$driver getName] $inverted]
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {u_(\w+)_mux[./]} [$inst getName] -> clock]} {
            return [list [string toupper $clock] $inverted]
        }
        if {[string match ICG* $name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_passing $name]} {
            if {[string match *INV* $name]} { set inverted [expr {!$inverted}] }
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
