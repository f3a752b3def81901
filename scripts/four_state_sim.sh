#!/usr/bin/env bash
# ==============================================================================
# four_state_sim.sh: four-state gate simulation after the shortest resets
# ==============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-${NETLIST:-}}
build=${GATESIM_BUILD:-$root/build/gatesim}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# STATE_FAULT=reset checks a copy of the netlist in which the register behind
# host_req_ready is never reset, and must then fail
fault=${STATE_FAULT:-}

# Testbench plusargs, for example +rst_fall=36 to let the main domain leave
# reset only after the APB domain has entered it
plusargs=${FOUR_STATE_PLUSARGS:-}

fail() {
    echo "four_state_sim: FAIL: $*"
    exit 1
}

step() {
    echo "four_state_sim: $1 ($((SECONDS - started)) s)"
}

[ -n "$netlist" ] || fail "no netlist given (NETLIST=path or first argument)"
[ -f "$netlist" ] || fail "netlist $netlist not found"
netlist=$(realpath "$netlist")
for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done

work=$build/four_state${fault:+_$fault}
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
started=$SECONDS

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit's own UDP models, which keep X through flip-flops and latches
python3 "$root/scripts/gate_cells.py" --kit "$platform/verilog/stdcell" \
    --clock-gate "$root/tb/models/ICGx1_ASAP7_75t_L.v" --clock-to-q 0.01 \
    --out "$work/cells.v" || fail "cell models"
models=("$work/cells.v" "$root/tb/models/fakeram_256x64.v")

# ------------------------------------------------------------------------------
# Defect (STATE_FAULT only)
# ------------------------------------------------------------------------------

if [ -n "$fault" ]; then
    python3 "$root/scripts/gate_netlist_fault.py" "$netlist" "$work/netlist.v" --fault "$fault" \
        --models "${models[@]}" || fail "cannot make the $fault defect"
    netlist=$work/netlist.v
fi

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# Icarus reports every ifnone on an edge path in the kit's specify blocks as
# unsupported. Timing is not simulated, so those lines are dropped.
iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" \
    "${models[@]}" "$netlist" "$root/tb/gate/four_state_tb.sv" > "$work/build.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path\|delayed signal .* will not be driven" "$work/build.log"
[ $status -eq 0 ] || fail "Icarus build, see $work/build.log"

# The kit's flip-flops read their inputs through the delayed signals of
# their timing checks. Icarus 12 leaves those undriven, so every flip-flop
# would stay X.
if grep -q "delayed signal .* will not be driven" "$work/build.log"; then
    fail "$(command -v iverilog) leaves the kit's delayed timing-check signals undriven (Icarus 13 is needed)"
fi
step "built"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

timeout 1200 vvp -n "$work/four_state.vvp" $plusargs > "$work/sim.log" 2>&1
status=$?
grep "four_state_tb" "$work/sim.log"
[ $status -eq 0 ] || fail "simulation exited with $status, see $work/sim.log"
grep -q "four_state_tb: PASS" "$work/sim.log" || fail "see $work/sim.log"
step "PASS"
