#!/bin/sh
# Smoke test of the whole czc in Verilator: tests/unit/czc_smoke.sh [TAPS]
set -e
cd "$(dirname "$0")/../.."
taps=${1:-9}
out=build/unit/czc_smoke_$taps
mkdir -p $out
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -GTAPS=$taps --top-module czc_smoke_tb -Mdir $out \
  rtl/*.sv tests/models/*.sv tests/models/*.v tests/unit/czc_smoke_tb.sv
$out/Vczc_smoke_tb | tee $out/run.log
grep -q '^SMOKE PASS' $out/run.log
