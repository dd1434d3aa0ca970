#!/usr/bin/env bash
# usage: scripts/bench_mutants.sh LABEL TOP CASES WORK BENCH_FILE...
# runs the bench TOP on the RTL, where it must pass, and on a patched copy of the RTL for each
# patch in the folder CASES, where it must fail. Icarus runs it four-state, with the kit's
# models of the cells, pads and memories.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 5 ]; then
    echo "usage: scripts/bench_mutants.sh LABEL TOP CASES WORK BENCH_FILE..."
    exit 2
fi
label=$1
top=$2
cases=$3
work=$4
shift 4
bench=("$@")

root=$PWD
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
started=$SECONDS
run_limit=${BENCH_RUN_SECONDS:-900}

for tool in iverilog vvp yosys patch timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "$label: FAIL, $tool not found"
        exit 1
    fi
done

models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${models[@]}" "${bench[@]}"; do
    if [ ! -f "$file" ]; then
        echo "$label: FAIL, $file is missing"
        exit 1
    fi
done

patches=$(ls "$cases"/*.patch 2> /dev/null)
if [ -z "$patches" ]; then
    echo "$label: FAIL, no mutants in $cases"
    exit 1
fi

rm -rf "$work"
mkdir -p "$work"

# one bench run on one copy of the RTL, leaving pass, fail or broken in its folder
simulate() {
    local rtl=$1
    local folder=$2
    mkdir -p "$folder"

    # Icarus cannot index a multi-dimensional packed array by a variable in a continuous
    # assignment, so the window match is elaborated by Yosys first, as the four-state check does
    local sources
    sources=$(ls "$rtl"/*.sv | grep -v '/rocs_sequencer_windows\.sv$')
    if ! yosys -q -p "read_verilog -sv -lib $rtl/rocs_clock_gate.sv; \
            read_slang --top rocs_sequencer_windows --ignore-assertions $rtl/rocs_sequencer_windows.sv; \
            proc; opt_clean; write_verilog -noattr $folder/rocs_sequencer_windows.v" > "$folder/yosys.log" 2>&1; then
        echo "yosys stopped (see $folder/yosys.log)"
        echo broken > "$folder/result"
        return
    fi

    # the bench and the RTL carry no timescale, and sign-off runs them at 1 ns
    echo "+timescale+1ns/1ps" > "$folder/timescale.f"
    if ! iverilog -g2012 -DFUNCTIONAL -c "$folder/timescale.f" -s "$top" -o "$folder/bench.vvp" \
            "${bench[@]}" $sources "$folder/rocs_sequencer_windows.v" "${models[@]}" > "$folder/build.log" 2>&1; then
        grep -v "sorry:" "$folder/build.log" | tail -n 10
        echo "iverilog stopped (see $folder/build.log)"
        echo broken > "$folder/result"
        return
    fi

    timeout "$run_limit" vvp -n "$folder/bench.vvp" > "$folder/run.log" 2>&1
    local status=$?
    grep -E "^(ERROR|BENCH|test )" "$folder/run.log" | head -n 12
    if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$folder/run.log"; then
        echo pass > "$folder/result"
    elif [ "$status" -ne 124 ] && grep -q "^BENCH FAIL" "$folder/run.log"; then
        echo fail > "$folder/result"
    else
        echo "run ended with exit $status and no verdict (see $folder/run.log)"
        echo broken > "$folder/result"
    fi
}

echo "rtl:"
simulate rtl "$work/rtl"
clean=$(cat "$work/rtl/result")
echo "rtl: $clean"

# every mutant on its own patched copy of the RTL must fail the bench
caught=0
total=0
for patch in $patches; do
    name=$(basename "$patch" .patch)
    folder=$work/$name
    total=$((total + 1))
    mkdir -p "$folder/tree"
    cp -r rtl "$folder/tree/rtl"
    echo "mutant $name:"
    if ! (cd "$folder/tree" && patch -p1 --forward -i "$root/$patch") > "$folder/patch.log" 2>&1; then
        echo "mutant $name: FAIL, the patch does not apply (see $folder/patch.log)"
        continue
    fi
    simulate "$folder/tree/rtl" "$folder/run"
    result=$(cat "$folder/run/result")
    if [ "$result" = fail ]; then
        echo "mutant $name: caught"
        caught=$((caught + 1))
    elif [ "$result" = pass ]; then
        echo "mutant $name: FAIL, the bench passes on it"
    else
        echo "mutant $name: FAIL, the bench could not run on it"
    fi
done

echo "$label: rtl $clean, $caught of $total mutants caught, $((SECONDS - started)) s"
[ "$clean" = pass ] && [ "$caught" -eq "$total" ]
