#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# four_state.sh    Four-state reset check of the RTL in Icarus
# ---------------------------------------------------------------------------

set -euo pipefail

usage() {
    echo "usage: scripts/four_state.sh [--patch FILE] [--out DIR]" >&2
    exit 2
}

fail() {
    echo "FOUR-STATE FAIL: $*"
    exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

patch_file=""
out=build/checks/four_state
while [ $# -gt 0 ]; do
    case $1 in
        --patch) [ $# -ge 2 ] || usage; patch_file=$2; shift 2 ;;
        --out)   [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
        *)       usage ;;
    esac
done

bench=tests/four_state/four_state_tb.sv
time_limit=600

# ---------------------------------------------------------------------------
# Tools and sources
# ---------------------------------------------------------------------------

for tool in python3 iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -z "$patch_file" ] || command -v patch > /dev/null || fail "patch not found"

[ -f design.json ] || fail "design.json is missing"
[ -f "$bench" ] || fail "$bench is missing"
[ -z "$patch_file" ] || [ -f "$patch_file" ] || fail "$patch_file is missing"

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json has no file list"
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no RTL files"
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

models=(tb/models/*.v)
[ -f "${models[0]}" ] || fail "no macro models in tb/models"

rm -rf "$out"
mkdir -p "$out"

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

# The patch goes to a copy of the sources, so the checkout stays as it is
if [ -n "$patch_file" ]; then
    copy=$out/source
    for file in "${sources[@]}"; do
        mkdir -p "$copy/$(dirname "$file")"
        cp "$file" "$copy/$file"
    done
    patch --quiet --fuzz=0 -p1 -d "$copy" < "$patch_file" > "$out/patch.log" 2>&1 \
        || { cat "$out/patch.log" >&2; fail "$patch_file does not apply"; }
    sources=("${sources[@]/#/$copy/}")
    echo "sources patched by $patch_file"
fi

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
        "${sources[@]}" "${models[@]}" "$bench" > "$out/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/compile.log" | tail -20 >&2
    fail "iverilog could not build the bench"
fi

status=0
timeout "$time_limit" vvp -n "$out/four_state.vvp" > "$out/simulation.log" 2>&1 || status=$?
[ $status -ne 124 ] || fail "the simulation ran past $time_limit s"
[ $status -eq 0 ] || { tail -20 "$out/simulation.log" >&2; fail "vvp stopped with status $status"; }

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

grep -E "^(UNKNOWN|core reset|data in|AHB-Lite|unknown)" "$out/simulation.log" || true
if grep -q "FOUR-STATE FAIL" "$out/simulation.log"; then
    fail "$(grep -m1 "FOUR-STATE FAIL" "$out/simulation.log" | sed 's/^FOUR-STATE FAIL //')"
fi
last=$(grep -v '^$' "$out/simulation.log" | grep -v "finish called" | tail -1)
[ "$last" = "FOUR-STATE PASS" ] || fail "the bench did not finish (last line: $last)"
echo "FOUR-STATE PASS"
