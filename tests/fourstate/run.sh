#!/bin/bash
# Short four-state run (Icarus): no control output unknown after reset.
# With +unknown_ready_ns=1700.5 pix_out_ready is unknown for one cycle, and the run must fail.
set -eo pipefail
cd "$(dirname "$0")/../.."
out=build/bench/fourstate
mkdir -p $out
iverilog -g2012 -o $out/czc_fourstate.vvp -s czc_fourstate_tb \
  rtl/*.sv tests/models/*.sv tests/models/*.v tb/czc_tb_driver.sv tests/fourstate/czc_fourstate_tb.sv
vvp -n $out/czc_fourstate.vvp +test=fourstate +keep_going=2 "$@" | grep -v "Not enough words" | tee $out/run.log
grep -E "^[0-9]+ passed, [0-9]+ failed" $out/run.log | tail -1 | grep -q " 0 failed"
