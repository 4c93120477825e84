#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -uo pipefail

if [ $# -ne 4 ]; then
    echo "usage: eqcheck.sh NETLIST STAGES RTL_MANIFEST FOLDER"
    exit 6
fi
netlist=$1
stages=$2
manifest=$3
folder=$4
tools_dir=$(cd "$(dirname "$0")" && pwd)
checker=${EQCHECK:-eqcheck}
threads=${EQCHECK_THREADS:-8}
budget=${EQCHECK_BUDGET:-300}
started=$SECONDS

stop() {
    echo "eqcheck: FAIL, $1"
    exit 6
}

# Check that the RTL is still what synthesis read
for input in "$netlist" "$stages" "$manifest"; do
    [ -e "$input" ] || stop "$input is missing"
done
rtl_unchanged() {
    sha256sum --check --quiet "$manifest" > /dev/null 2>&1
}
rtl_unchanged || stop "the RTL differs from the files that synthesis read ($manifest); run make again, which synthesizes them anew"
read -r -a rtl_files <<< "$(awk '$2 != "design.json" {printf "%s ", $2}' "$manifest")"
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
includes=$(python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
[ -z "$includes" ] || stop "design.json names include folders, which the reference does not take yet"
echo "eqcheck: $top, ${#rtl_files[@]} RTL files, as synthesis read them"

# Work in the real folder, since the checker refuses a path through a link
mkdir -p "$folder" || stop "cannot make $folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/out" "$folder/job.yaml"
mkdir -p "$folder/in" "$folder/out"

# Libraries, as the flow reads them
library_list=$(echo 'source flow/settings/common.tcl; puts [join $slow_libs \n]' | tclsh) \
    || stop "cannot read the libraries from flow/settings/common.tcl"
mapfile -t libraries <<< "$library_list"
library_options=()
for library in "${libraries[@]}"; do
    [ -f "$library" ] || stop "library $library is missing"
    library_options+=(--lib "$library")
done

# Reference from the RTL, without the scan outputs that the RTL ties off
echo "eqcheck: writing the reference"
if ! gatesyn ref --top "$top" "${library_options[@]}" --remove-port scan_out \
        --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "${rtl_files[@]}" \
        > "$folder/out/ref.log" 2>&1; then
    cat "$folder/out/ref.log"
    stop "the reference could not be written"
fi
if grep -q '^stop ' "$folder/in/findings.txt"; then
    grep '^stop ' "$folder/in/findings.txt"
    stop "the reference stopped"
fi
echo "eqcheck: values that the RTL leaves open, which the netlist must match for any value:"
grep -E '^(x|undriven|full_case|parallel_case|z|latch) ' "$folder/in/findings.txt" | sed 's/^/eqcheck:   /'

# Netlist without the scan outputs, and the stages of its synthesis
python3 -B "$tools_dir/remove_port.py" "$netlist" "$folder/in/net.v" scan_out || stop "cannot copy $netlist"
cp -rL "$stages" "$folder/in/stages" || stop "cannot copy $stages"

# Job
quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBRARIES@|${quoted%, }|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" -e "s|@SEARCH@|${EQCHECK_SEARCH:-moved}|" \
    "$tools_dir/eqcheck_job.yaml" > "$folder/job.yaml"

# Proof
echo "eqcheck: proving $netlist against the RTL in $folder, $threads threads, at most $budget s"
(cd "$folder" && $checker --config job.yaml) 2>&1 | tee "$folder/out/run.log"
status=${PIPESTATUS[0]}
rtl_unchanged || stop "the RTL changed while the check ran; run make again"

# Verdict, from the report as well as the exit code
python3 -B "$tools_dir/eqcheck_report.py" "$folder/out/report.json"
verdict=$?

# Exit with the checker's code: 1 not equivalent, 2 no answer, 3 to 5 refused
# or not run. A zero exit without an equivalent verdict counts as 5.
elapsed=$((SECONDS - started))
if [ "$status" -eq 0 ] && [ "$verdict" -eq 0 ]; then
    echo "eqcheck: PASS, $netlist equals the RTL ($elapsed s)"
    exit 0
fi
[ "$status" -eq 0 ] && status=5
echo "eqcheck: FAIL, $netlist is not proved equal to the RTL (checker exit $status, $elapsed s, log in $folder/out)"
exit "$status"
