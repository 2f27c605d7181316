# scan_en tree
# Repair left scan_en as a chain of buffers about 25 deep. It is taken down
# to the port buffer and rebuilt as a tree by count: the loads are halved
# along the longer side of their box until each group has at most 20, and
# each group gets a buffer at its center; the buffers are grouped the same
# way, eight to a group, level by level, until eight or fewer are left for
# the port buffer. Route 2 built the tree by squares of 12 and 48 um instead:
# dense register banks put up to 40 loads on one leaf, and the port buffer
# drove 17 branches over the whole core, so the branch inputs saw 1.14 ns of
# slew. Long wires between levels are then left to repair_design, with
# scan_en released from its constant for that step.
proc fanout_loads {root} {
    set loads {}
    set buffers {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set inst [$pin getInst]
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    lappend loads $pin
                }
            }
        }
        set nets $next
    }
    return [list $loads $buffers]
}

proc pin_center {pin} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most limit pins, by halving along the longer side of their box
proc bisect {entries limit} {
    if {[llength $entries] <= $limit} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

# One buffer for each group of at most limit pins; returns the buffers' inputs
proc buffer_groups {loads limit cell prefix} {
    set entries [lmap pin $loads {concat [list $pin] [pin_center $pin]}]
    set inputs {}
    set index 0
    foreach group [bisect $entries $limit] {
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        set buffer [odb::dbInst_create [block] [master $cell] ${prefix}_$index]
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set net [new_net ${prefix}_$index]
        [$buffer findITerm Y] connect $net
        foreach entry $group {
            set pin [lindex $entry 0]
            $pin disconnect
            $pin connect $net
        }
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}

set port_net [[[block] findBTerm scan_en] getNet]
set port_buffer [[lindex [lmap pin [$port_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getInst]
$port_buffer swapMaster [master BUFx16f_ASAP7_75t_L]
set scan_root [[$port_buffer findITerm Y] getNet]
lassign [fanout_loads $scan_root] scan_loads scan_buffers
foreach inst $scan_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach pin [$net getITerms] {
        $pin disconnect
    }
    odb::dbNet_destroy $net
}
set inputs [buffer_groups $scan_loads 20 BUFx4f_ASAP7_75t_L scan_en_leaf]
set counts [llength $inputs]
set level 0
while {[llength $inputs] > 8} {
    set inputs [buffer_groups $inputs 8 [expr {$level ? "BUFx16f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}] scan_en_level${level}]
    lappend counts [llength $inputs]
    incr level
}
foreach pin $inputs {
    $pin connect $scan_root
}
puts "scan_en tree: [llength $scan_buffers] buffers replaced by [join [lreverse $counts] { + }] buffers over [llength $scan_loads] loads"
global_connect
detailed_placement
estimate_parasitics -placement

# Repeaters on the tree's long wires. scan_en and scan_mode are constant in
# the functional constraints, which would hide their nets from repair; they
# are released for this step only, with no setup check, as in the placement
# stage.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -setup -from [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 10
set ::clock_tree_built 1
read_constraints
