# Scan swap: every flop but the reset synchronizer becomes an SDFH of the
# same drive and Vt. scan_replace fails on this kit, so the swap is done in
# odb, keeping each register's name; SI is stitched after global placement.
source $::env(CZC_FLOW)/common.tcl
load_stage 2_4_pdn

set roles [read_roles]
set keep [dict create]
foreach name [dict get $roles czc_reset_sync] {
    dict set keep $name 1
}
set scan_enable [[[block] findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $keep $name]} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
            error "$name is a $master, which has no scan twin"
        }
        continue
    }
    set scan [odb::dbInst_create [block] [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name.scan]
    foreach pin {CLK D QN} {
        [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
if {$kept != [dict size $keep]} {
    error "found $kept of the [dict size $keep] reset synchronizer flops"
}
global_connect

set file [open $out/reports/scan_swap.txt w]
puts $file "scan_flops $swapped\nkept_off_scan $kept"
close $file
puts "scan swap: $swapped flops, $kept kept off the chains"

save_stage
