#!/usr/bin/env bash
# Unit benches of the carrier path in Verilator: the Booth multiplier, and the
# loop bench with two lanes and with one.
set -euo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD:-build/unit}
jobs=${JOBS:-2}
mkdir -p "$build"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram7_256x256.sv rtl/models/fakeregfile_128x64.sv"
helpers="rtl/dcmb_booth_encode.sv rtl/dcmb_booth_rows.sv rtl/dcmb_compressor.sv"
options="--binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps"

verilator $options --top-module multiply_tb -Mdir "$build/multiply" \
  tb/unit/multiply_tb.sv $helpers > "$build/multiply.log" 2>&1
"$build/multiply/Vmultiply_tb"

for lanes in 2 1; do
  python3 tb/unit/loop_case.py --lanes "$lanes" --out "$build/loop$lanes"
  verilator $options --top-module loop_tb -GLANES="$lanes" -Mdir "$build/loop$lanes.obj" \
    $models $(echo $rtl $helpers | tr ' ' '\n' | sort -u) tb/unit/loop_tb.sv > "$build/loop$lanes.log" 2>&1
  "$build/loop$lanes.obj/Vloop_tb" +stim="$build/loop$lanes.stim" +exp="$build/loop$lanes.exp"
done
