#!/usr/bin/env bash
# ==============================================================================
# scan_shift_sim.sh: scan shift simulation through every chain
# ==============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-${NETLIST:-}}
build=${GATESIM_BUILD:-$root/build/gatesim}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${GATESIM_THREADS:-4}

# SCAN_FAULT=swap|break|enable|gate checks a copy of the netlist with that
# defect made by gate_netlist_fault.py instead, and must then fail
fault=${SCAN_FAULT:-}

fail() {
    echo "scan_shift_sim: FAIL: $*"
    exit 1
}

step() {
    echo "scan_shift_sim: $1 ($((SECONDS - started)) s)"
}

[ -n "$netlist" ] || fail "no netlist given (NETLIST=path or first argument)"
[ -f "$netlist" ] || fail "netlist $netlist not found"
netlist=$(realpath "$netlist")
for tool in verilator python3 make; do
    command -v $tool > /dev/null || fail "$tool not found"
done

work=$build/scan_shift${fault:+_$fault}
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
started=$SECONDS

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

python3 "$root/scripts/gate_cells.py" --kit "$platform/verilog/stdcell" \
    --clock-gate "$root/tb/models/ICGx1_ASAP7_75t_L.v" \
    --sequential "$root/tb/gate/asap7_seq_cells.v" \
    --out "$work/cells.v" || fail "cell models"
models=("$work/cells.v" "$root/tb/models/fakeram_256x64.v")

# ------------------------------------------------------------------------------
# Defect (SCAN_FAULT only)
# ------------------------------------------------------------------------------

if [ -n "$fault" ]; then
    python3 "$root/scripts/scan_chain_trace.py" "$netlist" --models "${models[@]}" \
        --out "$work/good_chains.json" > "$work/good_trace.log" || fail "good netlist does not trace"
    python3 "$root/scripts/gate_netlist_fault.py" "$netlist" "$work/netlist.v" --fault "$fault" \
        --chains "$work/good_chains.json" || fail "cannot make the $fault defect"
    netlist=$work/netlist.v
fi

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

python3 "$root/scripts/scan_chain_trace.py" "$netlist" --models "${models[@]}" \
    --out "$work/chains.json" || fail "chains cannot be traced"
step "chains traced"

# A random stream 300 bits longer than the longest chain, so that every chain
# is judged on at least 256 bits
longest=$(python3 -c "import json,sys; print(max(c['flops'] for c in json.load(open(sys.argv[1]))['chains']))" \
    "$work/chains.json") || fail "chain table unreadable"
cycles=$((longest + 300))

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# Verilator is used rather than Icarus. It takes about 2.5 min to build and
# under a second to shift, where Icarus took 21 min for the same shift.
verilator --binary --timing -j "$threads" --build-jobs "$threads" \
    --top-module scan_shift_tb --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    --Mdir "$work/obj" -o scan_shift \
    "$root/tb/gate/scan_shift_tb.sv" "$netlist" "${models[@]}" \
    > "$work/build.log" 2>&1 || fail "Verilator build, see $work/build.log"
step "built"

# ------------------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------------------

# Flip-flops start from random values, not zero
timeout 600 "$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 \
    +cycles=$cycles +seed=11 +record="$work/shift.rec" > "$work/shift.log" 2>&1 \
    || fail "simulation did not finish, see $work/shift.log"
grep -q "shift cycles recorded" "$work/shift.log" || fail "simulation ended early, see $work/shift.log"
step "$cycles cycles shifted"

# ------------------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------------------

python3 "$root/scripts/scan_shift_check.py" --chains "$work/chains.json" --record "$work/shift.rec" \
    || fail "shift does not match the traced chains"
step "PASS"
