#!/usr/bin/env bash
# usage: scripts/gating_bench.sh [work folder]
# the gating bench on the RTL, and on each mutant in tests/cases/gating_mutants, which it must catch
cd "$(dirname "$0")/.."
exec scripts/bench_mutants.sh "gating bench" rocs_gating_tb tests/cases/gating_mutants "${1:-build/gating_bench}" \
    tests/rocs_gating_tb.sv tb/rocs_tb_uplink_receiver.sv
