#!/usr/bin/env bash
# ==========================================================================
# ci.sh
# Continuous integration steps and their tally
# ==========================================================================
set -u

threads="${THREADS:-8}"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
    fi
}

mkdir -p build/ci

# Sign-off on the sources
step function signoff run signoff/htt_tunnel.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci -j "$threads"

# Flow at full size
step place make place THREADS="$threads"
step floorplan_targets make check_floorplan THREADS="$threads"

# Scan chains and reset unknowns on the placed netlist
step scan_sim make scan_sim
step xprop_sim make xprop_sim
step sim_cases make sim_cases

# Constraints and taps on the placed design
step early signoff run signoff/htt_tunnel.toml --early build/place/htt_tunnel.def \
    --out build/signoff-early -j "$threads"

# Clock tree, global and detailed route, and the ECO stage
step route make route THREADS="$threads"
step route_targets tclsh scripts/route_check.tcl build/route/summary.txt before_eco
step eco make eco THREADS="$threads"
step eco_targets tclsh scripts/route_check.tcl build/eco/summary.txt

# Last netlist of the flow against the RTL
step equiv make equiv EQUIV_NETLIST=build/eco/htt_tunnel.v THREADS="$threads"

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
