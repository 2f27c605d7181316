# ECO 1 on release 1.1's final database. The plan of flow/eco_cones.py names
# the cones of the patched synthesis that changed; they are copied in, the
# cells that only the old cones used are removed, new cells go into free
# sites while every release 1.1 cell stays locked, and only the nets whose
# pins changed are routed again.
source $::env(CZC_FLOW)/common.tcl
source $::env(CZC_FLOW)/clocks.tcl
set ::clock_tree_built 1
set base $::env(CZC_ECO_BASE)
set plan_file $out/eco1_plan.txt
set prefix eco1

read_db $base/6_final.odb
read_timing
set_dont_use {DFFHQx4* DFFL* SDFL* ICG*}
set_wire_parasitics
read_constraints

# Flattened register names keep their brackets escaped in the database
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc synth_name {inst} {
    return [string map {\\[ [ \\] ]} [$inst getName]]
}

proc find_inst {name} {
    set inst [[block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Release 1.1's cells, with their places and states
set start_status [dict create]
foreach inst [[block] getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets [dict create]
foreach net [[block] getNets] {
    dict set start_nets [$net getName] 1
}

# Plan
set rows {}
set file [open $plan_file]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend rows $line
}
close $file

set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

# Nets whose pins change are routed again
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

# An input port is read behind its input buffer, so that the port's load
# stays release 1.1's
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            return [output_net [$iterm getInst] Y]
        }
    }
    return $net
}

proc source_net {kind name pin} {
    switch $kind {
        old - new - flop { return [output_net [find_inst $name] $pin] }
        port { return [port_net $name] }
        default { error "unknown source $kind $name" }
    }
}

# New registers: the scan twin of each synthesized flop
set new_flops {}
set new_cells {}
foreach row $rows {
    if {[lindex $row 0] ne "flop"} continue
    lassign $row - name kind
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $kind -> drive vt]} {
        error "$name is a $kind, which has no scan twin"
    }
    odb::dbInst_create [block] [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]
    lappend new_flops $name
}

# Copied gates
foreach row $rows {
    if {[lindex $row 0] ne "cell"} continue
    lassign $row - name kind
    set master [[ord::get_db] findMaster $kind]
    if {$master eq "NULL"} {
        error "no master $kind"
    }
    odb::dbInst_create [block] $master $name
    lappend new_cells $name
}
foreach row $rows {
    if {[lindex $row 0] ne "pin"} continue
    lassign $row - name pin kind source source_pin
    set net [source_net $kind $source $source_pin]
    [[find_inst $name] findITerm $pin] connect $net
    touch $net
}

# Changed endpoints take their new cones. A new flop's clock is set below.
set endpoints_moved 0
foreach row $rows {
    if {[lindex $row 0] ne "endpoint"} continue
    lassign $row - cell pin kind source source_pin
    if {$cell eq "port"} {
        error "output port $pin changed, which this stage does not handle"
    }
    if {$pin eq "CLK" && [lsearch -exact $new_flops $cell] >= 0} continue
    set iterm [[find_inst $cell] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [source_net $kind $source $source_pin]
    $iterm connect $net
    touch $net
    incr endpoints_moved
}
puts "eco1: [llength $new_flops] registers and [llength $new_cells] gates copied, $endpoints_moved endpoints reconnected"

# Cells that only the old cones used
# A cell whose outputs drive nothing goes, and then the drivers of its
# inputs if they are left driving nothing. Registers, macros, clock cells
# and physical cells stay.
set removed {}
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master isFiller]} {
        return 0
    }
    if {[regexp {^(TAPCELL|DECAP|ICG)} [$master getName]] || [regexp {^clk} [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

proc sweep {inst} {
    global removed
    if {![removable $inst]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        touch $net
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            global touched
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
    }
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                sweep [$iterm getInst]
            }
        }
    }
}

foreach row $rows {
    if {[lindex $row 0] ne "candidate"} continue
    set inst [[block] findInst [db_name [lindex $row 1]]]
    if {$inst ne "NULL"} {
        sweep $inst
    }
}
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
puts "eco1: [llength $removed] cells of the old cones removed"

# Places: each new cell starts at the mean of the pins it connects to, the
# clock, scan and wide nets aside. It is legalized into a free site, with
# every release 1.1 cell locked, once the new registers have their clocks.
set new_names [concat $new_flops $new_cells]
foreach name $new_names {
    set inst [find_inst $name]
    set box [[block] getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach name $new_names {
        set inst [find_inst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {$pass == 0 && ![dict exists $start_status [$other_inst getName]]} continue
                set location [$other_inst getLocation]
                lappend xs [lindex $location 0]
                lappend ys [lindex $location 1]
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        }
    }
}
foreach name $new_names {
    [find_inst $name] setPlacementStatus PLACED
}

# Clock, scan enable and chain of each new register
# A new register hangs on the clock leaf of the nearest register of its own
# clock (the same clock gate), and takes that register's scan enable. It
# joins the chain after that register. A synchronizer's first stage is never
# followed by anything but its own second stage, as in the stitching stage,
# so a new register goes in after the second stage, and a new second stage
# right after its new first stage.
set synth_clock [dict create]
set file [open $out/eco1_clocks.txt]
while {[gets $file line] >= 0} {
    dict set synth_clock [lindex $line 0] [lindex $line 1]
}
close $file
set roles_new [dict create]
set file [open $out/1_synth.roles]
while {[gets $file line] >= 0} {
    dict set roles_new [lindex $line 1] [lindex $line 0]
}
close $file

# The flop whose SI is fed from a register's QN, through hold buffers
proc chain_successor {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach net $nets {
            if {[llength [$net getBTerms]]} {
                error "[$inst getName] ends a chain"
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $iterm
                }
                if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                    lappend next [[$load findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    error "no chain successor after [$inst getName]"
}

# The synchronizer register whose D a first stage feeds, through at most
# three gates, as the stitching stage finds it
proc second_stage {first} {
    global roles_new
    set nets [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth <= 3} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set role [expr {[dict exists $roles_new [synth_name $inst]] ? [dict get $roles_new [synth_name $inst]] : ""}]
                if {[[$iterm getMTerm] getName] eq "D" && $role eq "czc_sync"} {
                    return $inst
                }
                if {![[$inst getMaster] isSequential]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    error "no second stage found after [$first getName]"
}

# New first stages go in first, each followed by its own second stage
set first_of [dict create]
set firsts {}
set others {}
foreach name $new_flops {
    if {[dict exists $roles_new $name] && [dict get $roles_new $name] eq "czc_sync_first"} {
        lappend firsts $name
        dict set first_of [synth_name [second_stage [find_inst $name]]] $name
    } else {
        lappend others $name
    }
}

set chain_report {}
foreach name [concat $firsts $others] {
    set clock [dict get $synth_clock $name]
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    set sibling ""
    set best ""
    dict for {other other_clock} $synth_clock {
        if {$other_clock ne $clock || [lsearch -exact $new_flops $other] >= 0} continue
        lassign [[find_inst $other] getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set sibling $other
        }
    }
    set inst [find_inst $name]
    set sibling_inst [find_inst $sibling]
    foreach pin {CLK SE} {
        set net [[$sibling_inst findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }

    # place in the chain
    set after $sibling_inst
    if {[dict exists $first_of $name]} {
        set after [find_inst [dict get $first_of $name]]
    }
    while {[dict exists $roles_new [synth_name $after]] && [dict get $roles_new [synth_name $after]] eq "czc_sync_first"
           && [lsearch -exact $new_flops [synth_name $after]] < 0} {
        set after [[chain_successor $after] getInst]
    }
    set successor [chain_successor $after]
    set scan_net [$successor getNet]
    [$inst findITerm SI] connect $scan_net
    $successor disconnect
    $successor connect [output_net $inst QN]
    touch $scan_net
    touch [output_net $inst QN]
    lappend chain_report "$name after [$after getName], before [[$successor getInst] getName], clock [[[$inst findITerm CLK] getNet] getName]"
}

remove_fillers
set locked {}
foreach inst [[block] getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
}

# Chains as built, in the stitching stage's report form, for the scan
# shift simulation. Each chain is followed from its scan_in port, through
# hold buffers, to its scan_out port.
proc chain_load {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    return [list port $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $load]
                }
                if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                    lappend next [[$load findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    error "chain lost after net [$net getName]"
}

set base_chains [dict create]
set file [open $base/reports/scan_chains.txt]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) } $line -> index clock]} {
        dict set base_chains $index $clock
    }
}
close $file
set file [open $out/reports/scan_chains.txt w]
dict for {index clock} $base_chains {
    set order {}
    set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
        lassign [chain_load $net] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                error "chain $index ends at [$object getName]"
            }
            break
        }
        lappend order $object
        set net [[$object findITerm QN] getNet]
    }
    set length 0
    set crossings 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        set from [[lindex $order [expr {$i - 1}]] getLocation]
        set to [[lindex $order $i] getLocation]
        incr length [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
        if {[[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet] ne [[[lindex $order $i] findITerm CLK] getNet]} {
            incr crossings
        }
    }
    puts $file [format "chain %d %s %d flops, %.0f um of links, %d links between clock gates" $index $clock [llength $order] [microns $length] $crossings]
}
close $file

# Every net of a new cell is routed again
foreach name $new_names {
    foreach iterm [[find_inst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            touch [$iterm getNet]
        }
    }
}
set rerouted {}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $out/reports/eco1_congestion.rpt
global_connect

# Report of the change
set file [open $out/reports/eco1_changes.txt w]
puts $file "registers added [llength $new_flops]"
foreach name $new_flops {
    set inst [find_inst $name]
    puts $file "  register $name [[$inst getMaster] getName] at [lmap value [$inst getLocation] {format %.3f [microns $value]}]"
}
puts $file "gates added [llength $new_cells]"
foreach name $new_cells {
    set inst [find_inst $name]
    puts $file "  gate $name [[$inst getMaster] getName] at [lmap value [$inst getLocation] {format %.3f [microns $value]}]"
}
puts $file "cells removed [llength $removed]"
foreach item $removed {
    puts $file "  removed [lindex $item 0] [lindex $item 1]"
}
puts $file "chain insertions [llength $chain_report]"
foreach line $chain_report {
    puts $file "  $line"
}
puts $file "nets routed again [llength $rerouted]"
foreach name [lsort $rerouted] {
    puts $file "  net $name"
}
close $file
set file [open $out/reports/eco1_cells.txt w]
foreach name $new_names {
    puts $file [[find_inst $name] getName]
}
close $file
puts "eco1: [llength $removed] removed, [llength $rerouted] nets to route again"
write_db $out/eco1_placed.odb

# Detailed route. Nets that still have their wires keep them.
# The router can stop on a pin without an access point (DRT-1231) on a net
# that kept its wire, where the kept wires of its neighbours now cover every
# access point it had. That net's wire is taken up too and the route runs
# again, up to three times.
proc route {name} {
    global out touched
    for {set attempt 1} {1} {incr attempt} {
        set command [list detailed_route \
            -output_drc $out/reports/${name}_drc.rpt \
            -drc_report_iter_step 5 \
            -verbose 1]
        set failed [catch {tee -variable text $command} message]
        if {!$failed} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 4} {
            error "detailed route: $message"
        }
        foreach {- pin} $pins {
            set at [string last / $pin]
            set inst [[block] findInst [string range $pin 0 [expr {$at - 1}]]]
            set net [[$inst findITerm [string range $pin [expr {$at + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set touched [$net getName] $net
            puts "eco1: $pin has no access point; net [$net getName] is routed again"
        }
    }
    if {![design_is_routed]} {
        error "some nets are not routed"
    }
}
route eco1_route

# Extracted timing of the routed change, from a session of its own
proc extracted_timing {name} {
    global out
    write_db $out/$name.odb
    exec env CZC_STAGE=extract CZC_EXTRACT_ODB=$out/$name.odb CZC_EXTRACT_SPEF=$out/$name.spef \
        openroad -no_init -exit -threads $::env(CZC_THREADS) $::env(CZC_FLOW)/extract.tcl \
        > $out/logs/$name.extract.log 2>@1
    read_spef -corner ss $out/$name.spef
    read_spef -corner ff $out/$name.spef
    read_constraints
    report_timing_summary $name
    report_hold
}
extracted_timing eco1_routed

# Repair, only where the change left a miss
# Release 1.1's paths all have positive slack on the same extraction, so the
# resizer finds nothing to do outside the changed nets unless the reroute
# moved a neighbour. Each new or resized cell's nets are routed again.
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
puts [format "eco1: routed setup %.1f ps, hold %.1f ps" [sta::time_sta_ui $worst_setup] [sta::time_sta_ui $worst_hold]]
if {$worst_setup < 0 || $worst_hold < 0} {
    set masters_before [dict create]
    foreach inst [[block] getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    if {$worst_setup < 0} {
        repair_timing -setup -setup_margin 0
    }
    if {$worst_hold < 0} {
        repair_timing -hold -hold_margin 2
    }
    set repaired {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            lappend repaired $inst
        }
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repaired $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    check_placement -verbose
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set repair_nets [dict create]
    foreach inst $repaired {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set repair_nets [$net getName] $net
            }
        }
    }
    dict for {name net} $repair_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched $name $net
    }
    global_route -end_incremental -congestion_report_file $out/reports/eco1_repair_congestion.rpt
    global_connect
    set file [open $out/reports/eco1_changes.txt a]
    puts $file "repair cells [llength $repaired]"
    foreach inst $repaired {
        puts $file "  repair [$inst getName] [[$inst getMaster] getName]"
    }
    puts $file "nets routed again for the repair [dict size $repair_nets]"
    close $file
    set file [open $out/reports/eco1_cells.txt a]
    foreach inst $repaired {
        puts $file [$inst getName]
    }
    close $file
    puts "eco1: [llength $repaired] cells new or resized by the repair"
    route eco1_repair_route
}
check_antennas -report_file $out/reports/eco1_antennas.txt

set file [open $out/reports/eco1_rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $file $name
}
close $file
puts "eco1: [dict size $touched] nets routed again in all"

# Fill, the final database and DEF, the netlist, then extracted timing, as
# the final stage writes them
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
set stage 6_final
source $::env(CZC_FLOW)/report_cells.tcl

set clashes {}
foreach net [[block] getNets] {
    if {[[block] findInst [$net getName]] ne "NULL"} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes]} {
    error "[llength $clashes] nets named like instances: [lrange $clashes 0 9]"
}

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner ss $out/6_final.spef
read_spef -corner ff $out/6_final.spef
read_constraints
report_timing_summary 6_final
report_hold
