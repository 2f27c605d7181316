# Clock trees: the clk trunk along the south strip and a tree below it,
# hclk's own tree, SRAM clocks hung on the register tree, the scan_en tree
source $::env(CZC_FLOW)/common.tcl
source $::env(CZC_FLOW)/clocks.tcl
load_stage 3_4_detail
estimate_parasitics -placement

set site [[lindex [[block] getRows] 0] getSite]
set site_width [$site getWidth]
set core [[block] getCoreArea]

# Places a new cell on the nearest row and site, fixed there
proc place_fixed {inst x y} {
    global site_width core
    set best ""
    foreach row [[block] getRows] {
        set distance [expr {abs([lindex [$row getOrigin] 1] - [dbu $y])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    set row [lindex $best 1]
    set column [expr {round(([dbu $x] - [$core xMin]) / double($site_width))}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$core xMin] + $column * $site_width}] [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
}

# A new net takes the name of the cell that drives it, with a suffix: SPEF
# names a net's inner nodes NET:N, which reads as a pin of an instance of the
# same name, and the net would then go unannotated.
proc new_net {driver {type SIGNAL}} {
    set net [odb::dbNet_create [block] ${driver}_out]
    $net setSigType $type
    return $net
}

proc master {name} {
    return [[ord::get_db] findMaster $name]
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers. They come off the clock here and are hung
# on the register tree once it is built.
set sram_clocks {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin
        $pin disconnect
    }
}

# Clock gates in SLVT, of the same size
foreach inst [[block] getInsts] {
    if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> cell]} {
        $inst swapMaster [master ${cell}_ASAP7_75t_SL]
    }
}

# clk trunk
# Two SLVT buffers: one beside the clock pin at the southwest corner, one in
# the middle of the core at mid height of the south strip, with a double
# width wire between them. Everything else on clk hangs on the second one's
# net. Two stages were 13 ps quicker than four, since the wire's delay is
# small against a buffer's.
set trunk_y 18.0
set center_x [expr {[microns [$core xMin]] + [microns [$core dx]] / 2}]
set trunk [list [list BUFx24_ASAP7_75t_SL 4.0] [list BUFx24_ASAP7_75t_SL $center_x]]
set clock_net [[[block] findBTerm clk] getNet]
set clock_sinks [lmap pin [$clock_net getITerms] {set pin}]
set trunk_nets [list $clock_net]
set net $clock_net
set index 0
foreach entry $trunk {
    lassign $entry cell x
    set buffer [odb::dbInst_create [block] [master $cell] clk_trunk_$index]
    place_fixed $buffer $x $trunk_y
    [$buffer findITerm A] connect $net
    set net [new_net clk_trunk_$index CLOCK]
    [$buffer findITerm Y] connect $net
    lappend trunk_nets $net
    incr index
}
foreach pin $clock_sinks {
    $pin disconnect
    $pin connect $net
}
set tap_net $net
global_connect

# Double spacing on M5 to M7 for the trunk, which the routing stages keep on
# M5 to M7 with every clock net that drives no register. The gate drivers' and
# SRAM drivers' long wires below get the same rule. The wires keep their
# single width: a double-width jog across a layer's direction breaks the
# kit's rule against even multiples of the minimum width (run signoff 7 had
# two M7 markers at the trunk), and the extraction gave the wide M6 wires no
# lower resistance.
create_ndr -name clock_trunk -spacing {M5 *2 M6 *2 M7 *2}
foreach net [lrange $trunk_nets 1 end] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Register roots
# Each clock's ungated registers move behind a root buffer of their own, and
# the builder builds a tree below each root and each clock gate. The
# branches are balanced by hand further down. Left to itself, the builder
# reaches the gates through a tree of its own and pads every branch to its
# slowest, which was 60 ps later at the mean and 70 ps at the latest
# register.
proc is_gate {inst} {
    return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc register_root {net name x y} {
    set buffer [odb::dbInst_create [block] [master BUFx16f_ASAP7_75t_SL] $name]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    set root [new_net $name CLOCK]
    foreach pin [lmap pin [$net getITerms] {set pin}] {
        if {[$pin isInputSignal] && ![is_gate [$pin getInst]]} {
            $pin disconnect
            $pin connect $root
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $root
    return $root
}

proc gates_on {net} {
    return [lmap pin [$net getITerms] {expr {[$pin isInputSignal] && [is_gate [$pin getInst]] ? [$pin getInst] : [continue]}}]
}

proc center_of {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [microns [$box xMin]]}]
        set sum_y [expr {$sum_y + [microns [$box yMin]]}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set clock_gates [gates_on $tap_net]
set register_roots [list [register_root $tap_net clk_registers $center_x $trunk_y]]

# hclk gets a buffer beside its pin, ahead of the gates and the root
set fabric_port [[block] findBTerm hclk]
set fabric_pin [lindex [$fabric_port getBPins] 0]
set fabric_net [$fabric_port getNet]
set fabric_sinks [lmap pin [$fabric_net getITerms] {set pin}]
set fabric_buffer [odb::dbInst_create [block] [master BUFx16f_ASAP7_75t_SL] hclk_port]
place_fixed $fabric_buffer [microns [[$fabric_pin getBBox] xMin]] [expr {[microns [[$fabric_pin getBBox] yMin]] - 2.0}]
[$fabric_buffer findITerm A] connect $fabric_net
set fabric_net [new_net hclk_port CLOCK]
[$fabric_buffer findITerm Y] connect $fabric_net
foreach pin $fabric_sinks {
    $pin disconnect
    $pin connect $fabric_net
}
set fabric_registers [lmap pin [$fabric_net getITerms] {expr {[$pin isInputSignal] && ![is_gate [$pin getInst]] ? [$pin getInst] : [continue]}}]
lappend register_roots [register_root $fabric_net hclk_registers {*}[center_of $fabric_registers]]
lappend clock_gates {*}[gates_on $fabric_net]
global_connect

# Trees below the roots and gates
set tree_nets [lmap net $register_roots {$net getName}]
foreach inst $clock_gates {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
set_wire_parasitics
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 50 \
    -sink_clustering_buffer BUFx4f_ASAP7_75t_SL \
    -apply_ndr none \
    -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Long tree wires
# A wire from one tree buffer to the next that runs more than 100 um gets a
# repeater at its middle. The SRAMs stand against the north edge, so a wire
# whose straight path crosses one is routed round its south end, and the
# length counts that detour, which the estimate misses. In run spares 1 a
# zone-unit leaf east of the zone map was fed over about 155 um round it
# (115.9 ps of clock slew at SS on the routed tree, over the 100 ps limit),
# and a leaf of six spare flops in the table channel over about 120 um
# (120.6 ps). Registers are left alone: a leaf's wires to them are short.
proc detour_path {x0 y0 x1 y1} {
    global sram_boxes
    set low [expr {min($y0, $y1)}]
    foreach box $sram_boxes {
        lassign $box left bottom right
        set blocked_at_start [expr {$y0 > $bottom && max($x0, $x1) > $left && min($x0, $x1) < $right}]
        set blocked_at_end [expr {$y1 > $bottom && max($x0, $x1) > $left && min($x0, $x1) < $right}]
        if {$blocked_at_start && $blocked_at_end} {
            set low [expr {min($low, $bottom - [dbu 1.0])}]
        }
    }
    return [list $x0 $low $x1 $low]
}

proc point_along {points distance} {
    for {set i 2} {$i < [llength $points]} {incr i 2} {
        lassign [lrange $points [expr {$i - 2}] [expr {$i + 1}]] x0 y0 x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $step} {
            set fraction [expr {$step > 0 ? double($distance) / $step : 0.0}]
            return [list [expr {$x0 + round(($x1 - $x0) * $fraction)}] [expr {$y0 + round(($y1 - $y0) * $fraction)}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lrange $points end-1 end]
}

set sram_boxes {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax]]
    }
}
set repeaters 0
foreach net [[block] getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} continue

    # The repeater takes its input one level up, from the driver's own input,
    # so that it stands in for the driver's stage and the far leaf keeps its
    # siblings' arrival.
    set source_net $net
    if {[string match BUF* [[$driver getMaster] getName]]} {
        set source_net [[$driver findITerm A] getNet]
    }
    set dx [[$driver getBBox] xMin]
    set dy [[$driver getBBox] yMin]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set load [$pin getInst]
        if {![string match BUF* [[$load getMaster] getName]]} continue
        set lx [[$load getBBox] xMin]
        set ly [[$load getBBox] yMin]
        lassign [detour_path $dx $dy $lx $ly] x0 low x1
        set points [list $dx $dy $dx $low $lx $low $lx $ly]
        set length [expr {abs($lx - $dx) + ($dy - $low) + ($ly - $low)}]
        if {$length > [dbu 100.0]} {
            lassign [point_along $points [expr {$length / 2}]] x y
            set name clkbuf_wire_$repeaters
            set repeater [odb::dbInst_create [block] [master BUFx12f_ASAP7_75t_SL] $name]
            $repeater setLocation $x $y
            $repeater setPlacementStatus PLACED
            set out_net [new_net $name CLOCK]
            $pin disconnect
            [$repeater findITerm A] connect $source_net
            [$repeater findITerm Y] connect $out_net
            $pin connect $out_net
            puts [format "long wire: %s to %s, %.1f um, repeater at %.1f %.1f" \
                [$driver getName] [$load getName] [microns $length] [microns $x] [microns $y]]
            incr repeaters
        }
    }
}
global_connect
estimate_parasitics -placement
puts "long tree wires: $repeaters repeaters"

# Far leaf loads
# The builder clusters a tree's sinks by place alone. The ungated root serves
# a few registers in every unit's region and the spare flops among them, so
# its clusters are sparse, and a leaf can reach past another leaf of the same
# tree to a far sink. In run signoff 12, leaf 14 of clk's ungated root, at
# the zone map's southeast corner, served eight zone-unit registers east of
# the zone map and spare module 46 in the channel west of it, about 75 um
# away, whose clock pins read 61.3 ps at TT on the routed tree, over
# sign-off's 60 ps; the next worst register read 51.1 ps. A register more
# than 45 um from its leaf, counted round the SRAMs, moves to the nearest
# leaf of the same tree within 40 um, if there is one. The two leaves hang
# below the same root buffer, so the register's gating and clock stay as
# they were; the leaves are sized below with the rest.
proc wire_length {from to} {
    set x0 [[$from getBBox] xMin]
    set y0 [[$from getBBox] yMin]
    set x1 [[$to getBBox] xMin]
    set y1 [[$to getBBox] yMin]
    lassign [detour_path $x0 $y0 $x1 $y1] - low
    return [expr {abs($x1 - $x0) + ($y0 - $low) + ($y1 - $low)}]
}

set leaves [dict create]
foreach inst [[block] getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree] && $tree in $tree_nets} {
        dict lappend leaves $tree $inst
    }
}
set moved 0
dict for {tree tree_leaves} $leaves {
    foreach leaf $tree_leaves {
        foreach pin [[[$leaf findITerm Y] getNet] getITerms] {
            if {![$pin isInputSignal]} continue
            set load [$pin getInst]
            set length [wire_length $leaf $load]
            if {$length <= [dbu 45.0]} continue
            set nearest ""
            set nearest_length [dbu 40.0]
            foreach other $tree_leaves {
                if {$other eq $leaf} continue
                set other_length [wire_length $other $load]
                if {$other_length <= $nearest_length} {
                    set nearest $other
                    set nearest_length $other_length
                }
            }
            if {$nearest eq ""} continue
            $pin disconnect
            $pin connect [[$nearest findITerm Y] getNet]
            puts [format "far leaf load: %s from %s (%.1f um) to %s (%.1f um)" [$load getName] \
                [$leaf getName] [microns $length] [$nearest getName] [microns $nearest_length]]
            incr moved
        }
    }
}
estimate_parasitics -placement
puts "far leaf loads: $moved moved"

# Leaf upsizing
# Sign-off holds the registers' clock pins to 60 ps of slew at TT on the
# routed tree. Routed leaves read 0.73 of the SS estimate at TT on average,
# but leaves beside the kernel store detour around it and read up to 1.15
# (run signoff 7, 69.8 ps against 60.6 ps). Leaves over 45 ps at SS on the
# estimate are therefore upsized, a step at a time.
proc leaf_slew {inst} {
    set worst 0.0
    foreach pin [[[$inst findITerm Y] getNet] getITerms] {
        if {[$pin isInputSignal]} {
            set slew [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] slew_max]
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

set upsized 0
foreach {from to} {BUFx4f BUFx6f BUFx6f BUFx8 BUFx8 BUFx12f} {
    estimate_parasitics -placement
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq "${from}_ASAP7_75t_SL" && [regexp {^clkbuf_leaf_} [$inst getName]]
                && [leaf_slew $inst] > 45.0} {
            $inst swapMaster [master ${to}_ASAP7_75t_SL]
            incr upsized
        }
    }
}
estimate_parasitics -placement
puts "leaf buffers upsized: $upsized steps"

# Gate drivers
# The builder has moved each gate to the middle of its registers. Gates
# within 12 um of each other form a group, and each group gets a buffer of
# its own at the trunk's end, which drives one long wire out to it.
set groups {}
foreach inst $clock_gates {
    if {[[[$inst findITerm CLK] getNet] getName] ne [$tap_net getName]} continue
    set box [$inst getBBox]
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
        set first [[lindex $groups $i 0] getBBox]
        if {abs([$box xMin] - [$first xMin]) + abs([$box yMin] - [$first yMin]) < [dbu 12.0]} {
            lset groups $i [concat [lindex $groups $i] [list $inst]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend groups [list $inst]
    }
}
# A group more than 60 um out gets buffers along its wire, at most 120 um
# apart, the last one in the group's middle. One buffer at the middle alone
# left wires of up to 190 um, whose far end saw 165 ps of clock slew on the
# tree's estimate.
set gate_segment 120.0
proc new_buffer {name x y input} {
    set buffer [odb::dbInst_create [block] [master BUFx16f_ASAP7_75t_SL] $name]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    set net [new_net $name CLOCK]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return $net
}

# A point at a given distance along the path east or west first, then north
proc along {x0 y0 x1 y1 distance} {
    set run [expr {abs($x1 - $x0)}]
    if {$distance <= $run} {
        return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
    }
    set rest [expr {$distance - $run}]
    return [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
}

set index 0
foreach group $groups {
    set net [new_buffer clk_gates_$index $center_x $trunk_y $tap_net]
    lassign [center_of $group] x y
    set length [expr {abs($x - $center_x) + abs($y - $trunk_y)}]
    if {$length > 60.0} {
        set count [expr {int(ceil($length / $gate_segment))}]
        for {set part 1} {$part < $count} {incr part} {
            lassign [along $center_x $trunk_y $x $y [expr {$length * $part / $count}]] x_step y_step
            set net [new_buffer clk_gates_${index}_wire$part $x_step $y_step $net]
        }
        set net [new_buffer clk_gates_${index}_far $x $y $net]
    }
    foreach inst $group {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $net
    }
    incr index
}
foreach net [[block] getNets] {
    if {[regexp {^clk_gates_[0-9]+(_wire[0-9]+)?_out$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
puts "clock gates: [llength $groups] groups"
global_connect
estimate_parasitics -placement

set file [open $out/reports/4_1_tree.txt w]
puts $file [sta::redirect_string_begin; report_cts; sta::redirect_string_end]
close $file

# Branch balance
# Every branch is brought up to the slowest one, in steps of a small SLVT
# buffer ahead of its clock gate or register root (about 15 ps at SS), in two
# rounds, the second one to correct the first. Each round stops short of the
# target, so that the slowest branch stays the slowest. The pads switch at
# the full clock rate, and BUFx16f pads took about four times a BUFx4f's
# power for the same delay.
set step 15.0
proc branch_root {port gate} {
    global register_roots
    if {$gate ne ""} {
        return [[[block] findInst $gate] findITerm CLK]
    }
    set root [lindex $register_roots [expr {$port eq "clk" ? 0 : 1}]]
    foreach pin [$root getITerms] {
        if {[$pin isOutputSignal]} {
            return [[$pin getInst] findITerm A]
        }
    }
    error "no driver on [$root getName]"
}

set pads 0
for {set round 0} {$round < 2} {incr round} {
    set arrivals [clock_sink_arrivals]
    foreach port {clk hclk} {
        set groups [dict create]
        foreach entry $arrivals {
            lassign $entry pin source gate late early macro
            if {$source ne $port || $macro} continue
            dict lappend groups $gate $late
        }
        set target($port) [tcl::mathfunc::max {*}[lmap values [dict values $groups] {mean $values}]]
        dict for {gate values} $groups {
            set steps [expr {int(($target($port) - [mean $values] + 5.0) / $step)}]
            if {$steps <= 0} continue
            set root [branch_root $port $gate]
            set location [[$root getInst] getLocation]
            for {set i 0} {$i < $steps} {incr i} {
                set buffer [odb::dbInst_create [block] [master BUFx4f_ASAP7_75t_SL] clk_pad_$pads]
                $buffer setLocation {*}$location
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect [$root getNet]
                set net [new_net clk_pad_$pads CLOCK]
                [$buffer findITerm Y] connect $net
                $root disconnect
                $root connect $net
                incr pads
            }
            puts [format "branch balance %d: %s %s %.1f ps short, %d buffers" $round $port \
                [expr {$gate eq "" ? "registers" : $gate}] [expr {$target($port) - [mean $values]}] $steps]
        }
    }
    global_connect
    estimate_parasitics -placement
}

# SRAM clocks
# Each SRAM gets a branch of its own from the trunk's end: a driver there,
# buffers at most 120 um apart along its wire as for the gate drivers, and a
# buffer below the SRAM for its 25 fF clock pin. Small pads ahead of the
# driver then bring the SRAM to its target, 40 ps ahead of the registers'
# mean at SS, which the specification derives from the SRAMs' 50 ps input
# hold time and the skew limit. Fed from a level of the register tree
# instead, the SRAM buffers' wires slowed the registers below that level by
# up to 12 ps.
set sram_advance 40.0

proc register_mean {port} {
    return [mean [lmap entry [clock_sink_arrivals] {expr {[lindex $entry 1] eq $port && ![lindex $entry 5] ? [lindex $entry 3] : [continue]}}]]
}

proc sram_arrival {pin} {
    return [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
}

set sram_target [expr {[register_mean clk] - $sram_advance}]
set sram_drivers {}
set index 0
foreach pin $sram_clocks {
    set box [$pin getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2 - [dbu 1.0]}]]
    set y [microns [expr {[[[$pin getInst] getBBox] yMin] - [dbu 3.0]}]]
    set net [new_buffer clk_sram_${index}_drive $center_x $trunk_y $tap_net]
    set driver [[block] findInst clk_sram_${index}_drive]
    assign_ndr -ndr clock_trunk -net [$net getName]
    set length [expr {abs($x - $center_x) + abs($y - $trunk_y)}]
    set count [expr {int(ceil($length / $gate_segment))}]
    for {set part 1} {$part < $count} {incr part} {
        lassign [along $center_x $trunk_y $x $y [expr {$length * $part / $count}]] x_step y_step
        set net [new_buffer clk_sram_${index}_wire$part $x_step $y_step $net]
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    set buffer [odb::dbInst_create [block] [master BUFx12f_ASAP7_75t_SL] clk_sram_$index]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [new_net clk_sram_$index CLOCK]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lappend sram_drivers [list $pin $driver]
    incr index
}
global_connect
estimate_parasitics -placement

for {set round 0} {$round < 3} {incr round} {
    foreach entry $sram_drivers {
        lassign $entry pin driver
        set steps [expr {int(($sram_target - [sram_arrival $pin] + 0.5 * $step) / $step)}]
        set root [$driver findITerm A]
        for {set i 0} {$i < $steps} {incr i} {
            set buffer [odb::dbInst_create [block] [master BUFx4f_ASAP7_75t_SL] clk_pad_$pads]
            $buffer setLocation {*}[$driver getLocation]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect [$root getNet]
            set net [new_net clk_pad_$pads CLOCK]
            [$buffer findITerm Y] connect $net
            $root disconnect
            $root connect $net
            incr pads
        }
    }
    global_connect
    estimate_parasitics -placement
}
foreach entry $sram_drivers {
    set pin [lindex $entry 0]
    puts [format "sram clock: %s at %.1f ps, target %.1f ps" [[$pin getInst] getName] [sram_arrival $pin] $sram_target]
}

source $::env(CZC_FLOW)/scan_en_tree.tcl

# Legal placement of the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set file [open $out/reports/4_1_branches.txt w]
report_branches $file
close $file
report_branches stdout

save_stage
