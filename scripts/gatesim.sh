#!/usr/bin/env bash
# ============================================================================
# gatesim.sh : bench runs on the synthesized and final netlists
# ============================================================================

set -uo pipefail

synth_netlist=${GATESIM_SYNTH:-build/flow/orfs/results/asap7/sandpiper_vws/base/1_2_yosys.v}
final_netlist=${GATESIM_FINAL:-build/flow/db/6_final.v}
build=${GATESIM_BUILD:-build/gatesim}
jobs=${GATESIM_JOBS:-3}
run_seconds=${GATESIM_TIMEOUT:-900}
config=${GATESIM_CONFIG:-signoff/sandpiper_vws.toml}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM

fail() {
    echo "GATESIM-STANDIN FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in verilator yosys python3 timeout prlimit; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$config" ] || fail "no sign-off configuration $config"
[ -f "$synth_netlist" ] || fail "no synthesized netlist $synth_netlist"
[ -f "$final_netlist" ] || fail "no final netlist $final_netlist"

libraries=()
for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        file=$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -1)
        [ -n "$file" ] || fail "no $group $vt Liberty in $lib_dir"
        libraries+=("$file")
    done
done

rm -rf "$build"
mkdir -p "$build/cells"
start=$SECONDS

# Bench top, files, runs and macro models as the sign-off configuration gives them
python3 - "$config" > "$build/bench.txt" << 'EOF' || fail "bench description not read from $config"
import json, sys, tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
# Included files add their tables, the macros among them
includes = config.get("include", [])
for path in [includes] if isinstance(includes, str) else includes:
    with open(path, "rb") as handle:
        for key, value in tomllib.load(handle).items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = config[key] + value
            else:
                config.setdefault(key, value)
design = json.load(open(config.get("design", "design.json")))
bench = design["bench"]
print("top", bench["top"])
print("timescale", bench.get("timescale") or "1ns/1ps")
print("period", design["clocks"][0]["period_ns"])
for path in bench["files"]:
    print("file", path)
for path in bench.get("inc") or []:
    print("include", path)
defines = bench.get("defines") or []
for name in (f"{key}={value}" for key, value in defines.items()) if isinstance(defines, dict) else defines:
    print("define", name)
for macro in config.get("macro", []):
    for path in macro["model"]:
        print("model", path)
for plusargs in bench["plusargs"]:
    print("run", plusargs)
EOF

top=
timescale=
period=
sources=()
options=()
runs=()
while read -r key value; do
    case $key in
        top)       top=$value ;;
        timescale) timescale=$value ;;
        period)    period=$value ;;
        file)      sources+=("$value") ;;
        model)     sources+=("$value") ;;
        include)   options+=("-I$value") ;;
        define)    options+=("-D$value") ;;
        run)       runs+=("$value") ;;
    esac
done < "$build/bench.txt"
[ -n "$top" ] && [ -n "$period" ] && [ ${#runs[@]} -gt 0 ] || fail "no bench top, clock period or runs in design.json"
for path in "${sources[@]}"; do
    [ -f "$path" ] || fail "no bench or macro model file $path"
done

# ----------------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------------

# Yosys writes each cell's function, flip-flop and latch groups as a module.
# Integrated clock gates carry a state table, which it skips, so they are
# written from their gating type: a latch open while CLK is low, then an AND.
reads=
for file in "${libraries[@]}"; do
    reads+="read_liberty -ignore_miss_func $file; "
done
yosys -q -p "$reads write_verilog -noattr $build/cells/liberty.v" > "$build/cells/yosys.log" 2>&1 \
    || { tail -5 "$build/cells/yosys.log"; fail "cell models not written from Liberty"; }

for file in "${libraries[@]}"; do
    case $file in *.gz) zcat "$file" ;; *) cat "$file" ;; esac \
        | awk '/^[ \t]*cell[ \t]*\(/ { gsub(/.*\([ \t]*"?|"?[ \t]*\).*/, ""); cell = $0 }
               /clock_gating_integrated_cell[ \t]*:/ { print cell, $NF }'
done > "$build/cells/clock_gates.txt"
! grep -v 'latch_posedge_precontrol;$' "$build/cells/clock_gates.txt" || fail "clock gates of a type without a model"

while read -r cell type; do
    cat << EOF
module $cell (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK, ENA, SE;
  reg IQ;
  always_latch if (!CLK) IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
EOF
done < "$build/cells/clock_gates.txt" > "$build/cells/clock_gates.v"
grep -q '^module' "$build/cells/clock_gates.v" || fail "no clock gate models written"

# ----------------------------------------------------------------------------
# Simulator builds, one per netlist
# ----------------------------------------------------------------------------

# Verilator's DFG pass leaves the AO21 bypass of the core reset synchronizer
# at a stale 0 when test_mode rises, so the build turns the pass off. The C++
# is split and compiled at -O1, as the sign-off command does, to keep each
# build to minutes. Fill and tap cells have no pins and no Liberty function,
# so their instances are dropped.
build_netlist() {
    local name=$1 netlist=$2
    local folder=$build/$name
    mkdir -p "$folder"
    awk '!($1 != "module" && /^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+[^ \t(]+[ \t]*\([ \t]*\)[ \t]*;[ \t]*$/)' \
        "$netlist" > "$folder/netlist.v" \
        || fail "$name netlist not prepared"

    local begin=$SECONDS
    verilator --binary --timing -j "$jobs" -fno-dfg --timescale "$timescale" \
        --x-initial unique --x-assign unique \
        --output-groups "$jobs" --output-split-cfuncs 1000 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
        "${options[@]}" --top-module "$top" -Mdir "$folder/obj" -o bench \
        "$folder/netlist.v" "$build/cells/liberty.v" "$build/cells/clock_gates.v" "${sources[@]}" \
        > "$folder/build.log" 2>&1 \
        || { grep -m 10 '%Error' "$folder/build.log"; fail "$name simulator build, see $folder/build.log"; }
    [ -x "$folder/obj/bench" ] || fail "$name simulator build left no binary"
    echo "GATESIM-STANDIN build $name $((SECONDS - begin)) s, $netlist"
}

build_netlist synth "$synth_netlist"
build_netlist final "$final_netlist"

# ----------------------------------------------------------------------------
# Runs, from three random starts and from all ones
# ----------------------------------------------------------------------------

starts=(seed1 seed2 seed3 ones)

run_name() {
    echo "$1" | sed 's/^+//; s/ +/,/g'
}

simulate() {
    local name=$1 plusargs=$2 initial=$3
    local log=$build/$name/$(run_name "$plusargs").$initial.log
    local values
    case $initial in
        seed*) values="+verilator+seed+${initial#seed} +verilator+rand+reset+2" ;;
        ones)  values="+verilator+rand+reset+1" ;;
    esac
    local begin=$SECONDS
    timeout "$run_seconds" prlimit --fsize=50000000 --core=0 \
        "$build/$name/obj/bench" $plusargs +period_ns=$period $values > "$log" 2>&1
    echo "$? $((SECONDS - begin))" > "$log.status"
}

for name in synth final; do
    for plusargs in "${runs[@]}"; do
        for initial in "${starts[@]}"; do
            while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
                wait -n
            done
            simulate "$name" "$plusargs" "$initial" &
        done
    done
done
wait

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# A run passes when it exits cleanly and its last line, ahead of Verilator's
# own closing lines, is BENCH PASS, with no failure, error or assertion before.
failed=0
total=0
for name in synth final; do
    for plusargs in "${runs[@]}"; do
        for initial in "${starts[@]}"; do
            log=$build/$name/$(run_name "$plusargs").$initial.log
            total=$((total + 1))
            code=
            seconds=0
            [ -f "$log.status" ] && read -r code seconds < "$log.status"
            last=$(grep -v '^- \|^$' "$log" 2> /dev/null | tail -n 1)
            note=$(grep -m 1 '^ERROR\|BENCH FAIL\|%Error\|Assertion failed' "$log" 2> /dev/null)
            if [ "$code" = 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$note" ]; then
                result=PASS
                note=
            else
                result=FAIL
                failed=$((failed + 1))
                case $code in
                    124) note="timed out after $run_seconds s" ;;
                    "")  note="no exit status" ;;
                esac
                [ -n "$note" ] || note="exit $code, last line: ${last:-none}"
            fi
            printf 'GATESIM-STANDIN %-4s %-5s %-24s %-5s %4d s  %s\n' "$result" "$name" "$(run_name "$plusargs")" \
                "$initial" "$seconds" "$note"
        done
    done
done

echo "GATESIM-STANDIN $total runs, $failed failed, $((SECONDS - start)) s"
if [ $failed = 0 ]; then
    echo "GATESIM-STANDIN PASS"
else
    echo "GATESIM-STANDIN FAIL"
    exit 1
fi
