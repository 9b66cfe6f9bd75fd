#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_power_up.sh    Build and run the bridge power-up testbench
# ---------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/../.."

build=build/unit_power_up
seed=${SEED:-1}
rounds=${ROUNDS:-400}
bridge=${BRIDGE:-rtl/vpu_cdc_bridge.sv}
rtl=(
    rtl/vpu_sync.sv
    rtl/vpu_ahb_slave.sv
    "$bridge"
    rtl/vpu_csr.sv
    rtl/vpu_host.sv
)
bench=tests/unit/vpu_bridge_power_up_tb.sv

for tool in verilator iverilog vvp; do
    command -v $tool > /dev/null || { echo "run_power_up.sh: $tool not found" >&2; exit 1; }
done
for file in "${rtl[@]}" "$bench"; do
    [[ -f $file ]] || { echo "run_power_up.sh: $file not found" >&2; exit 1; }
done

mkdir -p "$build"

# Every delay of the bench is above zero, so the zero-delay scheduling is left out
verilator --binary --timing --no-sched-zero-delay -j 2 --timescale 1ps/1ps --top-module vpu_bridge_power_up_tb \
    -Mdir "$build/verilator" -o vpu_bridge_power_up_tb "${rtl[@]}" "$bench" > "$build/verilator.log" 2>&1 \
    || { tail -40 "$build/verilator.log"; exit 1; }

iverilog -g2012 -s vpu_bridge_power_up_tb -o "$build/four_state.vvp" "${rtl[@]}" "$bench" \
    > "$build/four_state.log" 2>&1 || { tail -40 "$build/four_state.log"; exit 1; }

# 400 MHz and 375 MHz, the slowest fabric clock that the bridge allows
for period in 2500 2667; do
    echo "=== fabric period $period ps, seed $seed"
    "$build/verilator/vpu_bridge_power_up_tb" +seed="$seed" +rounds="$rounds" +fabric_ps="$period" \
        | tee "$build/fabric_$period.run.log"
    grep -q '^PASS$' "$build/fabric_$period.run.log"
done

echo "=== four-state, fabric period 2500 ps, seed $seed"
vvp -n "$build/four_state.vvp" +seed="$seed" +rounds=4 +fabric_ps=2500 | tee "$build/four_state.run.log"
grep -q '^PASS$' "$build/four_state.run.log"
