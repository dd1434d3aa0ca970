#!/usr/bin/env bash
# usage: scripts/lockstep.sh [--seeds N] [--cycles C] [--jobs J] [--four-state]
set -uo pipefail
cd "$(dirname "$0")/.."

export root=$PWD
seeds=
cycles=
jobs=4
export simulator=verilator

usage="usage: scripts/lockstep.sh [--seeds N] [--cycles C] [--jobs J] [--four-state]"
while [ $# -gt 0 ]; do
    case $1 in
        --seeds | --cycles | --jobs)
            if [ $# -lt 2 ]; then
                echo "$usage"
                exit 2
            fi
            declare "${1#--}=$2"
            shift 2
            ;;
        --four-state)
            simulator=icarus
            shift
            ;;
        *)
            echo "$usage"
            exit 2
            ;;
    esac
done

# icarus runs the four-state lockstep far slower, so it takes fewer and shorter seeds
if [ "$simulator" = icarus ]; then
    seeds=${seeds:-8}
    cycles=${cycles:-20000}
    export work=build/lockstep/four_state
else
    seeds=${seeds:-16}
    cycles=${cycles:-200000}
    export work=build/lockstep/two_state
fi
export seeds cycles

for number in "$seeds" "$cycles" "$jobs"; do
    if ! [[ $number =~ ^[1-9][0-9]*$ ]]; then
        echo "lockstep: FAIL, '$number' is not a positive count"
        exit 1
    fi
done
if [ "$jobs" -gt 4 ]; then
    echo "lockstep: FAIL, at most 4 jobs"
    exit 1
fi

if [ "$simulator" = icarus ]; then
    tools="iverilog vvp patch"
else
    tools="verilator patch"
fi
for tool in $tools; do
    if ! command -v "$tool" > /dev/null; then
        echo "lockstep: FAIL, $tool not found"
        exit 1
    fi
done

started=$SECONDS
rm -rf "$work"
mkdir -p "$work/clean" "$work/faults"

# build of the testbench around one copy of the packer
build() {
    local packer=$1
    local folder=$2
    local threads=$3
    if [ "$simulator" = icarus ]; then
        iverilog -g2012 -s lockstep_tb -o "$folder/lockstep" \
            tests/lockstep_tb.sv tests/rocs_packer_previous.sv "$packer" rtl/rocs_clock_gate.sv tests/sg13g2_slgcp_1.sv \
            > "$folder/build.log" 2>&1
    else
        verilator --binary --timing -j "$threads" --x-initial unique --top-module lockstep_tb \
            -Mdir "$folder/obj" -o ../lockstep \
            tests/lockstep_tb.sv tests/rocs_packer_previous.sv "$packer" rtl/rocs_clock_gate.sv tests/sg13g2_slgcp_1.sv \
            > "$folder/build.log" 2>&1
    fi
}
export -f build

# seed n takes window mode n mod 4, restarts in mid-dwell on bit 2 and register writes on bit 3
settings() {
    local seed=$1
    local modes=(random order grid near)
    echo "+windows=${modes[seed % 4]} +restarts=$(((seed / 4) % 2)) +registers=$(((seed / 8) % 2))"
}
export -f settings

run() {
    local binary=$1
    local seed=$2
    local log=$3
    if [ "$simulator" = icarus ]; then
        vvp -n "$binary" +seed="$seed" +cycles="$cycles" $(settings "$seed") > "$log" 2>&1
    else
        # unreset registers start from random values, and the seed is spread first because
        # verilator's start values follow the low bits of small seeds closely
        # a failing run aborts, and the subshell keeps the shell's own notice of it out of the output
        ("$binary" +seed="$seed" +cycles="$cycles" $(settings "$seed") \
            +verilator+rand+reset+2 +verilator+seed+$(((seed * 2654435761) % 2147483647 + 1)) > "$log" 2>&1) 2> /dev/null
    fi
}
export -f run

clean_seed() {
    local seed=$1
    local log=$work/clean/seed_$seed.log
    local status
    run "$work/clean/lockstep" "$seed" "$log"
    status=$?
    local label="seed $seed ($(settings "$seed" | tr -d '+' | sed 's/=/ /g'))"
    local summary
    summary=$(grep -E "^LOCKSTEP PASS seed $seed cycles $cycles dwells [1-9][0-9]* commits [1-9][0-9]* differing 0 " "$log")
    if [ "$status" -eq 0 ] && [ -n "$summary" ]; then
        echo "$label: pass, $(echo "$summary" | awk '{print $8 " dwells, " $10 " commits"}')"
        echo pass > "$work/clean/seed_$seed.result"
    else
        local reason
        reason=$(grep -m 1 -oE "^LOCKSTEP (DIFFERENCE|UNKNOWN) at cycle [0-9]+" "$log")
        reason=${reason:-$(grep -m 1 -oE "lockstep: .*" "$log")}
        reason=${reason:-$(grep -m 1 -E "%Error|ERROR|error" "$log")}
        echo "$label: FAIL, exit $status, ${reason:-no summary line} (see $log)"
        echo fail > "$work/clean/seed_$seed.result"
    fi
}
export -f clean_seed

fault() {
    local patch=$1
    local name
    name=$(basename "$patch" .patch)
    local folder=$work/faults/$name
    mkdir -p "$folder/rtl"
    cp rtl/rocs_packer.sv "$folder/rtl/"
    if ! (cd "$folder" && patch -p1 --forward -i "$root/$patch") > "$folder/patch.log" 2>&1; then
        echo "fault $name: FAIL, the patch does not apply (see $folder/patch.log)"
        echo fail > "$folder/result"
        return
    fi
    if ! build "$folder/rtl/rocs_packer.sv" "$folder" 1; then
        echo "fault $name: FAIL, build stopped (see $folder/build.log)"
        echo fail > "$folder/result"
        return
    fi

    # seeds in order until the fault shows at the ports
    local seed
    for seed in $(seq 1 "$seeds"); do
        local log=$folder/seed_$seed.log
        if run "$folder/lockstep" "$seed" "$log"; then
            if ! grep -qE "^LOCKSTEP PASS seed $seed cycles $cycles " "$log"; then
                echo "fault $name: FAIL, seed $seed ended without a summary line (see $log)"
                echo fail > "$folder/result"
                return
            fi
            continue
        fi
        local seen
        seen=$(grep -m 1 -E "^LOCKSTEP (DIFFERENCE|UNKNOWN) at cycle [0-9]+" "$log")
        if [ -n "$seen" ]; then
            local ports
            ports=$(grep -E "^  [a-z_]+: previous" "$log" | cut -d: -f1 | xargs | tr ' ' ',')
            echo "fault $name: caught, seed $seed, ${seen#LOCKSTEP }, ports ${ports:-none named}"
            echo caught > "$folder/result"
        else
            echo "fault $name: FAIL, seed $seed stopped without a difference (see $log)"
            echo fail > "$folder/result"
        fi
        return
    done
    echo "fault $name: FAIL, not caught in $seeds seeds of $cycles cycles"
    echo fail > "$folder/result"
}
export -f fault

# clean packer
echo "lockstep: $simulator, $seeds seeds of $cycles cycles, $jobs jobs"
if ! build rtl/rocs_packer.sv "$work/clean" "$jobs"; then
    tail -n 20 "$work/clean/build.log"
    echo "lockstep: FAIL, build of the clean packer stopped (see $work/clean/build.log)"
    exit 1
fi
seq 1 "$seeds" | xargs -P "$jobs" -I {} bash -c 'clean_seed {}'
passed=$(cat "$work"/clean/seed_*.result 2> /dev/null | grep -c '^pass$')

# events summed over every seed, the queue peak as its largest
grep -h "^cases " "$work"/clean/seed_*.log 2> /dev/null | awk '
    {
        for (field = 2; field < NF; field += 2) {
            name[field] = $field
            if ($field ~ /peak/) { if ($(field + 1) > total[field]) total[field] = $(field + 1) }
            else total[field] += $(field + 1)
        }
        last = NF
    }
    END { if (NR) { line = "cases over " NR " seeds:"; for (field = 2; field < last; field += 2) line = line " " name[field] " " total[field]; print line } }'

# planted faults, each on its own copy of the packer
patches=$(ls tests/cases/lockstep/*.patch 2> /dev/null)
if [ -z "$patches" ]; then
    echo "lockstep: FAIL, no planted faults in tests/cases/lockstep"
    exit 1
fi
echo "$patches" | xargs -P "$jobs" -I {} bash -c 'fault {}'
faults=$(echo "$patches" | wc -l)
caught=$(cat "$work"/faults/*/result 2> /dev/null | grep -c '^caught$')

echo "lockstep: $passed of $seeds seeds pass, $caught of $faults planted faults caught, $cycles cycles a seed, $((SECONDS - started)) s"
[ "$passed" -eq "$seeds" ] && [ "$caught" -eq "$faults" ]
