#!/bin/bash
# Every run of both benches again, with register-level checks of ANGLE_RANGE on the RTL.
# The angle_range run must take a status clear on a setting edge and reset the core with the bit set.
set -eo pipefail
cd "$(dirname "$0")/../.."
out=build/bench/registers
mkdir -p $out
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module czc_registers_tb \
  -Mdir $out/obj -o czc_registers_tb \
  rtl/*.sv tests/models/*.sv tests/models/*.v tb/czc_tb_driver.sv tb/czc_tb.sv tests/registers/czc_registers_tb.sv \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

# the runs of design.json and of the second bench in signoff/czc.toml
runs=$(python3 -c '
import json, tomllib
runs = json.load(open("design.json"))["bench"]["plusargs"]
for bench in tomllib.load(open("signoff/czc.toml", "rb"))["extra_bench"]:
    runs += bench["plusargs"]
print("\n".join(runs))')
[ -n "$runs" ] || { echo "no runs found"; exit 1; }

status=0
while read -r arguments; do
  name=$(echo "$arguments" | sed 's/^+test=//; s/ .*//')
  log=$out/$name.log
  $out/obj/czc_registers_tb $arguments +period_ns=1 "$@" > $log 2>&1 || true
  summary=$(grep "^register level: [0-9]* clk edges checked" $log || true)
  if grep -q "^BENCH PASS" $log && ! grep -q "BENCH FAIL" $log && echo "$summary" | grep -q "^register level: [1-9]"; then
    echo "pass $name: ${summary#register level: }"
  else
    echo "FAIL $name"
    grep "BENCH FAIL" $log | head -3
    status=1
  fi
done <<< "$runs"

grep -q "([1-9][0-9]* on a setting edge" $out/angle_range.log || { echo "FAIL angle_range: no clear taken on a setting edge"; status=1; }
grep -q "([1-9][0-9]* with ANGLE_RANGE set)" $out/angle_range.log || { echo "FAIL angle_range: no core reset with the bit set"; status=1; }
exit $status
