# ECO 3 in metal on release 1.4's final database, from the connection table
source $::env(CZC_FLOW)/common.tcl
source $::env(CZC_FLOW)/clocks.tcl
set ::clock_tree_built 1
set base $::env(CZC_ECO_BASE)
set table_file $::env(CZC_ECO_TABLE)
set started [clock seconds]

# The ECO's own constraints, from the patched copy, with the flow's hold
# check on rst_n as in common.tcl
set sdc_folder $::env(CZC_SDC)
proc read_constraints {} {
    global sdc_folder
    read_sdc $sdc_folder/czc_func.sdc
    unset_path_exceptions -hold -from [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
}

read_db $base/6_final.odb
read_timing
set_wire_parasitics
read_constraints

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# Release 1.4's cells and nets
set start_cells [dict create]
foreach inst [[block] getInsts] {
    lassign [$inst getLocation] x y
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [[block] getNets] {
    dict set start_nets [$net getName] 1
}

# Every cell of release 1.4, fill included, stays as it is. The check runs
# before the route and again on the final database.
proc check_cells {} {
    global start_cells
    set added {}
    set removed {}
    set moved {}
    set resized {}
    set fill 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isFiller]} {
            incr fill
        }
        if {![dict exists $start_cells $name]} {
            lappend added $name
            continue
        }
        lassign [dict get $start_cells $name] master x y orient status
        lassign [$inst getLocation] now_x now_y
        if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
            lappend moved $name
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $name
        }
    }
    dict for {name -} $start_cells {
        if {[[block] findInst $name] eq "NULL"} {
            lappend removed $name
        }
    }
    puts "eco3: cells added [llength $added], removed [llength $removed], moved [llength $moved], resized [llength $resized], fill $fill"
    if {[llength $added] || [llength $removed] || [llength $moved] || [llength $resized]} {
        error "a metal change must leave every cell as it is: added [lrange $added 0 4],\
 removed [lrange $removed 0 4], moved [lrange $moved 0 4], resized [lrange $resized 0 4]"
    }
    return [dict create "cells added" 0 "cells removed" 0 "cells moved" 0 "cells resized" 0 "fill cells" $fill]
}

# Connection table
set rows {}
set file [open $table_file]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 4} {
        error "$table_file: expected instance, pin, net and driver in '$line'"
    }
    lappend rows $fields
}
close $file
if {![llength $rows]} {
    error "$table_file holds no connection"
}

# Spares that the change uses: every spare named as a load or a driver, and
# the tie cell of each module whose tie net takes a pin
set used [dict create]
foreach row $rows {
    lassign $row name pin net_name driver
    foreach cell [list $name [lindex [split $driver /] 0]] {
        if {[string match spare_* $cell]} {
            dict set used $cell [find_inst $cell]
        }
    }
    if {[regexp {^(spare_[0-9]+)_tie$} $net_name -> module]} {
        set low [find_inst ${module}_low]

        # CZC_ECO_FAULT=tie takes the tie cell off its net, and the stage must then stop
        if {[info exists ::env(CZC_ECO_FAULT)] && $::env(CZC_ECO_FAULT) eq "tie"} {
            $low setDoNotTouch 0
            [[block] findNet $net_name] setDoNotTouch 0
            [find_iterm $low L] disconnect
        }
        if {$driver ne "-" || [string match spare_* $name]} {
            error "$name/$pin: only a pin outside the spares may be moved onto $net_name"
        }
        if {![string match TIELO* [[$low getMaster] getName]] || [[find_iterm $low L] getNet] ne [[block] findNet $net_name]} {
            error "$net_name is not driven by a TIELO cell ${module}_low"
        }
        dict set used ${module}_low $low
    }
}

# The used spares and their tie nets are dont_touch. The mark is taken off
# for the edit and put back after it, as the floorplan check expects.
set marked_insts {}
set marked_nets {}
dict for {name inst} $used {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend marked_insts $inst
    }
    set tie [[block] findNet [regsub {_[a-z0-9]+$} $name _tie]]
    if {$tie ne "NULL" && [$tie isDoNotTouch] && [lsearch -exact $marked_nets $tie] < 0} {
        $tie setDoNotTouch 0
        lappend marked_nets $tie
    }
}

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

# Connections
set new_nets {}
set repointed {}
set downstream [dict create]
foreach row $rows {
    lassign $row name pin net_name driver
    set inst [find_inst $name]
    set iterm [find_iterm $inst $pin]
    if {![$iterm isInputSignal]} {
        error "$name/$pin is not an input"
    }

    set net [[block] findNet $net_name]
    if {$driver eq "-"} {
        if {![dict exists $start_nets $net_name]} {
            error "$name/$pin: net $net_name is not in release 1.4"
        }
    } else {
        if {[dict exists $start_nets $net_name]} {
            error "$name/$pin: new net $net_name is already in release 1.4"
        }
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] $net_name]
            lappend new_nets $net
        }
        lassign [split $driver /] driver_name driver_pin
        set output [find_iterm [find_inst $driver_name] $driver_pin]
        if {![$output isOutputSignal]} {
            error "$driver is not an output"
        }
        if {[$output getNet] eq "NULL"} {
            $output connect $net
        } elseif {[$output getNet] ne $net} {
            error "$driver already drives [[$output getNet] getName]"
        }
    }

    # A spare input leaves its module's tie net; any other pin is re-pointed
    set old [$iterm getNet]
    if {[dict exists $used $name]} {
        set tie [regsub {_[a-z0-9]+$} $name _tie]
        if {$old eq "NULL" || [$old getName] ne $tie} {
            error "$name/$pin is not on $tie"
        }
    } else {
        lappend repointed "$name/$pin from [$old getName] to $net_name"
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                dict set downstream [[$output getNet] getName] 1
            }
        }
    }
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
}

foreach inst $marked_insts {
    $inst setDoNotTouch 1
}
foreach net $marked_nets {
    $net setDoNotTouch 1
}

# Every touched net keeps one driver and a load
foreach net [dict values $touched] {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "[$net getName] has $drivers drivers and $loads loads"
    }
}
puts "eco3: [llength $rows] pins connected, [llength $new_nets] new nets, [dict size $used] spares used, [llength $repointed] pins re-pointed"

# CZC_ECO_FAULT=move moves one used spare by a site, and the stage must then stop
if {[info exists ::env(CZC_ECO_FAULT)] && $::env(CZC_ECO_FAULT) eq "move"} {
    set inst [lindex [dict values $used] 0]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [[[lindex [[block] getRows] 0] getSite] getWidth]}] $y
}
check_cells

# Global route of the touched nets
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $out/reports/eco3_congestion.rpt
global_connect
write_db $out/eco3_connected.odb

# Detailed route. Nets that still have their wires keep them.
# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched, where the kept wires of its neighbours now cover every
# access point it had. That net's wire is taken up too and the route runs
# again, up to three times.
set route_started [clock seconds]
for {set attempt 1} {1} {incr attempt} {
    set command [list detailed_route \
        -output_drc $out/reports/eco3_drc.rpt \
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
        set inst [find_inst [string range $pin 0 [expr {$at - 1}]]]
        set net [[find_iterm $inst [string range $pin [expr {$at + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        touch $net
        puts "eco3: $pin has no access point; net [$net getName] is routed again"
    }
}
if {![design_is_routed]} {
    error "some nets are not routed"
}
set route_seconds [expr {[clock seconds] - $route_started}]
check_antennas -report_file $out/reports/eco3_antennas.txt
global_connect

# Wire of each touched net by layer, and vias by cut layer
proc wire_by_layer {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [[$shape getVia] getTechVia]
                }
                dict incr lengths "V[string range [[$via getBottomLayer] getName] 1 end]"
            } else {
                dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
            }
        }
    }
    return $lengths
}

set layers_used [dict create]
set file [open $out/reports/eco3_changes.txt w]
dict for {kind count} [check_cells] {
    puts $file "$kind $count"
}
puts $file "spares used [dict size $used]: [lsort [dict keys $used]]"
puts $file "pins re-pointed [llength $repointed]"
foreach line $repointed {
    puts $file "  $line"
}
puts $file "nets routed again [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    set lengths [wire_by_layer [dict get $touched $name]]
    set total 0.0
    set parts {}
    foreach layer [lsort [dict keys $lengths]] {
        dict set layers_used $layer 1
        if {[string match M* $layer]} {
            set length [microns [dict get $lengths $layer]]
            set total [expr {$total + $length}]
            lappend parts [format "%s %.2f" $layer $length]
        } else {
            lappend parts "$layer [dict get $lengths $layer]"
        }
    }
    set kind [expr {[dict exists $start_nets $name] ? "release 1.4" : "new"}]
    puts $file [format "  %-28s %-11s %8.2f um  %s" $name $kind $total [join $parts ", "]]
}
puts $file "layers [lsort [dict keys $layers_used]]"
puts $file "detailed route ${route_seconds} s"
close $file

# Spares in use: ECO 2's and this change's, for the floorplan check, and
# this change's alone, for the layout picture
set file [open $base/spares_used.txt]
set in_use [lsearch -all -inline -not -exact [split [read $file] \n] ""]
close $file
set file [open $out/spares_used.txt w]
puts $file [join [lsort -unique [concat $in_use [dict keys $used]]] \n]
close $file
set file [open $out/spares_used_eco3.txt w]
puts $file [join [lsort [dict keys $used]] \n]
close $file

puts "eco3: [dict size $touched] nets routed again on [lsort [dict keys $layers_used]], detailed route ${route_seconds} s"

# The final database, DEF and netlist, as the final stage writes them, with
# no net named like an instance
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

# Extracted parasitics, from a session of its own
exec env CZC_STAGE=extract CZC_EXTRACT_ODB=$out/6_final.odb CZC_EXTRACT_SPEF=$out/6_final.spef \
    openroad -no_init -exit -threads $::env(CZC_THREADS) $::env(CZC_FLOW)/extract.tcl \
    > $out/logs/6_final.extract.log 2>@1
read_spef -corner ss $out/6_final.spef
read_spef -corner ff $out/6_final.spef
read_constraints
report_timing_summary 6_final
report_hold

# Setup at SS and hold at SS and FF through each new net, and through the
# output of each gate whose input was re-pointed
set file [open $out/reports/eco3_paths.txt w]
foreach name [concat [lsort [lmap net $new_nets {$net getName}]] [lsort [dict keys $downstream]]] {
    set figures {}
    foreach {delay corner} {max ss min ss min ff} {
        set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $delay -scenes $corner -group_path_count 1] 0]
        if {$path eq ""} {
            lappend figures "unconstrained"
            continue
        }
        lappend figures [format "%+.1f ps at %s" [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    }
    puts [format "eco3 path %-26s setup ss %s, hold ss %s, hold ff %s" $name {*}$figures]
    puts $file [format "%-26s setup ss %s\n%-26s hold ss  %s\n%-26s hold ff  %s" $name [lindex $figures 0] "" [lindex $figures 1] "" [lindex $figures 2]]
    foreach delay {max min} {
        report_checks -through [get_nets $name] -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} >> $out/reports/eco3_paths_full.txt
    }
}
close $file
puts "eco3: stage took [expr {[clock seconds] - $started}] s"
