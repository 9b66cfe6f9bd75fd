#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh    Build and run one or all arithmetic unit tests
# ---------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

modules=(vpu_bf16_mul vpu_bf16_add vpu_squarer vpu_score_convert vpu_exp2
         vpu_reduce_tree vpu_accumulator)

if [ $# -ne 1 ]; then
    echo "usage: tests/unit/run.sh <module>|all" >&2
    exit 2
fi

for tool in python3 verilator make; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found" >&2
        exit 1
    fi
done

run_one() {
    local module=$1
    local work=build/unit/$module
    local bench=tests/unit/tb_$module.sv

    for file in "rtl/$module.sv" "$bench"; do
        if [ ! -f "$file" ]; then
            echo "FAIL $module: $file is missing" >&2
            return 1
        fi
    done

    rm -rf "$work"
    mkdir -p "$work"

    # Each command is checked here, because set -e does not hold inside a
    # function that is called as the left side of ||
    python3 tests/unit/arithmetic_vectors.py "$module" "$work/vectors.hex" || {
        echo "FAIL $module: vector generation failed" >&2
        return 1
    }
    if [ ! -s "$work/vectors.hex" ]; then
        echo "FAIL $module: no vectors written" >&2
        return 1
    fi

    verilator --binary --timing -j 2 -Wall -Wno-UNUSEDSIGNAL \
        --top-module "tb_$module" -Mdir "$work/obj" -o "tb_$module" \
        "rtl/$module.sv" "$bench" > "$work/build.log" 2>&1 || {
        cat "$work/build.log" >&2
        echo "FAIL $module: build failed" >&2
        return 1
    }

    # The bench prints PASS only after every vector has been compared
    local status=0
    "$work/obj/tb_$module" "+vectors=$work/vectors.hex" > "$work/run.log" 2>&1 || status=$?
    cat "$work/run.log"
    if [ $status -ne 0 ] || ! grep -q "^PASS $module:" "$work/run.log"; then
        echo "FAIL $module" >&2
        return 1
    fi
}

if [ "$1" = all ]; then
    failed=0
    for module in "${modules[@]}"; do
        run_one "$module" || failed=1
    done
    exit $failed
fi

if [[ ! " ${modules[*]} " =~ " $1 " ]]; then
    echo "FAIL: unknown module $1" >&2
    exit 2
fi
run_one "$1"
