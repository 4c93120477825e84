#!/usr/bin/env bash
# Scan shift simulation of a placed netlist
set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 NETLIST CHAIN_REPORT WORK_DIR [SEED]"
    exit 2
fi
netlist=$1
report=$2
work=$3
seed=${4:-1}
jobs=${JOBS:-4}
here=$(cd "$(dirname "$0")" && pwd)
liberty=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

fail() {
    echo "scan: FAIL $*"
    exit 1
}

# Check the inputs
for file in "$netlist" "$report" "$liberty"; do
    [ -f "$file" ] || fail "cannot run, $file is missing"
done
for tool in yosys verilator python3; do
    command -v $tool >/dev/null || fail "cannot run, $tool is not installed"
done
mkdir -p "$work"
echo "scan: netlist $netlist, written $(date -u -r "$netlist" '+%Y-%m-%d %H:%M:%S')"
echo "scan: chain report $report, written $(date -u -r "$report" '+%Y-%m-%d %H:%M:%S')"

# Build functional cell models from the slow Liberty; it has no function for
# the clock gate, whose model is kept beside this script
echo "scan: cell models from $(basename "$liberty")"
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
    || fail "the cell models could not be generated, see $work/cells.log"

# Take each chain's length from the report and trace it in the netlist
python3 "$here/scan_chains.py" "$netlist" "$report" --plusargs "$work/chains.args" | tee "$work/chains.log"
trace_status=${PIPESTATUS[0]}
[ -s "$work/chains.args" ] || fail "no chain lengths from $report"

# Build the simulation
echo "scan: building with Verilator on $jobs threads"
started=$SECONDS
rm -rf "$work/obj"
verilator --binary --timing --x-initial unique --x-assign unique -j "$jobs" \
    --top-module scan_shift_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$work/obj" -o scan_shift \
    "$work/cells.v" "$here/sg13g2_slgcp_1.v" "$here/sram_pins.v" "$netlist" "$here/scan_shift_tb.sv" \
    > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "the build failed, see $work/build.log"; }
echo "scan: built in $((SECONDS - started)) s"

# Shift from a random start state
echo "scan: shifting with seed $seed"
"$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+$seed $(cat "$work/chains.args") 2>&1 | tee "$work/sim.log"
sim_status=${PIPESTATUS[0]}

# Verdict
if [ "$sim_status" -ne 0 ] || ! grep -q "SCAN SHIFT PASS" "$work/sim.log" || grep -q "^scan: ERROR" "$work/sim.log"; then
    fail "the shift simulation failed, see $work/sim.log"
fi
if [ "$trace_status" -ne 0 ]; then
    fail "the netlist and the chain report disagree, see $work/chains.log"
fi
echo "scan: PASS"
