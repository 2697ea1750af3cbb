#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift simulation of every scan chain
# ============================================================================

set -euo pipefail

database=${SCAN_DB:-build/flow/db/3_2_scan_stitch.odb}
report=${SCAN_REPORT:-build/flow/reports/scan_chains.txt}
build=${SCAN_BUILD:-build/checks/scan}
jobs=${SCAN_JOBS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells_dir=$flow_home/platforms/asap7/verilog/stdcell
chain_count=11

fail() {
    echo "SCAN-SHIFT FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[ -f "$database" ] || fail "no stitched database $database; the flow has not reached scan stitching"
[ -f "$report" ] || fail "no chain report $report; the flow has not reached scan stitching"
for tool in openroad iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
cells=()
for group in AO INVBUF OA SIMPLE SEQ; do
    file=$(ls $cells_dir/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -1)
    [ -n "$file" ] || fail "no $group cell models in $cells_dir"
    cells+=("$file")
done
cells+=("$cells_dir/empty.v")

rm -rf "$build"
mkdir -p "$build"
start=$SECONDS

# ----------------------------------------------------------------------------
# Trace and netlist
# ----------------------------------------------------------------------------

SCAN_DB=$database SCAN_REPORT=$report SCAN_OUT=$build SCAN_STEP=trace \
    openroad -no_init -no_splash -exit -threads 1 scripts/scan_netlist.tcl > "$build/trace.log" 2>&1 \
    || { grep -h 'FAIL\|ERROR' "$build/trace.log" | head -5; fail "chain trace, see $build/trace.log"; }
grep -q '^SCAN-NETLIST DONE' "$build/trace.log" || fail "chain trace did not finish, see $build/trace.log"
grep '^Chain' "$build/trace.log"

# ----------------------------------------------------------------------------
# Shift, chains spread over parallel runs
# ----------------------------------------------------------------------------

# The kit's register models cost Icarus about 7 us per register and cycle,
# so each run holds the cone of a few chains only.
run_group() {
    local group=$1
    local chains=$2
    local directory=$build/group_$group
    mkdir -p "$directory"
    {
        SCAN_DB=$database SCAN_OUT=$build SCAN_STEP=cone SCAN_CHAINS="$chains" \
            SCAN_NETLIST=$directory/shift_cone.v \
            openroad -no_init -no_splash -exit -threads 1 scripts/scan_netlist.tcl \
            && python3 scripts/sim_netlist.py --cells "${cells[@]}" \
                --input "$directory/shift_cone.v" --output "$directory/shift_sim.v" \
            && iverilog -g2012 -o "$directory/shift.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.sv \
                "$directory/shift_sim.v" macros/*.sv "${cells[@]}" \
            && timeout 300 vvp -n "$directory/shift.vvp" \
                $(for chain in $chains; do grep -e "^+length_$chain=" -e "^+invert_$chain=" "$build/chains.args"; done)
    } > "$directory/run.log" 2>&1
}

groups=()
for ((group = 0; group < jobs; group++)); do
    chains=""
    for ((chain = group; chain < chain_count; chain += jobs)); do
        chains="$chains $chain"
    done
    [ -n "$chains" ] && groups+=("$group:${chains# }")
done

pids=()
for entry in "${groups[@]}"; do
    run_group "${entry%%:*}" "${entry#*:}" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait $pid || true
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

failed=0
for entry in "${groups[@]}"; do
    log=$build/group_${entry%%:*}/run.log
    grep -h '^\(CHAIN\|ERROR\|SCAN-NETLIST FAIL\|SIM-NETLIST FAIL\|SCAN-SHIFT\)' "$log" || true
    grep -q '^SCAN-SHIFT PASS' "$log" || { echo "chains ${entry#*:} failed, see $log"; failed=1; }
done
for ((chain = 0; chain < chain_count; chain++)); do
    grep -q "^CHAIN $chain PASS" "$build"/group_*/run.log || { echo "chain $chain did not pass"; failed=1; }
done
[ $failed -eq 0 ] || fail "see the lines above"
echo "SCAN-SHIFT PASS: $chain_count chains in $((SECONDS - start)) s"
