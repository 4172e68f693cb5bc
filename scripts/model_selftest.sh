#!/bin/bash
# Builds and runs the reference model's self-test.
set -eu
out=build/model_selftest
mkdir -p "$out"
verilator --binary --timing -Wno-fatal --Mdir "$out/obj" --top-module model_selftest \
    rtl/crp_pkg.sv model/crp_model_pkg.sv tests/cases/model_selftest.sv > "$out/build.log" 2>&1
"$out/obj/Vmodel_selftest" | tee "$out/run.log"
grep -q "model_selftest PASS" "$out/run.log"
