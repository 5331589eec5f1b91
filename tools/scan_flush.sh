#!/usr/bin/env bash
# Scan-shift flush of a final netlist in Poppy
set -euo pipefail
script="$(realpath "$0")"

expect_cut=""
if [ "${1:-}" = "--expect-cut" ]; then
    expect_cut="$2"
    shift 2
fi
if [ $# -ne 3 ]; then
    echo "usage: $0 [--expect-cut CHAIN] NETLIST CHAIN_LIST WORK_DIR" >&2
    exit 2
fi
netlist="$(realpath -m "$1")"
chain_list="$(realpath -m "$2")"
work="$(realpath -m "$3")"
cd "$(dirname "$script")/.."

platform="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}"
kit_models="$platform/verilog/stdcell"
for file in "$netlist" "$chain_list" sim/fakeram7_128x64.sv tb/scan/rrb_scan_tb.sv; do
    [ -f "$file" ] || { echo "scan flush: missing $file" >&2; exit 2; }
done
ls "$kit_models"/asap7sc7p5t_*.v > /dev/null || { echo "scan flush: no cell models in $kit_models" >&2; exit 2; }

mkdir -p "$work"

# Cut chain
if [ -n "$expect_cut" ]; then
    python3 tb/scan/scan_chains.py cut --netlist "$netlist" --chain "$expect_cut" --output "$work/cut.v"
    set +e
    "$script" "$work/cut.v" "$chain_list" "$work"
    status=$?
    set -e
    if [ "$status" -eq 0 ]; then
        echo "scan flush passed with chain $expect_cut cut" >&2
        exit 1
    fi
    failing=$(awk '/^chain +[0-9]+: .* mismatches$/ && $(NF-1) != 0 { sub(":", "", $2); print $2 }' "$work/flush.log" | xargs)
    if [ "$failing" != "$expect_cut" ]; then
        echo "scan flush failed, but on chains '$failing' instead of chain $expect_cut alone" >&2
        exit 1
    fi
    echo "scan flush rejects the netlist with chain $expect_cut cut"
    exit 0
fi

# Cell models
# The kit has RVT models only, so the LVT and SLVT cells are renamed copies. Every flop gets a 10 ps
# clock-to-QN delay in the copy. The clock trees are deep, and with zero delays the next flop of a
# chain could take the new value at the same edge.
cells="$work/cells"
mkdir -p "$cells"
for model in "$kit_models"/asap7sc7p5t_*.v; do
    name=$(basename "$model")
    for flavour in R L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
            -e 's/^\tbuf (QN, int_fwire_IQN);/\tbuf #(0.01) (QN, int_fwire_IQN);/' \
            "$model" > "$cells/${flavour}_$name"
    done
done
delayed=$(grep -c 'buf #(0.01) (QN' "$cells"/R_asap7sc7p5t_SEQ_*.v || true)
[ "$delayed" -ge 14 ] || { echo "scan flush: only $delayed flop models took the output delay" >&2; exit 2; }

# Chain lengths and parities
set +e
python3 tb/scan/scan_chains.py expect --netlist "$netlist" --chains "$chain_list" \
    --include "$work/scan_chains.svh" --report "$work/chains.txt"
trace_status=$?
set -e
[ "$trace_status" -le 1 ] || exit 2
grep FAULT "$work/chains.txt" || true

# Shift
set +e
timeout 600 poppy sim tb/scan/rrb_scan_tb.sv "$netlist" sim/fakeram7_128x64.sv "$cells"/*.v \
    +incdir+"$work" --top rrb_scan_tb -nospecify --threads 4 --seed 1 > "$work/flush.log" 2>&1
sim_status=$?
set -e
grep -E "^chain|SCAN FLUSH" "$work/flush.log" | grep -Ev " 0 mismatches$" || true

if [ "$sim_status" -ne 0 ] || ! grep -q "^SCAN FLUSH PASS" "$work/flush.log"; then
    echo "scan flush: FAIL (simulator exit $sim_status, log $work/flush.log)" >&2
    exit 1
fi
if [ "$trace_status" -ne 0 ]; then
    echo "scan flush: FAIL (the netlist's chains differ from $chain_list)" >&2
    exit 1
fi
echo "scan flush: 32 chains pass ($(awk '{ total += $4 } END { print total }' "$work/chains.txt") flops)"
