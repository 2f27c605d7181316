# scan_en tree
# Repair left scan_en as a chain of buffers about 25 deep. It is taken down
# to the port buffer and rebuilt as a tree by count: the loads are split
# along the longer side of their box into groups of at most 80 loads and
# 40 um of box half-perimeter, each with a BUFx8 at its center, and the
# buffers are grouped the same way, 12 to a group and then 6, until six or
# fewer are left for the port buffer. An 80-load group gives about 160 ps of
# slew at SS, half the kit's limit. Long wires between levels are then left
# to repair_design, with scan_en released from its constant for that step.
#
# Each split is made in proportion to the groups that each side needs.
# Halving until a group fitted, as release 1.0 did with groups of 20, gave
# 962 leaves of about 11 loads.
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

# Groups of at most limit pins and at most span (dbu) of box half-perimeter,
# as few as will hold them, by splitting along the longer side of their box
# in proportion to the groups on each side
proc bisect {entries limit span} {
    set count [llength $entries]
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set groups [expr {max(($count + $limit - 1) / $limit, $width + $height > $span ? 2 : 1)}]
    if {$groups <= 1 || $count < 2} {
        return [list $entries]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
    set split [expr {($count * ($groups / 2) + $groups / 2) / $groups}]
    return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $limit $span] [bisect [lrange $sorted $split end] $limit $span]]
}

# One buffer for each group; returns the buffers' inputs
proc buffer_groups {loads limit span cell prefix} {
    set entries [lmap pin $loads {concat [list $pin] [pin_center $pin]}]
    set inputs {}
    set index 0
    foreach group [bisect $entries $limit $span] {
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
# The 40 um bound splits groups in sparse register areas, whose wire
# resistance would otherwise add up to 60 ps to the slew.
set inputs [buffer_groups $scan_loads 80 [dbu 40] BUFx8_ASAP7_75t_L scan_en_leaf]
set counts [llength $inputs]
set level 0
while {[llength $inputs] > 6} {
    if {$level == 0} {
        set inputs [buffer_groups $inputs 12 [dbu 1000] BUFx8_ASAP7_75t_L scan_en_level0]
    } else {
        set inputs [buffer_groups $inputs 6 [dbu 1000] BUFx16f_ASAP7_75t_L scan_en_level$level]
    }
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
