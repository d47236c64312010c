#!/bin/sh
# usage: tb/unit/parse/run.sh [seed ...]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/parse/unit
mkdir -p "$out"

rtl="$root/rtl/hme_parse_select.sv $root/rtl/hme_step_match.sv $root/rtl/hme_dispatch.sv $root/rtl/hme_ingress.sv $root/rtl/hme_parse_unit.sv"
kit="$root/rtl/hme_sram_64x256.sv $root/rtl/hme_clock_gate.sv $root/macros/fakeram7_64x256.sv $root/macros/ICGx1_ASAP7_75t_L.sv"

# lint, with both unit counts, beside the wrappers and every macro model
lint="$rtl $root/rtl/hme_sram_64x256.sv $root/rtl/hme_clock_gate.sv $root/macros/*.sv"
for units in 4 3; do
  verilator --lint-only -Wall -GNUM_PARSE_UNITS=$units $lint --top-module hme_ingress
done
verilator --lint-only -Wall $lint --top-module hme_parse_unit

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  -Mdir "$out/hme_parse_tb" --top-module hme_parse_tb $rtl $kit "$root/tb/unit/parse/hme_parse_tb.sv" \
  > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  exit 1
}

# a run passes if it exits cleanly and its last line, the simulator's own notes aside, is BENCH PASS
cd "$root"
for seed in ${*:-1 2 3 4 5 6 7 8}; do
  log=$out/seed$seed.log
  status=0
  "$out/hme_parse_tb/Vhme_parse_tb" +verilator+quiet +verilator+seed+$seed +verilator+rand+reset+2 \
    > "$log" 2>&1 || status=$?
  if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    tail -20 "$log"
    echo "FAIL $log"
    exit 1
  fi
  echo "pass $log: $(grep '^frames' "$log")"
done

# the envelope sets must issue their steps at the same edges as the scheduling model
"$out/hme_parse_tb/Vhme_parse_tb" +verilator+quiet +schedule_log > "$out/schedule.log" 2>&1
python3 "$root/tb/unit/parse/compare_schedule.py" "$out/schedule.log"
