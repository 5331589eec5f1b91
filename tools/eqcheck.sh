#!/usr/bin/env bash
# Equivalence of a netlist of rrb against the RTL
set -u -o pipefail

stages=""
expect=""
while [ $# -gt 2 ]; do
    case "$1" in
        --stages) stages="$2" ;;
        --expect-difference) expect="$2" ;;
        *) break ;;
    esac
    shift 2
done
if [ $# -ne 2 ]; then
    echo "usage: tools/eqcheck.sh [--stages DIR] [--expect-difference NAMES] NETLIST WORK_DIR" >&2
    exit 6
fi

root="$(cd "$(dirname "$0")/.." && pwd -P)"
python="${PYTHON:-python3}"
threads="${THREADS:-4}"
wall="${EQ_WALL_S:-900}"
memory="${EQ_MEMORY_GB:-16}"
decoder_slices="${DECODER_SLICES:-8}"

fail() {
    echo "eqcheck: FAIL $*" >&2
    exit "${code:-6}"
}

# Inputs
# eqcheck refuses a path through a symbolic link, and build/ is one.
netlist="$(realpath -e "$1")" || fail "no netlist $1"
if [ -n "$stages" ]; then
    [ -f "$stages/ladder.txt" ] || fail "no synthesis stages in $stages"
    stages="$(realpath -e "$stages")"
fi
if [ -n "$expect" ]; then
    expect="$(realpath -e "$expect")" || fail "no list of names $expect"
fi
[ -n "${PLATFORM_DIR:-}" ] && [ -d "$PLATFORM_DIR" ] || fail "PLATFORM_DIR is not set to a platform folder"
lib_dir="$(realpath -e "$PLATFORM_DIR/lib/NLDM")" || fail "no $PLATFORM_DIR/lib/NLDM"
mkdir -p "$2" || fail "cannot make $2"
work="$(realpath -e "$2")"

cd "$root"
read -r top clocks < <("$python" -c '
import json
design = json.load(open("design.json"))
print(design["top"], ",".join(clock["port"] for clock in design["clocks"]))') || fail "cannot read design.json"
mapfile -t rtl_files < <("$python" -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files in design.json"
for file in "${rtl_files[@]}"; do
    [ -f "$file" ] || fail "no RTL file $file"
done

# Slow-corner libraries of every threshold voltage the layout may use, the macro last
libraries=()
for vt in RVT LVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$lib_dir/fakeram7_128x64.lib")
for library in "${libraries[@]}"; do
    [ -f "$library" ] || fail "no library $library"
done

rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"

# Reference
reference_libraries=()
for library in "${libraries[@]}"; do
    case "$library" in *_RVT_*|*fakeram*) reference_libraries+=(--lib "$library") ;; esac
done
gatesyn ref --top "$top" -G "DECODER_SLICES=$decoder_slices" --threads "$threads" "${reference_libraries[@]}" \
    --blackbox fakeram7_128x64 --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl_files[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log" >&2; fail "the reference was not written (see $work/ref.log)"; }
if grep -q '^stop' "$work/in/findings.txt"; then
    fail "the reference was stopped: $(grep '^stop' "$work/in/findings.txt" | head -3)"
fi

# Netlist without the scan outputs, whose chains the RTL does not have
"$python" tools/eq/remove_ports.py "$netlist" "$work/in/net.v" scan_out || fail "no copy of $netlist"

# Synthesis stages, linked where they lie on the same file system
if [ -n "$stages" ]; then
    cp -al "$stages" "$work/in/stages" 2>/dev/null || cp -r "$stages" "$work/in/stages" || fail "no copy of $stages"
fi

# Job
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|${clocks//,/, }|" \
    -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" -e "s|@MEMORY@|$memory|" \
    tools/eq/job.yaml.in > "$work/job.yaml"
if [ -n "$stages" ]; then
    echo "hints: ['in/stages']" >> "$work/job.yaml"
fi

# Check
cd "$work"
echo "eqcheck: $netlist against the RTL in $work"
/usr/bin/time -f "%e %M" -o time.txt eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
read -r seconds kilobytes < <(tail -n 1 time.txt)
grep -m 1 'Verdict:' eqcheck.out | sed 's/^.*\] //'
echo "eqcheck: exit $status, ${seconds:-?} s, peak $((${kilobytes:-0} / 1024)) MiB"

# Result
result=$("$python" - "$status" "$expect" <<'EOF'
import json
import sys

status = int(sys.argv[1])
try:
    report = json.load(open("report.json"))
    verdict = report["verdict"]
    exit_code = report["exit_code"]
except (OSError, ValueError, KeyError):
    print("unparsed no report.json with a verdict")
    sys.exit()
if exit_code != status:
    print(f"unparsed report.json says exit {exit_code}, eqcheck gave {status}")
elif sys.argv[2]:
    names = [line.strip() for line in open(sys.argv[2]) if line.strip()]
    seen = set()
    for difference in report["comparison"]["differences"]:
        seen.update((difference["golden"], difference["candidate"]))
    for point in (report.get("diagnosis") or {}).get("failing", []):
        seen.update((point["golden"], point["candidate"]))
    named = [point for point in seen if any(point == name or point.startswith(name + ":") for name in names)]
    if status == 1 and named:
        print(f"difference {verdict} at {', '.join(sorted(named))}")
    elif status == 1:
        print(f"other difference {', '.join(sorted(seen)[:8])}")
    else:
        print(f"no-difference {verdict}")
elif status == 0 and verdict == "EQUIVALENT" and report["comparison"]["differences_found"] == 0:
    print("proved")
else:
    print(f"differs {verdict}")
EOF
)
kind="${result%% *}"
detail="${result#* }"
case "$kind" in
    proved)
        echo "eqcheck: PASS"
        exit 0 ;;
    difference)
        echo "eqcheck: PASS, the mutant fails as it should: $detail"
        exit 0 ;;
    unparsed)
        code=7 fail "$detail" ;;
    other)
        code=1 fail "the mutant fails, but not at the edit: $detail" ;;
    no-difference)
        code=1 fail "the mutant was not caught: exit $status, $detail" ;;
    *)
        grep -m 5 -E 'Found difference|diagnosis: (points|suspect)' eqcheck.log 2>/dev/null | sed 's/^.*\] /  /' >&2
        code=$status
        [ "$code" -ne 0 ] || code=7
        fail "exit $status, $detail (see $work/eqcheck.log)" ;;
esac
