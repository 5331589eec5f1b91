#!/bin/sh
# Check the protocol models with rumur. Usage: run_models.sh [build folder]
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL: rumur not found (Debian package rumur)"
    exit 1
fi
mkdir -p "$out" || exit 1

status=0
for model in messages pipeline; do
    log=$out/$model.log

    if ! rumur --threads "$threads" --quiet --output "$out/$model.c" "$here/$model.m"; then
        echo "FAIL: $model: rumur could not translate the model"
        status=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread; then
        echo "FAIL: $model: the verifier did not compile"
        status=1
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$model" >"$log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$log" | tail -1)

    # the verifier exits 0 only when it found no error
    if [ "$rc" -eq 0 ] && grep -q "No error found" "$log"; then
        echo "PASS: $model: ${states:-?} states in ${seconds} s"
    elif [ "$rc" -eq 124 ]; then
        echo "FAIL: $model: over the ${limit} s limit"
        status=1
    else
        echo "FAIL: $model: see $log"
        grep -A2 "error trace for" "$log" | tail -1
        status=1
    fi
done

exit $status
