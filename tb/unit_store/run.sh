#!/bin/sh
# Build and run the unit benches of the register block and the weight store
set -e
cd "$(dirname "$0")/../.."
build=${BUILD:-build/unit_store}
jobs=${JOBS:-2}
rtl=rtl
models="$rtl/models/fakeram7_256x256.sv $rtl/models/ICGx1_ASAP7_75t_R.sv"
passed=0
failed=0

bench() {
  name=$1
  top=$2
  shift 2
  mkdir -p "$build/$name"
  verilator --binary --timing --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --threads 1 \
    --Mdir "$build/$name" --top-module "$top" -o "$top" "$@" > "$build/$name/build.log" 2>&1 \
    || { echo "$name: build failed, see $build/$name/build.log"; failed=$((failed + 1)); return; }
  if "$build/$name/$top" +verilator+seed+${SEED:-1} > "$build/$name/run.log" 2>&1 \
     && grep -q '^PASS' "$build/$name/run.log"; then
    passed=$((passed + 1))
    echo "$name: $(grep 'checks,' "$build/$name/run.log")"
  else
    failed=$((failed + 1))
    echo "$name: FAILED, see $build/$name/run.log"
    grep -m 10 'ERROR\|FAIL\|Assertion\|%Error' "$build/$name/run.log" || true
  fi
}

bench wstore_lanes2 wstore_tb -GLANES=2 tb/unit_store/wstore_tb.sv \
  $rtl/dcmb_wstore.sv $rtl/dcmb_sp_ram.sv $rtl/dcmb_clock_gate.sv $models
bench wstore_lanes1 wstore_tb -GLANES=1 tb/unit_store/wstore_tb.sv \
  $rtl/dcmb_wstore.sv $rtl/dcmb_sp_ram.sv $rtl/dcmb_clock_gate.sv $models
if [ -f tb/unit_store/regs_tb.sv ]; then
  bench regs regs_tb tb/unit_store/regs_tb.sv $rtl/dcmb_axi.sv $rtl/dcmb_regs.sv $rtl/dcmb_reset_sync.sv
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
