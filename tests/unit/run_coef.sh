#!/bin/sh
# Unit testbenches of the coefficient path (zone and kernel units, blend), on Verilator and Icarus Verilog
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/coef/unit}
mkdir -p "$out"
cd "$root"

path_files="rtl/czc_clock_gate.sv rtl/czc_ram_256x256.sv rtl/czc_ram_64x256.sv rtl/czc_ripple_adder.sv rtl/czc_blend.sv
  rtl/czc_zone_unit.sv rtl/czc_kernel_unit.sv tests/models/ICGx2_ASAP7_75t_L.v
  tests/models/fakeram7_256x256.sv tests/models/fakeram7_64x256.sv tests/unit/czc_coef_path_tb.sv"
blend_files="rtl/czc_ripple_adder.sv rtl/czc_blend.sv tests/unit/czc_blend_tb.sv"
verilator_options="--binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique"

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

# The long run adds a frame of 4095 rows, the only one that reaches tile row 255.
for taps in 6 9 12; do
    verilator $verilator_options -GTAPS=$taps -GLONG=1 --top-module czc_coef_path_tb \
        -Mdir "$out/path_$taps" -o path_tb $path_files > "$out/path_${taps}_build.log" 2>&1
    "$out/path_$taps/path_tb" +verilator+rand+reset+2 +verilator+seed+1 > "$out/path_${taps}_run.log" 2>&1 || status=1
    judge "coefficient path, TAPS $taps, long, Verilator" "$out/path_${taps}_run.log"
done

iverilog -g2012 -s czc_coef_path_tb -o "$out/path_tb.vvp" $path_files > "$out/path_icarus_build.log" 2>&1
vvp -n "$out/path_tb.vvp" > "$out/path_icarus_run.log" 2>&1 || status=1
judge "coefficient path, TAPS 9, Icarus" "$out/path_icarus_run.log"

verilator $verilator_options --top-module czc_blend_tb -Mdir "$out/blend" -o blend_tb $blend_files \
    > "$out/blend_build.log" 2>&1
"$out/blend/blend_tb" > "$out/blend_run.log" 2>&1 || status=1
judge "blend, Verilator" "$out/blend_run.log"
iverilog -g2012 -s czc_blend_tb -o "$out/blend_tb.vvp" $blend_files > "$out/blend_icarus_build.log" 2>&1
vvp -n "$out/blend_tb.vvp" > "$out/blend_icarus_run.log" 2>&1 || status=1
judge "blend, Icarus" "$out/blend_icarus_run.log"

exit $status
