# Spare modules, placed by unit and clock after global placement
source $::env(CZC_FLOW)/common.tcl
load_stage 3_1_global

set registers_per_module 300
set module_cells {
    flop0 SDFHx1 flop1 SDFHx1 inv0 INVx2 inv1 INVx2 nand0 NAND2x1 nand1 NAND2x1
    nor0 NOR2x1 nor1 NOR2x1 ao21 AO21x1 ao22 AO22x1 xor XOR2x1 buf BUFx4f
    low TIELOx1 high TIEHIx1
}

# Clock port of a register, through clock gates
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            return [clock_port [[$inst findITerm CLK] getNet]]
        }
    }
    return ""
}

# Groups: a unit's registers by clock, and the top level's by clock. The
# reset synchronizer stays out.
set roles [read_roles]
set groups [dict create]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk hclk}} {
        error "$name is clocked from '$clock'"
    }
    set unit [expr {[regexp {^(u_[a-z_]+)\.} $name -> unit] ? $unit : "top"}]
    set box [$inst getBBox]
    dict lappend groups "$unit $clock" [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$inst findITerm CLK] getNet]]
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# k-medians on Manhattan distance, started from equal shares along the
# group's longer side
proc cluster_centres {points count} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set xs_sorted [lsort -integer $xs]
    set ys_sorted [lsort -integer $ys]
    set axis [expr {[lindex $xs_sorted end] - [lindex $xs_sorted 0] >= [lindex $ys_sorted end] - [lindex $ys_sorted 0] ? 0 : 1}]
    set ordered [lsort -integer -index $axis $points]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lindex $ordered [expr {int(($i + 0.5) * [llength $ordered] / $count)}]]
    }
    for {set round 0} {$round < 30} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            set best 0
            set best_distance -1
            for {set i 0} {$i < $count} {incr i} {
                set centre [lindex $centres $i]
                set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            lset members $best [linsert [lindex $members $best] end $point]
        }
        set moved {}
        for {set i 0} {$i < $count} {incr i} {
            set group [lindex $members $i]
            if {[llength $group]} {
                lappend moved [list [median [lmap point $group {lindex $point 0}]] [median [lmap point $group {lindex $point 1}]]]
            } else {
                lappend moved [lindex $centres $i]
            }
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    return $centres
}

# Module sites: the centre snapped to a row, moved out of any SRAM with its
# halo. The flops go on that row and the gates on the row above it, from
# the centre east; detailed placement legalizes them.
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set core [[block] getCoreArea]
set halo [dbu 2.0]
proc free_site {x y} {
    global core halo row_height site_width
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo - 2 * $row_height} {
            set y [expr {[$box yMin] - $halo - 2 * $row_height}]
        }
    }
    set x [expr {max([$core xMin], min($x, [$core xMax] - [dbu 8.0]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - 2 * $row_height))}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    return [list $x $y]
}

set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]
set report [open $out/reports/spares.txt w]
set number 0
set untouchable {}
set cells 0
set area 0.0
foreach key [lsort [dict keys $groups]] {
    lassign $key unit clock
    set points [dict get $groups $key]
    set count [expr {max(2, int(ceil([llength $points] / double($registers_per_module))))}]
    foreach centre [cluster_centres $points $count] {
        set module [format "spare_%02d" $number]
        lassign [free_site {*}$centre] x y

        # The flops are sinks of the ungated root. On a gated net a spare
        # flop's next state depends on its own state, and the equivalence
        # check left 28 such flops undecided (run spares 2).
        set clock_net [[[block] findBTerm $clock] getNet]

        set tie [odb::dbNet_create [block] ${module}_tie]
        set flop_x $x
        set gate_x $x
        foreach {kind master_name} $module_cells {
            set master [$db findMaster ${master_name}_ASAP7_75t_L]
            set inst [odb::dbInst_create [block] $master ${module}_$kind]
            if {[string match flop* $kind]} {
                $inst setLocation $flop_x $y
                incr flop_x [$master getWidth]
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm D] connect $tie
                [$inst findITerm QN] connect [odb::dbNet_create [block] ${module}_${kind}_qn]
            } else {
                $inst setLocation $gate_x [expr {$y + $row_height}]
                incr gate_x [$master getWidth]
                if {$kind eq "low"} {
                    [$inst findITerm L] connect $tie
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie
                    }
                }
                lappend untouchable $inst
            }
            $inst setPlacementStatus PLACED
            incr cells
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        $tie setDoNotTouch 1
        puts $report [format "%s %-16s %-4s %4d registers, centre %7.2f %7.2f, placed %7.2f %7.2f, clock net %s" $module $unit $clock \
            [llength $points] [microns [lindex $centre 0]] [microns [lindex $centre 1]] [microns $x] [microns $y] [$clock_net getName]]
        incr number
    }
}
puts $report [format "modules %d, cells %d, area %.2f um2" $number $cells $area]
close $report
puts [format "spares: %d modules, %d cells, %.2f um2" $number $cells $area]

# Supply pins first, since a dont_touch cell takes no new connection
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}
save_stage
