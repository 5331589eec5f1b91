#!/usr/bin/env bash
# Proof that a scan flop with SE high ignores D, for every SDF master of the kit
set -euo pipefail
script="$(realpath "$0")"
here="$(dirname "$script")"

bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
    shift
fi
if [ $# -lt 1 ] || { [ $bad = 1 ] && [ $# -ne 1 ]; }; then
    echo "usage: $0 [--bad] WORK_DIR [LIBERTY...]" >&2
    exit 2
fi
work="$(realpath -m "$1")"
shift
mkdir -p "$work"
command -v yosys > /dev/null || { echo "shift_d: yosys not found" >&2; exit 1; }

platform="${PLATFORM_DIR:-${FLOW_HOME:?set PLATFORM_DIR or FLOW_HOME}/platforms/asap7}"
seq_rvt="$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"

# Planted fault
# The copy of SDFHx1 loses the SE * !SI term of its next state, so in shift it stores SI | D. The
# proof must reject it with a counterexample while both dependence checks still find theirs.
if [ $bad = 1 ]; then
    leak_lib="$work/sdfh_leak.lib"
    {
        echo "library (shift_d_leak) {"
        awk '!inside && /^[[:space:]]*cell[[:space:]]*\([[:space:]]*"?SDFHx1_ASAP7_75t_R"?[[:space:]]*\)/ { inside = 1 }
             inside { print; depth += gsub(/{/, "{") - gsub(/}/, "}"); if (depth == 0) exit }' "$seq_rvt" |
            sed -e 's/SDFHx1_ASAP7_75t_R/SDFHx1_LEAK_ASAP7_75t_R/' \
                -e 's/next_state : "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)"/next_state : "(!D * !SE) + (!D * !SI)"/'
        echo "}"
    } > "$leak_lib"
    if ! grep -qF 'next_state : "(!D * !SE) + (!D * !SI)";' "$leak_lib"; then
        echo "shift_d: could not plant the fault in a copy of SDFHx1 from $seq_rvt" >&2
        exit 1
    fi

    set +e
    bash "$script" "$work/proof" "$leak_lib" | tee "$work/proof.log"
    status=${PIPESTATUS[0]}
    set -e
    expected="^FAILED +SDFHx1_LEAK_ASAP7_75t_R +with SE=1 the next state depends on D\$"
    if [ "$status" = 1 ] && grep -Eq "$expected" "$work/proof.log" &&
        [ "$(grep -c '^FAILED  SDFHx1_LEAK' "$work/proof.log")" = 1 ]; then
        echo "shift_d bad case: the leaking flop was rejected, as it must be"
        exit 0
    fi
    echo "shift_d bad case: the leaking flop was not rejected on its D dependence"
    exit 1
fi

if [ $# -eq 0 ]; then
    set -- "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_SS_nldm_220123.lib
fi

verdict() {
    if grep -qsFx 'SAT proof finished - no model found: SUCCESS!' "$1"; then
        echo proved
    elif grep -qsFx 'SAT proof finished - model found: FAIL!' "$1"; then
        echo counterexample
    else
        echo undecided
    fi
}

failed() {
    printf 'FAILED  %-26s %s\n' "$1" "$2"
    status=1
}

start=$(date +%s.%N)
status=0
proved=0
for liberty in "$@"; do
    if [ ! -f "$liberty" ]; then
        failed "-" "missing Liberty file $liberty"
        continue
    fi
    library_dir="$work/$(basename "$liberty" .lib)"
    mkdir -p "$library_dir"
    echo "$liberty"

    # Masters, read twice
    # The text and Yosys must agree on the SDF masters, so a cell that Yosys drops or renames fails here.
    sed -n 's/^[[:space:]]*cell[[:space:]]*([[:space:]]*"\{0,1\}\(SDF[^ ")]*\)"\{0,1\}[[:space:]]*).*/\1/p' \
        "$liberty" | sort > "$library_dir/masters.txt"
    if ! yosys -q -l "$library_dir/read.log" \
        -p "read_liberty -ignore_miss_func \"$liberty\"; tee -q -o \"$library_dir/modules.txt\" ls"; then
        failed "-" "Yosys could not read $liberty (see $library_dir/read.log)"
        continue
    fi
    sed -n 's/^[[:space:]]*\(SDF[^[:space:]]*\)[[:space:]]*$/\1/p' "$library_dir/modules.txt" | sort \
        > "$library_dir/modules_sdf.txt"
    if [ ! -s "$library_dir/masters.txt" ]; then
        failed "-" "no SDF master in $liberty"
        continue
    fi
    if ! cmp -s "$library_dir/masters.txt" "$library_dir/modules_sdf.txt"; then
        failed "-" "SDF masters of the text and of Yosys differ in $liberty"
        diff "$library_dir/masters.txt" "$library_dir/modules_sdf.txt" || true
        continue
    fi

    # Proofs
    while read -r master; do
        out="$library_dir/$master"
        mkdir -p "$out"
        rm -f "$out"/*.log
        if ! SHIFT_D_LIBERTY="$liberty" SHIFT_D_MASTER="$master" SHIFT_D_OUT="$out" \
            yosys -q -l "$out/yosys.log" -c "$here/checks.tcl" < /dev/null > /dev/null 2>&1; then
            failed "$master" "Yosys stopped (see $out/yosys.log)"
            continue
        fi
        shift_d=$(verdict "$out/shift_d.log")
        capture_d=$(verdict "$out/capture_d.log")
        shift_si=$(verdict "$out/shift_si.log")
        if [ "$shift_d" = proved ] && [ "$capture_d" = counterexample ] && [ "$shift_si" = counterexample ]; then
            printf 'PROVED  %-26s SE=1 ignores D, SE=0 takes D, SE=1 takes SI\n' "$master"
            proved=$((proved + 1))
            continue
        fi
        case $shift_d in
            counterexample)
                failed "$master" "with SE=1 the next state depends on D"
                echo "  counterexample, D=0 against D=1:"
                sed -n '/Signal Name/,/^$/p' "$out/shift_d.log" ;;
            undecided) failed "$master" "no verdict on D with SE=1 (see $out/shift_d.log)" ;;
        esac
        case $capture_d in
            proved) failed "$master" "with SE=0 the next state ignores D, so the model is vacuous" ;;
            undecided) failed "$master" "no verdict on D with SE=0 (see $out/capture_d.log)" ;;
        esac
        case $shift_si in
            proved) failed "$master" "with SE=1 the next state ignores SI" ;;
            undecided) failed "$master" "no verdict on SI with SE=1 (see $out/shift_si.log)" ;;
        esac
    done < "$library_dir/masters.txt"
done

elapsed=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
if [ "$proved" = 0 ]; then
    failed "-" "no master was proved"
fi
printf '%d masters proved in %.1f s, %s\n' "$proved" "$elapsed" "$([ $status = 0 ] && echo PASS || echo FAIL)"
exit $status
