# Shift-mode miters for one scan-flop master, run by run.sh
yosys -import
set liberty $::env(SHIFT_D_LIBERTY)
set master $::env(SHIFT_D_MASTER)
set out $::env(SHIFT_D_OUT)

# Cell model
# The clock-gating cells of the file have no output function, so they are skipped.
read_liberty -ignore_miss_func $liberty
hierarchy -top $master

# State bits to ports
# Each flop of the ff group becomes a free present-state input (.q) and a next-state output (.d).
# The complement variable (IQNN) hangs off an unnamed flop, and expose only everts flops with a
# public name, so autoname runs first.
autoname
expose -dff -evert-dff
opt_clean
select -assert-none {t:*} {t:$_NOT_} %d {t:$_AND_} %d {t:$_OR_} %d {t:$_XOR_} %d
delete -port {o:*} {w:*.d} %d
select -assert-min 1 {o:*}
design -save cell

# Miter of two copies that differ in one tied input
proc tie_miter {port} {
    design -load cell
    foreach value {0 1} {
        copy $::master tie$value
        delete -port tie$value/w:$port
        connect -set $port 1'b$value tie$value
    }
    miter -equiv -flatten tie0 tie1 miter
}

# Proofs
tie_miter D
tee -q -o $out/shift_d.log sat -set in_SE 1 -prove trigger 0 -show-inputs miter
tee -q -o $out/capture_d.log sat -set in_SE 0 -prove trigger 0 -show-inputs miter
tie_miter SI
tee -q -o $out/shift_si.log sat -set in_SE 1 -prove trigger 0 -show-inputs miter
