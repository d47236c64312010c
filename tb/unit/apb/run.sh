#!/bin/sh
# usage: tb/unit/apb/run.sh [seed ...]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/apb/unit
mkdir -p "$out"

rtl="$root/rtl/hme_sync_bit.sv $root/rtl/hme_reset_sync.sv $root/rtl/hme_apb_bridge.sv $root/rtl/hme_core_registers.sv"

# lint of the block's own files
verilator --lint-only -Wall $rtl --top-module hme_apb_bridge
verilator --lint-only -Wall $rtl --top-module hme_core_registers
verilator --lint-only -Wall $root/rtl/hme_reset_sync.sv --top-module hme_reset_sync
verilator --lint-only -Wall $root/rtl/hme_clock_gate.sv $root/macros/ICGx1_ASAP7_75t_L.sv --top-module hme_clock_gate

build() {
  top=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    -Mdir "$out/$top" --top-module "$top" "$@" > "$out/$top.build.log" 2>&1 || {
    tail -30 "$out/$top.build.log"
    exit 1
  }
}

build hme_apb_unit_tb $rtl "$root/tb/unit/apb/hme_table_stub.sv" "$root/tb/unit/apb/hme_apb_unit_tb.sv"
build hme_clock_gate_tb "$root/rtl/hme_clock_gate.sv" "$root/macros/ICGx1_ASAP7_75t_L.sv" \
  "$root/tb/unit/apb/hme_clock_gate_tb.sv"

# a run passes if it exits cleanly and its last line, the simulator's own notes aside, is BENCH PASS
check() {
  log=$1
  shift
  status=0
  "$@" +verilator+quiet > "$log" 2>&1 || status=$?
  if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    tail -20 "$log"
    echo "FAIL $log"
    exit 1
  fi
  echo "pass $log"
}

cd "$root"
for seed in ${*:-1 2 3}; do
  check "$out/apb_seed$seed.log" "$out/hme_apb_unit_tb/Vhme_apb_unit_tb" +seed=$seed \
    +verilator+seed+$seed +verilator+rand+reset+2
done
check "$out/clock_gate.log" "$out/hme_clock_gate_tb/Vhme_clock_gate_tb"
