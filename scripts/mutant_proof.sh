#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# mutant_proof.sh    Formal proof of one mutant against its RTL
# ---------------------------------------------------------------------------

set -euo pipefail

usage() {
    echo "usage: scripts/mutant_proof.sh --sby FILE --patch FILE [--out DIR] FILE..." >&2
    exit 2
}

fail() {
    echo "MUTANT PROOF FAIL ${name:-}: $*"
    exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

sby_file=""
patch_file=""
out=""
files=()
while [ $# -gt 0 ]; do
    case $1 in
        --sby)   [ $# -ge 2 ] || usage; sby_file=$2; shift 2 ;;
        --patch) [ $# -ge 2 ] || usage; patch_file=$2; shift 2 ;;
        --out)   [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
        -*)      usage ;;
        *)       files+=("$1"); shift ;;
    esac
done
[ -n "$sby_file" ] && [ -n "$patch_file" ] || usage

name=$(basename "$patch_file" .patch)
out=${out:-build/proofs/$name}
time_limit=${PROOF_SECONDS:-900}

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------

for tool in sby yosys yosys-abc yosys-smtbmc patch timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$sby_file" "$patch_file" "${files[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

# ---------------------------------------------------------------------------
# Mutated copy
# ---------------------------------------------------------------------------

# The patch names the RTL file that it reads and the mutated module's file
source=$(sed -n 's|^--- a/||p' "$patch_file" | head -1)
target=$(sed -n 's|^+++ b/||p' "$patch_file" | head -1)
[ -n "$source" ] && [ -n "$target" ] || fail "$patch_file names no source or target file"
[ -f "$source" ] || fail "$source is missing"

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd -P)

cp "$sby_file" "${files[@]}" "$out/"
patch --quiet --fuzz=0 -o "$out/$(basename "$target")" "$source" "$patch_file" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log" >&2; fail "$patch_file does not apply to $source"; }
if cmp -s "$source" "$out/$(basename "$target")"; then
    fail "$patch_file leaves $source unchanged"
fi

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

task=$(basename "$sby_file" .sby)
status=0
(cd "$out" && timeout "$time_limit" sby -f "$(basename "$sby_file")") > "$out/sby.log" 2>&1 || status=$?
[ $status -ne 124 ] || fail "no verdict within $time_limit s"

verdict=$(awk 'NR == 1 { print $1 }' "$out/$task/status" 2>/dev/null || true)
grep -E "summary: (engine_|  failed|counterexample)|DONE" "$out/sby.log" | sed 's/^SBY [0-9:]* //' || true
case $verdict in
    PASS)
        [ $status -eq 0 ] || fail "sby reported PASS but stopped with status $status"
        echo "MUTANT PROOF PASS $name: the mutated copy equals $source at every output"
        ;;
    FAIL)
        fail "counterexample in $out/$task/engine_0"
        ;;
    "")
        tail -20 "$out/sby.log" >&2
        fail "sby gave no verdict (status $status)"
        ;;
    *)
        fail "sby verdict $verdict is not a proof"
        ;;
esac
