#!/bin/sh
# Unit testbenches of the fabric, command and gain-builder units, on Verilator and Icarus Verilog
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit}
mkdir -p "$out"
cd "$root"

fabric_files="rtl/czc_sync.sv rtl/czc_clock_gate.sv rtl/czc_reset_sync.sv rtl/czc_fabric.sv rtl/czc_command.sv
  tests/models/ICGx2_ASAP7_75t_L.v tests/unit/czc_host_stub.sv tests/unit/czc_fabric_tb.sv"
gain_files="rtl/czc_clock_gate.sv rtl/czc_ram_256x256.sv rtl/czc_chain.sv rtl/czc_angle_divider.sv
  rtl/czc_row_interp.sv rtl/czc_gain_builder.sv tests/models/ICGx2_ASAP7_75t_L.v
  tests/models/fakeram7_256x256.sv tests/unit/czc_gain_builder_tb.sv"

status=0

# A run passes only with its summary line, no failure and a clean exit.
judge() {
    name=$1
    log=$2
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
    echo "$name: ${summary:-no summary}"
    case "$summary" in
        "") status=1 ;;
        "0 passed, "*) status=1 ;;
        *", 0 failed") ;;
        *) status=1 ;;
    esac
}

# Verilator starts every register from a random value, Icarus from X.
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module czc_fabric_tb -Mdir "$out/fabric_verilator" -o fabric_tb $fabric_files > "$out/fabric_verilator.log" 2>&1
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module czc_gain_builder_tb -Mdir "$out/gain_verilator" -o gain_tb $gain_files > "$out/gain_verilator.log" 2>&1
iverilog -g2012 -s czc_fabric_tb -o "$out/fabric_tb.vvp" $fabric_files > "$out/fabric_icarus.log" 2>&1
iverilog -g2012 -s czc_gain_builder_tb -o "$out/gain_tb.vvp" $gain_files > "$out/gain_icarus.log" 2>&1

"$out/fabric_verilator/fabric_tb" +verilator+rand+reset+2 +verilator+seed+1 > "$out/fabric_nominal.log" 2>&1 || status=1
judge "fabric, Verilator, clk 1.0 GHz" "$out/fabric_nominal.log"

# This run has a core clock of 2.4 times the hclk period, where a request
# that falls with a fabric reset is taken late.
"$out/fabric_verilator/fabric_tb" +verilator+rand+reset+2 +verilator+seed+2 +seed=2 +clk_half=3001 \
    > "$out/fabric_slow_core.log" 2>&1 || status=1
judge "fabric, Verilator, clk 166 MHz" "$out/fabric_slow_core.log"
vvp -n "$out/fabric_tb.vvp" > "$out/fabric_icarus_run.log" 2>&1 || status=1
judge "fabric, Icarus, clk 1.0 GHz" "$out/fabric_icarus_run.log"
"$out/gain_verilator/gain_tb" +verilator+rand+reset+2 +verilator+seed+1 > "$out/gain_run.log" 2>&1 || status=1
judge "gain builder, Verilator" "$out/gain_run.log"
vvp -n "$out/gain_tb.vvp" > "$out/gain_icarus_run.log" 2>&1 || status=1
judge "gain builder, Icarus" "$out/gain_icarus_run.log"

exit $status
