#!/usr/bin/env bash
# Equivalence run with eqcheck
set -o pipefail

fail() {
    echo "equivalence: FAIL $*"
    exit 2
}

# Read the arguments
[ $# -ge 3 ] || fail "usage: $0 FOLDER NETLIST RTL_FILE..."
folder=$1
netlist=$2
shift 2
rtl_files=("$@")
threads=${NUM_THREADS:-8}
budget=${EQUIVALENCE_BUDGET:-300}

# Check the inputs
for name in CELL_LIBERTY MACRO_LIBERTY SYNTHESIS_STAGES DROPPED_PORTS; do
    [ -n "${!name}" ] || fail "$name is not set"
done
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files"
for file in "${rtl_files[@]}" $CELL_LIBERTY $MACRO_LIBERTY; do
    [ -s "$file" ] || fail "missing input $file"
done
[ -d "$SYNTHESIS_STAGES" ] || fail "missing synthesis stages $SYNTHESIS_STAGES"
command -v gatesyn >/dev/null || fail "gatesyn is not installed"
command -v eqcheck >/dev/null || fail "eqcheck is not installed"

# Stage the inputs one folder below the real run folder
# eqcheck refuses a path through a symbolic link, such as the build folder, and inputs in its
# working folder.
mkdir -p "$folder" || fail "cannot make $folder"
run=$(realpath "$folder")/run
rm -rf "$run"
mkdir -p "$run/inputs"
echo "equivalence: staging inputs in $run"
cp "$netlist" "$run/inputs/netlist.v" || fail "cannot copy $netlist"
cp -r "$SYNTHESIS_STAGES" "$run/inputs/stages" || fail "cannot copy $SYNTHESIS_STAGES"
libraries=""
for file in $CELL_LIBERTY; do
    libraries="$libraries${libraries:+, }'$(realpath "$file")'"
done
for file in $MACRO_LIBERTY; do
    cp "$file" "$run/inputs/" || fail "cannot copy $file"
    libraries="$libraries${libraries:+, }'inputs/$(basename "$file")'"
done

# Write the reference
echo "equivalence: writing the reference from ${#rtl_files[@]} RTL files"
library_options=()
for file in $CELL_LIBERTY $MACRO_LIBERTY; do
    library_options+=(--lib "$(realpath "$file")")
done
port_options=()
for port in $DROPPED_PORTS; do
    port_options+=(--remove-port "$port")
done
if ! timeout 300 gatesyn ref --top bsp "${library_options[@]}" "${port_options[@]}" --threads "$threads" \
        --findings "$run/inputs/findings.txt" -o "$run/inputs/reference.v" "${rtl_files[@]}" \
        > "$run/reference.log" 2>&1; then
    grep -E 'Error|ERROR' "$run/reference.log" | head -5
    fail "the reference could not be written, see $run/reference.log"
fi
[ -s "$run/inputs/reference.v" ] || fail "no reference in $run/inputs"
[ -f "$run/inputs/reference.v.boxes" ] || fail "no box list in $run/inputs"
findings=$(awk '$1 !~ /^(wire|memory|module|file|box)$/ { print $1 }' "$run/inputs/findings.txt" | sort | uniq -c | awk '{ printf " %s %s", $2, $1 }')
echo "equivalence: reference findings:${findings:- none}"

# Write the job
sed -e "s|@LIBERTY_FILES@|$libraries|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$(dirname "$0")/equivalence.yaml" > "$run/job.yaml"
echo "equivalence: job $run/job.yaml, $threads threads, $budget s budget"

# Prove
# The outer time-out leaves eqcheck time to end its search at the budget and write its report.
echo "equivalence: proving $(basename "$netlist") equal to the RTL"
start=$SECONDS
(cd "$run" && timeout --kill-after=30 $((budget + 120)) eqcheck --config job.yaml) 2>&1 \
    | tee "$run/eqcheck.out" \
    | awk '/search is at work|difference|diagnosis|Verdict/ { print; fflush() }'
status=${PIPESTATUS[0]}
elapsed=$((SECONDS - start))
echo "equivalence: eqcheck exit $status after $elapsed s"

# Read the verdict and the suspect cells of the report
report() {
    python3 - "$run/report.json" "$1" <<'SCRIPT' 2>/dev/null
import json
import sys
report = json.load(open(sys.argv[1]))
if sys.argv[2] == "verdict":
    print(report["verdict"], report["exit_code"])
else:
    for suspect in report.get("diagnosis", {}).get("suspects", []):
        print(suspect["cell"])
SCRIPT
}

# Judge
# Only a difference exits 1, which the bad case expects. Every other failure exits 2.
case $status in
    0)
        verdict=$(report verdict)
        [ "$verdict" = "EQUIVALENT 0" ] || fail "exit 0 but the report says '${verdict:-nothing}'"
        echo "equivalence: PASS $(basename "$netlist") equals the RTL ($elapsed s)"
        exit 0 ;;
    1)
        verdict=$(report verdict)
        [ "$verdict" = "NOT-EQUIVALENT 1" ] || fail "exit 1 but the report says '${verdict:-nothing}'"
        report suspects | sed 's/^/equivalence: suspect: /'
        echo "equivalence: FAIL not equivalent, see $run/eqcheck.log"
        exit 1 ;;
    2) fail "no answer within the budget or no proof, see $run/eqcheck.log" ;;
    3) fail "the netlist was refused, see $run/eqcheck.out" ;;
    4) fail "the job, a library or the reference was refused, see $run/eqcheck.out" ;;
    5) fail "eqcheck could not run, see $run/eqcheck.out" ;;
    124|137) fail "time-out after $elapsed s" ;;
    *) fail "eqcheck ended with exit $status, see $run/eqcheck.out" ;;
esac
