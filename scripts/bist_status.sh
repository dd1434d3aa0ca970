#!/usr/bin/env bash
# usage: scripts/bist_status.sh [work folder]
set -uo pipefail
cd "$(dirname "$0")/.."

root=$PWD
work=${1:-build/bist_status}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
late=bist_status_tb.dut.u_core.u_tap.gen_status_sync[2].u_sync
started=$SECONDS

for tool in iverilog vvp yosys patch timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "bist status: FAIL, $tool not found"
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
bench=(tests/bist_status_tb.sv tb/rocs_tb_jtag.sv tests/rocs_sync_late.sv)
bad=tests/cases/bist_status_bad/status_per_bit.patch
for file in "${models[@]}" "${bench[@]}" "$bad"; do
    if [ ! -f "$file" ]; then
        echo "bist status: FAIL, $file is missing"
        exit 1
    fi
done

rm -rf "$work"
mkdir -p "$work"

# one bench run on one copy of the RTL, with the pass bit's synchronizer resolving late, leaving
# pass, fail or broken in its folder
simulate() {
    local rtl=$1
    local folder=$2
    mkdir -p "$folder"

    # the window match is elaborated by Yosys first, as in the gating bench, and the synchronizer
    # wrapper is replaced by its test model
    local sources
    sources=$(ls "$rtl"/*.sv | grep -v -e '/rocs_sequencer_windows\.sv$' -e '/rocs_sync\.sv$')
    if ! yosys -q -p "read_verilog -sv -lib $rtl/rocs_clock_gate.sv; \
            read_slang --top rocs_sequencer_windows --ignore-assertions $rtl/rocs_sequencer_windows.sv; \
            proc; opt_clean; write_verilog -noattr $folder/rocs_sequencer_windows.v" > "$folder/yosys.log" 2>&1; then
        echo "yosys stopped (see $folder/yosys.log)"
        echo broken > "$folder/result"
        return
    fi

    echo "+timescale+1ns/1ps" > "$folder/timescale.f"
    if ! iverilog -g2012 -DFUNCTIONAL -c "$folder/timescale.f" -s bist_status_tb -o "$folder/bench.vvp" \
            "${bench[@]}" $sources "$folder/rocs_sequencer_windows.v" "${models[@]}" > "$folder/build.log" 2>&1; then
        grep -v "sorry:" "$folder/build.log" | tail -n 10
        echo "iverilog stopped (see $folder/build.log)"
        echo broken > "$folder/result"
        return
    fi

    timeout 900 vvp -n "$folder/bench.vvp" "+late_sync=$late" > "$folder/run.log" 2>&1
    local status=$?
    grep -E "^(ERROR|BENCH|run |late )" "$folder/run.log" | head -n 12

    # a model that matches no instance would leave every synchronizer on time
    if [ "$(grep -cxF "late synchronizer $late" "$folder/run.log")" -ne 1 ]; then
        echo "the synchronizer model did not find $late"
        echo broken > "$folder/result"
    elif [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$folder/run.log"; then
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

# the TAP capturing each synchronizer output directly must fail
mkdir -p "$work/bad/tree"
cp -r rtl "$work/bad/tree/rtl"
echo "per-bit capture:"
if (cd "$work/bad/tree" && patch -p1 --forward -i "$root/$bad") > "$work/bad/patch.log" 2>&1; then
    simulate "$work/bad/tree/rtl" "$work/bad/run"
    caught=$(cat "$work/bad/run/result")
else
    echo "the patch does not apply (see $work/bad/patch.log)"
    caught=broken
fi
echo "per-bit capture: $caught"

echo "bist status: rtl $clean, per-bit capture $caught, $((SECONDS - started)) s"
[ "$clean" = pass ] && [ "$caught" = fail ]
