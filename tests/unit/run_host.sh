#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_host.sh    Build and run the host port unit testbench
# ---------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/../.."

build=build/unit_host
seed=${SEED:-1}
rtl=(
    rtl/vpu_ahb_slave.sv
    rtl/vpu_cdc_bridge.sv
    rtl/vpu_csr.sv
    rtl/vpu_host.sv
)
bench=tests/unit/vpu_host_tb.sv

for tool in verilator iverilog vvp; do
    command -v $tool > /dev/null || { echo "run_host.sh: $tool not found" >&2; exit 1; }
done
for file in rtl/vpu_sync.sv "${rtl[@]}" "$bench"; do
    [[ -f $file ]] || { echo "run_host.sh: $file not found" >&2; exit 1; }
done

mkdir -p "$build"

# The second build replaces vpu_sync with the bench's model of a
# synchronizer that resolves one cycle late at random. The Icarus build runs
# the same bench with four-state values and a shorter reset storm.
build_bench() {
    local name=$1
    shift
    verilator --binary --timing -j 2 --timescale 1ps/1ps --top-module vpu_host_tb \
        -Mdir "$build/$name" -o vpu_host_tb "$@" > "$build/$name.log" 2>&1 \
        || { tail -40 "$build/$name.log"; exit 1; }
}

build_bench plain rtl/vpu_sync.sv "${rtl[@]}" "$bench"
build_bench jitter -DSYNC_JITTER "${rtl[@]}" "$bench"

iverilog -g2012 -s vpu_host_tb -o "$build/four_state.vvp" rtl/vpu_sync.sv "${rtl[@]}" "$bench" \
    > "$build/four_state.log" 2>&1 || { tail -40 "$build/four_state.log"; exit 1; }

for name in plain jitter; do
    echo "=== $name synchronizers, seed $seed"
    "$build/$name/vpu_host_tb" +seed="$seed" +storm=200 | tee "$build/$name.run.log"
    grep -q '^PASS$' "$build/$name.run.log"
done

echo "=== four-state, seed $seed"
vvp -n "$build/four_state.vvp" +seed="$seed" +storm=20 | tee "$build/four_state.run.log"
grep -q '^PASS$' "$build/four_state.run.log"
