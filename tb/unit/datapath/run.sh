#!/bin/sh
# usage: tb/unit/datapath/run.sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/datapath/unit
mkdir -p "$out"

models="$root/macros/ICGx1_ASAP7_75t_L.sv $root/macros/fakeram7_64x256.sv $root/macros/fakeram_256x64.sv \
  $root/macros/fakeregfile_64x64.sv"
wrappers="$root/rtl/hme_clock_gate.sv $root/rtl/hme_regfile_64x64.sv $root/rtl/hme_sram_256x64.sv \
  $root/rtl/hme_sram_64x256.sv"
rtl=""
for name in resolve_occurrence resolve_slots resolve_range handoff_buffer resolver delay_fifo mask_thermometer \
  mask_lanes shift_coarse shift_fine checksum_words checksum_lanes checksum_sum patch_extract patch_lanes datapath; do
  rtl="$rtl $root/rtl/hme_$name.sv"
done

# lint of each top with the wrappers and macro models
for top in hme_resolver hme_datapath; do
  verilator --lint-only -Wall $models $wrappers $rtl --top-module $top
done

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  -Mdir "$out/obj" --top-module hme_datapath_unit_tb $models $wrappers $rtl \
  "$root/tb/unit/datapath/hme_datapath_unit_tb.sv" > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  exit 1
}

# A run passes if it exits cleanly with no error or failed assertion, and its last line, the
# simulator's own notes aside, is BENCH PASS.
cd "$root"
for seed in 1 2; do
  log=$out/unit_seed$seed.log
  status=0
  "$out/obj/Vhme_datapath_unit_tb" +verilator+error+limit+1000 +verilator+seed+$seed +verilator+rand+reset+2 +verilator+quiet \
    > "$log" 2>&1 || status=$?
  if [ $status -ne 0 ] || grep -q '%Error' "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    tail -40 "$log"
    echo "FAIL $log"
    exit 1
  fi
  echo "pass $log: $(grep checked "$log")"
done
