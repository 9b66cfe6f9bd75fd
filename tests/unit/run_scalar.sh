#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_scalar.sh    Scalar unit testbench build and run
# ---------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/unit_scalar
seed=${SEED:-1}

python3 tests/unit/scalar_vectors.py "$build/vectors" --seed "$seed"

rtl_files="rtl/vpu_scalar_unit.sv rtl/vpu_scalar_rsqrt.sv rtl/vpu_scalar_reciprocal.sv
           rtl/vpu_scalar_advance.sv rtl/vpu_scalar_multiplier.sv rtl/vpu_scalar_normalize.sv"

verilator --binary --timing --timescale 1ps/1ps -j 2 --top-module vpu_scalar_unit_tb \
    -Mdir "$build/obj" -o vpu_scalar_unit_tb \
    $rtl_files tests/unit/vpu_scalar_unit_tb.sv

"$build/obj/vpu_scalar_unit_tb" +vectors="$build/vectors" +seed="$seed"
