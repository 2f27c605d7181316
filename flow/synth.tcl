# Synthesis of czc for ASAP7 (Yosys)
yosys -import

set kit [file normalize $::env(CZC_KIT)]
set out [file normalize $::env(CZC_OUT)]
set top $::env(CZC_TOP)

# Every flop gets a scan twin later, and DFFHQx4 has none. Clock gates are
# instantiated in the RTL. The kit copy marks the smallest gates dont_use.
set flop_dont_use {-dont_use DFFHQx4* -dont_use SDF* -dont_use ICG* -dont_use DFFL*}

# Cells and macros as black boxes
set gate_libs [lsort [glob $kit/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_SS_*.lib]]
set seq_lib [glob $kit/asap7sc7p5t_SEQ_LVT_SS_*.lib]
set macro_libs [glob $kit/fakeram*.lib]
read_liberty -overwrite -setattr liberty_cell -lib {*}$gate_libs $seq_lib {*}$macro_libs

# Design
set slang_args [list -D SYNTHESIS --keep-hierarchy --top $top]
foreach {name value} $::env(CZC_PARAMS) {
    lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(CZC_FILES)
hierarchy -check -top $top
yosys proc
opt

# Registers that the scan swap and stitching must know about. The attributes
# ride along through flattening and mapping. A first stage is the flop whose
# D is the wrapper's input, once opt has folded the reset into the flop.
setattr -set czc_reset_sync 1 czc_reset_sync*/t:\$*dff*
setattr -set czc_sync 1 czc_sync*/t:\$*dff*
setattr -set czc_sync_first 1 czc_sync*/i:* %co1:+\[D\] czc_sync*/t:\$*dff* %i

# Generic synthesis
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
splitnets
yosys rename -wire

# Flops
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt

# Logic, mapped for delay at the slow corner. There is no adder map, so ABC
# builds adders from gates, which is faster here than the kit's FA and HA
# cells. ABC gets the gate libraries alone: with the flop library among them
# it saw only two cell classes and stopped.
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach lib $gate_libs {
    lappend liberty_args -liberty $lib
}
abc -script [file normalize $::env(CZC_FLOW)/abc.script] {*}$liberty_args \
    -constr $out/abc.constr -D $::env(CZC_CLOCK_PS)

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports
foreach lib [list $seq_lib {*}$macro_libs] {
    lappend liberty_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args

# Register roles for the scan stages
set roles [open $out/1_synth.roles w]
foreach role {czc_reset_sync czc_sync czc_sync_first} {
    foreach cell [split [string trim [tee -q -s result.string select -list a:$role]] "\n"] {
        if {$cell ne ""} {
            puts $roles "$role [string range $cell [string length $top/] end]"
        }
    }
}
close $roles

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
