#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# bench.sh    One run of the top-level testbench in Verilator
# ---------------------------------------------------------------------------

set -euo pipefail

usage() {
    echo "usage: scripts/bench.sh [--out DIR] +test=NAME [PLUSARG ...]" >&2
    exit 2
}

fail() {
    echo "BENCH RUN FAIL: $*"
    exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/checks/bench
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
        +*)    plusargs+=("$1"); shift ;;
        *)     usage ;;
    esac
done
[ ${#plusargs[@]} -gt 0 ] || usage

bench=tb/roraima_vpu_tb.sv
time_limit=300

# ---------------------------------------------------------------------------
# Tools and sources
# ---------------------------------------------------------------------------

for tool in python3 verilator make sha256sum flock timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

[ -f design.json ] || fail "design.json is missing"
[ -f "$bench" ] || fail "$bench is missing"
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json has no file list"
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no RTL files"
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

models=(tb/models/*.v)
[ -f "${models[0]}" ] || fail "no macro models in tb/models"

mkdir -p "$out"

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

# Runs side by side share one build, and it is redone only when a source or
# the Verilator version changes
exec 9> "$out/build.lock"
flock 9

stamp=$out/build.sha
binary=$out/obj/Vroraima_vpu_tb
new_stamp=$( { verilator --version; sha256sum "${sources[@]}" "${models[@]}" "$bench"; } | sha256sum )
if [ ! -x "$binary" ] || [ "$(cat "$stamp" 2>/dev/null)" != "$new_stamp" ]; then
    rm -rf "$out/obj" "$stamp"
    echo "building $bench in Verilator"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module roraima_vpu_tb -Mdir "$out/obj" \
        "${sources[@]}" "${models[@]}" "$bench" > "$out/build.log" 2>&1 \
        || { tail -20 "$out/build.log"; fail "Verilator could not build the bench"; }
    echo "$new_stamp" > "$stamp"
fi
flock -u 9

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

name=$(printf '%s' "${plusargs[*]}" | tr -c 'A-Za-z0-9_=.' '_')
log=$out/$name.log
status=0
timeout "$time_limit" "$binary" "${plusargs[@]}" > "$log" 2>&1 || status=$?
[ $status -ne 124 ] || fail "the run ran past $time_limit s"

# Verilator's own report lines start with a dash
grep -v '^- ' "$log" || true
if grep -q '^BENCH FAIL' "$log"; then
    exit 1
fi
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
[ "$last" = "BENCH PASS" ] || fail "the bench did not finish (last line: $last)"
