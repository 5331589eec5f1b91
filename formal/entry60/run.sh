#!/bin/sh
# Proof that the survivor on ready-queue entry 60 is equivalent. Every task of entry60.sby must give its
# expected verdict: the proofs and the cover pass, and the two planted faults at entry 4 fail with a trace.
# Usage: run.sh [build folder]
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/formal/entry60}
mkdir -p "$out" && out=$(cd "$out" && pwd) && cd "$here" || exit 1
command -v sby >/dev/null 2>&1 || { echo "FAIL: sby not found"; exit 1; }

status=0
for task in prove_entry prove_entry_4 prove_tracker cover_read bmc_no_fact_4 bmc_wrong_entry_4; do
    log=$out/$task.log
    sby -f -d "$out/$task" "$here/entry60.sby" "$task" > "$log" 2>&1
    result=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$log" | tail -1)
    case "$task" in
        bmc_*) expected=FAIL ;;
        *) expected=PASS ;;
    esac
    if [ "$result" = "$expected" ]; then verdict=ok; else verdict=WRONG; status=1; fi
    printf '%-18s %-5s (expected %s) %s\n' "$task" "${result:-none}" "$expected" "$verdict"
done
exit $status
