#!/usr/bin/env bash
# Four-state reset check of the RTL in Poppy
set -euo pipefail
script="$(realpath "$0")"

expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
    expect_fail=1
    shift
fi
if [ $# -lt 1 ] || { [ "$expect_fail" -eq 1 ] && [ $# -lt 2 ]; }; then
    echo "usage: $0 [--expect-fail] WORK_DIR [+PLUSARG ...]" >&2
    exit 2
fi
work="$(realpath -m "$1")"
shift
cd "$(dirname "$script")/.."

# Broken reset
if [ "$expect_fail" -eq 1 ]; then
    set +e
    "$script" "$work" "$@"
    status=$?
    set -e
    if [ "$status" -eq 0 ]; then
        echo "xcheck passed with $*" >&2
        exit 1
    fi
    if ! grep -q "unknown output values" "$work/xcheck.log"; then
        echo "xcheck failed with $*, but found no unknown output" >&2
        exit 1
    fi
    echo "xcheck rejects $*"
    exit 0
fi

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
[ -n "$rtl" ] || { echo "xcheck: no RTL files in design.json" >&2; exit 2; }
sources=($rtl sim/*.sv tb/rrb_tb_pkg.sv tb/xcheck/rrb_xcheck_tb.sv)
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "xcheck: missing $file" >&2; exit 2; }
done

mkdir -p "$work"
set +e
timeout 600 poppy sim "${sources[@]}" --top rrb_xcheck_tb --timescale 1ns/1ps --threads 4 --seed 1 "$@" \
    > "$work/xcheck.log" 2>&1
status=$?
set -e
grep -E " ns: |^checked|^pushed|^tag|XCHECK" "$work/xcheck.log" | head -40 || true

if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$work/xcheck.log"; then
    echo "xcheck: FAIL (simulator exit $status, log $work/xcheck.log)" >&2
    exit 1
fi
echo "xcheck: no unknown output after the resets"
