#!/bin/bash
# Scan shift flush of a database's netlist (Verilator), with the resets released and then asserted.
# Usage: run.sh [database] [fault]. The fault "swap" exchanges scan_in[2] and scan_in[5],
# "cut" ties scan_in[3]'s loads low, in a copy of the netlist, and the run must fail.
set -eo pipefail
cd "$(dirname "$0")/../.."
database=${1:-build/czc/3_3_stitch.odb}
fault=${2:-}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
report=$(dirname "$database")/reports/scan_chains.txt
out=build/scan/$(basename "$database" .odb)${fault:+_$fault}
start=$(date +%s)
rm -rf $out
mkdir -p $out/models

for file in "$database" "$report"; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done

# Netlist without physical-only cells
CZC_SCAN_ODB=$database CZC_SCAN_NETLIST=$out/czc_scan.v openroad -no_init -exit tests/scan/write_netlist.tcl \
  > $out/write_netlist.log 2>&1 || { tail -20 $out/write_netlist.log; exit 1; }
netlist=$out/czc_scan.v

# Planted faults
case "$fault" in
  "") ;;
  swap)
    sed -e 's/(scan_in\[2\])/(scan_in[@])/g; s/(scan_in\[5\])/(scan_in[2])/g; s/(scan_in\[@\])/(scan_in[5])/g' \
      $netlist > $out/czc_scan_fault.v ;;
  cut)
    sed -e "s/(scan_in\[3\])/(1'b0)/g" $netlist > $out/czc_scan_fault.v ;;
  *)
    echo "unknown fault '$fault'"; exit 1 ;;
esac
if [ -n "$fault" ]; then
  changed=$(diff $netlist $out/czc_scan_fault.v | grep -c '^>' || true)
  [ "$changed" -gt 0 ] || { echo "fault '$fault' changed nothing in the netlist"; exit 1; }
  echo "fault '$fault' planted on $changed lines"
  netlist=$out/czc_scan_fault.v
fi

# Cell models: functions from the kit's Liberty, and the project's own
# models for the clock gates, which read_liberty leaves out, and the SRAMs
libraries=$(ls $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{RVT,LVT,SLVT}_TT_*.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_TT_*.lib)
yosys -q -p "$(for lib in $libraries; do echo "read_liberty -ignore_miss_func $lib;"; done) write_verilog -noattr $out/models/cells.v" \
  > $out/models.log 2>&1 || { tail -20 $out/models.log; exit 1; }
for master in $(grep -oE '^ *ICG\w+' $netlist | sort -u); do
  [ "$master" = ICGx2_ASAP7_75t_L ] && continue
  sed "s/\bICGx2_ASAP7_75t_L\b/$master/" tests/models/ICGx2_ASAP7_75t_L.v > $out/models/$master.v
done
models="$out/models/*.v tests/models/*.sv tests/models/*.v"

# Chains in the netlist, against the stitch report
python3 tests/scan/trace_chains.py --netlist $netlist --report $report --plusargs $out/plusargs $models \
  | tee $out/trace.log

# The model runs for about a second, so it is built unoptimized: that
# saves a minute and a half of compiling
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module czc_scan_tb \
  -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Mdir $out/obj -o czc_scan_tb $models $netlist tests/scan/czc_scan_tb.sv > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; exit 1; }
built=$(date +%s)

status=0
for level in 1 0; do
  echo "resets at $level:"
  $out/obj/czc_scan_tb $(cat $out/plusargs) +reset_level=$level | tee $out/run_reset_$level.log
  grep -E "^[0-9]+ passed, [0-9]+ failed" $out/run_reset_$level.log | tail -1 | grep -q " 0 failed" || status=1
done
echo "netlist and build $((built - start)) s, shift $(($(date +%s) - built)) s"
exit $status
