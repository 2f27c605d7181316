#!/bin/bash
# Three chained copies: every copy must switch angle on the same frame.
# With +chain_extra_stage=1 a fourth register sits in front of copy 2, and the lead-0 frame must fail.
set -eo pipefail
cd "$(dirname "$0")/../.."
out=build/bench/chain
mkdir -p $out
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 --top-module czc_chain_tb \
  -Mdir $out/obj -o czc_chain_tb \
  rtl/*.sv tests/models/*.sv tests/models/*.v tb/czc_tb_driver.sv tests/chain/czc_chain_tb.sv > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; exit 1; }
$out/obj/czc_chain_tb +test=chain +keep_going=1 "$@" | tee $out/run.log
grep -E "^[0-9]+ passed, [0-9]+ failed" $out/run.log | tail -1 | grep -q " 0 failed"
