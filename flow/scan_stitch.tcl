# Scan stitching by location: seven chains on clk, one on hclk
source $::env(CZC_FLOW)/common.tcl
load_stage 3_2_spares

set chains_per_clock {clk 7 hclk 1}
set first_chain {clk 0 hclk 7}

# Clock source of a register, traced back through buffers and clock gates
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^ICG} $master]} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set port [clock_port [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_of_net($net) $port
    return $port
}

# Registers by clock; the synchronizers' first stages may not end a chain
set roles [read_roles]
set first_stage [dict create]
foreach name [dict get $roles czc_sync_first] {
    dict set first_stage $name 1
}
set sync_stage [dict create]
foreach name [dict get $roles czc_sync] {
    if {![dict exists $first_stage $name]} {
        dict set sync_stage $name 1
    }
}
set registers [dict create clk {} hclk {}]
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $registers $clock]} {
        error "[$inst getName] is clocked from '$clock'"
    }
    dict lappend registers $clock [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[[$inst findITerm CLK] getNet] getName]]
}

# Each clock's registers are cut into vertical stripes of equal count, one
# stripe a chain. A chain climbs the west half of a group and comes back
# down the east half, so that it starts and ends near the south edge. Each
# half is walked in bands ten rows high, east and west by turns, to keep
# the links short.
proc walk_bands {registers upward} {
    set band [dbu 2.7]
    set bands [dict create]
    foreach entry $registers {
        dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
    }
    set order {}
    set eastward 1
    foreach key [lsort -integer {*}[expr {$upward ? {} : {-decreasing}}] [dict keys $bands]] {
        set sorted [lsort -integer {*}[expr {$eastward ? {} : {-decreasing}}] -index 1 [dict get $bands $key]]
        lappend order {*}[lmap entry $sorted {lindex $entry 0}]
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc serpentine {registers} {
    set by_x [lsort -integer -index 1 $registers]
    set half [expr {[llength $by_x] / 2}]
    return [concat [walk_bands [lrange $by_x 0 [expr {$half - 1}]] 1] [walk_bands [lrange $by_x $half end] 0]]
}

# Within a stripe, the registers of one clock gate (or of the ungated root)
# are linked before the next gate's, groups from west to east by their mean
# x. A link between two gates' registers crosses two branches of the tree,
# and the hold buffers on such links were most of the cell growth after
# placement in run signoff 4 (7,141 cells on 4,171 links).
proc serpentine_by_gate {registers} {
    set groups [dict create]
    foreach entry $registers {
        dict lappend groups [lindex $entry 3] $entry
    }
    set keyed {}
    dict for {net entries} $groups {
        set sum 0
        foreach entry $entries {
            incr sum [lindex $entry 1]
        }
        lappend keyed [list [expr {$sum / [llength $entries]}] $net]
    }
    set order {}
    foreach key [lsort -integer -index 0 $keyed] {
        lappend order {*}[serpentine [dict get $groups [lindex $key 1]]]
    }
    return $order
}

# The synchronizer register whose D a first stage feeds, through at most
# three gates (its reset or an inverter)
proc second_stage {first} {
    global sync_stage
    set nets [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth <= 3} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "D" && [dict exists $sync_stage [$inst getName]]} {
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
    return ""
}

# A net left without loads goes, with its driver if that is a tie or buffer
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
    }
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dangling $input
        }
    }
    odb::dbNet_destroy $net
}

proc connect_chain {index order} {
    set scan_in [[block] findBTerm "scan_in\[$index\]"]
    set scan_out [[block] findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # the RTL ties the scan outputs low; the ties go with the old nets
    set old [$scan_out getNet]
    $scan_out disconnect

    # A tie net that keeps other loads would still carry the port's name, and
    # write_verilog would then join it to the chain's output by that name.
    if {[$old getName] eq [$scan_out getName]} {
        $old rename "[$old getName]_tie"
    }
    remove_dangling $old
    $scan_out connect $net
}

set chains {}
set clocks {}
dict for {clock count} $chains_per_clock {
    set all [lsort -integer -index 1 [dict get $registers $clock]]
    set size [expr {int(ceil([llength $all] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $all [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        dict set chains [expr {[dict get $first_chain $clock] + $chain}] [serpentine_by_gate $stripe]
        dict set clocks [expr {[dict get $first_chain $clock] + $chain}] $clock
    }
}

# Each synchronizer's first stage is followed by its own second stage, so
# that no chain ends on it and its output feeds no other register
dict for {name _} $first_stage {
    set first [[block] findInst $name]
    set second [second_stage $first]
    if {$second eq ""} {
        error "no second stage found after $name"
    }
    dict for {index order} $chains {
        dict set chains $index [lsearch -all -inline -not -exact $order $second]
    }
    dict for {index order} $chains {
        set at [lsearch -exact $order $first]
        if {$at >= 0} {
            dict set chains $index [linsert $order [expr {$at + 1}] $second]
        }
    }
}

set file [open $out/reports/scan_chains.txt w]
dict for {index order} $chains {
    connect_chain $index $order
    set length 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        set from [[lindex $order [expr {$i - 1}]] getLocation]
        set to [[lindex $order $i] getLocation]
        incr length [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    }
    set crossings 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        if {[[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet] ne [[[lindex $order $i] findITerm CLK] getNet]} {
            incr crossings
        }
    }
    puts $file [format "chain %d %s %d flops, %.0f um of links, %d links between clock gates" $index [dict get $clocks $index] [llength $order] [microns $length] $crossings]
}
close $file

global_connect
estimate_parasitics -placement
report_timing_summary 3_3_stitch

save_stage
