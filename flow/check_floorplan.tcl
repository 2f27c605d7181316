# Floorplan and scan targets, held against a placed database. CZC_CHECK_ODB
# names the database; the synthesized netlist and register roles come from
# CZC_OUT.
source $::env(CZC_FLOW)/common.tcl
set failures {}

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok   $message"
    } else {
        lappend failures $message
        puts "FAIL $message"
    }
}

read_db $::env(CZC_CHECK_ODB)
set die [[block] getDieArea]
set core [[block] getCoreArea]
set srams [find_srams]
proc um {value} { return [format %.3f [microns $value]] }

# Utilization on the synthesized netlist, and the outline
set netlist [open $out/1_synth.v]
set cell_area 0.0
set sram_area 0.0
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\w+_ASAP7_75t_\w+|fakeram\w*)\s+\S+\s+\($} $line -> name]} {
        set master [[ord::get_db] findMaster $name]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set sram_area [expr {$sram_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
close $netlist
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
check {abs($utilization - 0.53) <= 0.01} [format "starting utilization %.3f is 0.53 within 0.01" $utilization]
set aspect [expr {[microns [$die dx]] / [microns [$die dy]]}]
check {abs($aspect - 2.2) <= 0.11} [format "outline %.2f x %.2f um, aspect %.3f, is 2.2 within 5%%" [microns [$die dx]] [microns [$die dy]] $aspect]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]

# Outline fixed at RTL freeze
set frozen_die [list 0 0 [dbu 270.000] [dbu 122.040]]
set frozen_core [list [dbu 1.08] [dbu 1.08] [dbu 268.920] [dbu 120.960]]
check {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] eq $frozen_die} "die ([um [$die xMin]] [um [$die yMin]]) to ([um [$die xMax]] [um [$die yMax]]) is the frozen 270.000 x 122.040 um"
check {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] eq $frozen_core} "core ([um [$core xMin]] [um [$core yMin]]) to ([um [$core xMax]] [um [$core yMax]]) is the frozen box from (1.080 1.080) to (268.920 120.960)"
check {[$die dx] % $site_width == 0} "die width [um [$die dx]] um is a whole number of sites"

# Vertical supply straps repeat within the die width
foreach layer {M5 M7 M9} {
    set lefts {}
    foreach swire [[[block] findNet VDD] getSWires] {
        foreach wire [$swire getWires] {
            # core straps only: they start at the south edge of the core
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq $layer && [$wire getDY] > [$wire getDX]
                && [$wire yMin] <= [$core yMin] + [dbu 1.0]} {
                lappend lefts [$wire xMin]
            }
        }
    }
    set lefts [lsort -integer -unique $lefts]
    set pitch [expr {[llength $lefts] > 1 ? [lindex $lefts 1] - [lindex $lefts 0] : 0}]
    check {$pitch > 0 && [$die dx] % $pitch == 0} "$layer VDD straps at [um $pitch] um pitch divide the die width"
}
# M9 straps: 25 a net inside the die at the 10.8 um pitch, so that a twin
# abutted on either side continues the pattern at the same pitch
set strap_pitch [dbu 10.8]
set m9 [[ord::get_db_tech] findLayer M9]
set seam_boxes {}
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[[block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m9 && [$wire getDY] > [$wire getDX]} {
                lappend straps [list [$wire xMin] [$wire xMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 -unique $straps]
    set inside 0
    foreach strap $straps {
        if {[lindex $strap 0] >= [$die xMin] && [lindex $strap 1] <= [$die xMax]} { incr inside }
    }
    check {$inside == 25 && [llength $straps] == 25} "$net has $inside M9 straps inside the die ([llength $straps] in all), 25 planned"
    set pitches [lsort -unique [lmap left [lrange $straps 1 end] right [lrange $straps 0 end-1] {expr {[lindex $left 0] - [lindex $right 0]}}]]
    check {$pitches eq [list $strap_pitch]} "$net M9 straps stand at [join [lmap pitch $pitches {um $pitch}] {, }] um, exactly 10.800 planned"
    set first [lindex $straps 0 0]
    set last [lindex $straps end 0]
    check {[llength $straps] && $last + $strap_pitch == $first + [$die dx]} "$net M9 runs on across a seam: last strap [um $last] + 10.800 um lands on the twin's first at [um $first] + [um [$die dx]]"
    foreach shift [list [expr {-[$die dx]}] 0 [$die dx]] {
        foreach strap $straps {
            lappend seam_boxes [list [expr {[lindex $strap 0] + $shift}] [expr {[lindex $strap 1] + $shift}] $net]
        }
    }
}

# A copy and its twins side by side: the 1.6 um straps need the wide-metal
# spacing of M9, which the LEF gives for long parallel runs
set seam_boxes [lsort -integer -index 0 $seam_boxes]
set spacing [$m9 getSpacing [dbu 1.6] [$die dy]]
set gap_ok 1
set seam_gap ""
set seam_text none
foreach left [lrange $seam_boxes 0 end-1] right [lrange $seam_boxes 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    if {$gap < $spacing} { set gap_ok 0 }
    if {[lindex $left 1] <= [$die xMax] && [lindex $right 0] >= [$die xMax]} {
        set seam_gap $gap
        set seam_text "[um $gap] um"
    }
}
check {$gap_ok && $seam_gap ne "" && $seam_gap >= $spacing} "M9 straps of a copy and its twins stand at least [um $spacing] um apart, $seam_text across the east seam"

foreach layer {M8 M9} {
    set found 0
    foreach bpin [[[block] findBTerm VDD] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $layer} { set found 1 }
        }
    }
    check {$found} "VDD has block pins on $layer"
}

# SRAMs: north edge, order, orientation, clock pin to the south, south strip
set order {lum zone kernel line0 line1}
set orientation {lum R180 zone MX kernel R180 line0 R180 line1 MX}
set previous ""
foreach name $order {
    set inst [dict get $srams $name]
    set box [$inst getBBox]
    check {[$core yMax] - [$box yMax] < [dbu 0.1]} "$name ([$inst getName]) stands against the north edge"
    check {[$inst getOrient] eq [dict get $orientation $name]} "$name is [$inst getOrient], planned [dict get $orientation $name]"
    set clock [[$inst findITerm clk] getBBox]
    check {[$clock yMax] < ([$box yMin] + [$box yMax]) / 2} "$name has its clock pin in its south half"
    if {$previous ne ""} {
        check {[[[dict get $srams $previous] getBBox] xMax] <= [$box xMin]} "$name lies east of $previous"
    }
    set previous $name
}
check {[[[dict get $srams lum] getBBox] xMin] - [$core xMin] < [dbu 0.1]} "LM stands against the west edge"
check {[$core xMax] - [[[dict get $srams line1] getBBox] xMax] < [dbu 0.1]} "LB1 stands against the east edge"
set strip [expr {min([um [[[dict get $srams lum] getBBox] yMin]], [um [[[dict get $srams zone] getBBox] yMin]], [um [[[dict get $srams line0] getBBox] yMin]], [um [[[dict get $srams line1] getBBox] yMin]]) - [um [$core yMin]]}]
check {$strip >= 30.0} [format "south strip free of SRAMs is %.1f um, 30 at least" $strip]

# Pins: sides, layers and the chain offsets
proc pin_box {name} {
    set bterm [[block] findBTerm $name]
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
proc side {name} {
    global die
    set box [pin_box $name]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set expected_side {chain_in_* west chain_out_* east pix_in_* north ahb_* north hclk north hresetn north
    pix_out_* south scan_* south clk south rst_n south}
set sides_ok 1
set layers_ok 1
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [side $name]
    set wanted ""
    foreach {pattern edge} $expected_side {
        if {[string match $pattern $name]} { set wanted $edge; break }
    }
    if {$side ne $wanted} {
        set sides_ok 0
        puts "     $name is on the $side edge, planned $wanted"
    }
    set layer [[[pin_box $name] getTechLayer] getRoutingLevel]
    if {$layer < 1 || $layer > 7 || ($side in {west east} && $layer != 4)} {
        set layers_ok 0
        puts "     $name is on [[[pin_box $name] getTechLayer] getName]"
    }
}
check {$sides_ok} "every signal pin is on its planned edge; west and east carry the chain alone"
check {$layers_ok} "signal pins lie on M1 to M7, the chain pins on M4"
set offsets_ok 1
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {![string match chain_in_* $name]} continue
    set twin [string map {chain_in_ chain_out_} $name]
    if {[[pin_box $name] yMin] != [[pin_box $twin] yMin] || [[pin_box $name] yMax] != [[pin_box $twin] yMax]} {
        set offsets_ok 0
        puts "     $name and $twin sit at different heights"
    }
}
check {$offsets_ok} "each chain_in pin has its chain_out twin at the same height"
check {[[pin_box clk] xMax] - [$die xMin] <= [dbu 5.0]} "clk enters within 5 um of the southwest corner"
check {abs([[pin_box rst_n] xMin] - [[pin_box clk] xMin]) <= [dbu 3.0]} "rst_n stands next to clk"
foreach {patterns left right} {{pix_in_*} line0 line1 {ahb_* hclk hresetn} lum zone} {
    set inside 1
    foreach bterm [[block] getBTerms] {
        if {![llength [lmap pattern $patterns {expr {[string match $pattern [$bterm getName]] ? 1 : [continue]}}]]} continue
        set box [pin_box [$bterm getName]]
        if {[$box xMin] < [[[dict get $srams $left] getBBox] xMax] || [$box xMax] > [[[dict get $srams $right] getBBox] xMin]} {
            set inside 0
        }
    }
    check {$inside} "$patterns pins stand over the channel between $left and $right"
}

# Routing layers: signals stop at M7, supplies are pinned on M8 and M9
set top_signal 0
set decoder [odb::dbWireDecoder]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } else {
            set layer [$decoder getLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
            set top_signal [$layer getRoutingLevel]
        }
    }
}
check {$top_signal <= 7} "no signal wire above M7"

# Scan: every flop is a scan flop but the reset synchronizer's, and stitched
set roles [read_roles]
set kept [dict create]
foreach name [dict get $roles czc_reset_sync] { dict set kept $name 1 }
set first_stages [dict create]
foreach name [dict get $roles czc_sync_first] { dict set first_stages $name 1 }
set scan 0
set plain {}
set unstitched 0
set scan_enable [[[block] findBTerm scan_en] getNet]
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
        if {[[$inst findITerm SI] getNet] eq "NULL"} { incr unstitched }
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![dict exists $kept [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
check {$scan > 0 && ![llength $plain]} "$scan scan flops; flops without scan: [llength $plain] [lrange $plain 0 4]"
set off_chain 1
dict for {name _} $kept {
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || [string match SDF* [[$inst getMaster] getName]]} { set off_chain 0 }
}
check {[dict size $kept] > 0 && $off_chain} "the [dict size $kept] reset synchronizer flops stay off the chains"
check {$unstitched == 0} "$unstitched scan flops without a scan input"
# Port buffers may stand between a scan port and its chain
proc through_buffers {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend nets {*}[through_buffers [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}
proc driver_behind_buffers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [driver_behind_buffers [[$inst findITerm A] getNet]]
        }
        return $inst
    }
    return ""
}
for {set chain 0} {$chain < 8} {incr chain} {
    set driver [driver_behind_buffers [[[block] findBTerm "scan_out\[$chain\]"] getNet]]
    check {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]] && ![dict exists $first_stages [$driver getName]]} \
        "scan_out\[$chain\] comes from a scan flop that is no synchronizer's first stage"
    set loads 0
    foreach net [through_buffers [[[block] findBTerm "scan_in\[$chain\]"] getNet]] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { incr loads }
        }
    }
    check {$loads == 1} "scan_in\[$chain\] starts one chain"
}

# Spare modules: count by the placement rule, cells, ties, clocks and reach
set spare_kinds {
    flop0 SDFHx* flop1 SDFHx* inv0 INVx2 inv1 INVx2 nand0 NAND2x1 nand1 NAND2x1
    nor0 NOR2x1 nor1 NOR2x1 ao21 AO21x1 ao22 AO22x1 xor XOR2x1 buf BUFx4f
    low TIELOx1 high TIEHIx1
}
set registers_per_module 300
set modules [dict create]
foreach inst [[block] getInsts] {
    if {[regexp {^spare_([0-9]+)_(\w+)$} [$inst getName] -> number kind]} {
        dict set modules $number $kind $inst
    }
}

# The clock root that a clock pin's net comes from, and whether a gate is on the way
proc clock_root {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] 0] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return [list [lindex [clock_root [[$inst findITerm CLK] getNet]] 0] 1]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            return [clock_root [[$inst findITerm A] getNet]]
        }
    }
    return {"" 0}
}

# Groups: a unit's registers by clock, and the top level's by clock
set groups [dict create]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [string match spare_* $name] || [dict exists $kept $name]} continue
    set unit [expr {[regexp {^(u_[a-z_]+)\.} $name -> unit] ? $unit : "top"}]
    set clock [lindex [clock_root [[$inst findITerm CLK] getNet]] 0]
    set box [$inst getBBox]
    dict lappend groups "$unit $clock" [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set planned 0
dict for {group points} $groups {
    incr planned [expr {max(2, int(ceil([llength $points] / double($registers_per_module))))}]
}
check {[dict size $modules] == $planned} "[dict size $modules] spare modules, $planned by the rule of one for every $registers_per_module registers of a unit's clock and at least two"

# Spares that a metal change has put to use, listed by name, keep their
# names and cells but leave their ties and may change clock
set used [dict create]
if {[info exists ::env(CZC_SPARES_USED)]} {
    set file [open $::env(CZC_SPARES_USED)]
    foreach name [split [read $file] "\n"] {
        if {[string trim $name] ne ""} { dict set used [string trim $name] 1 }
    }
    close $file
}

set incomplete {}
set loose {}
set touchable {}
set bad_clock {}
set centres {}
dict for {number cells} $modules {
    foreach {kind pattern} $spare_kinds {
        if {![dict exists $cells $kind] || ![string match ${pattern}_ASAP7_75t_L [[[dict get $cells $kind] getMaster] getName]]} {
            lappend incomplete spare_${number}_$kind
        }
    }
    if {[llength [dict keys $cells]] != [llength $spare_kinds] / 2} {
        lappend incomplete "spare_$number ([llength [dict keys $cells]] cells)"
    }
    set tie_net [[block] findNet spare_${number}_tie]
    set x 0
    set y 0
    dict for {kind inst} $cells {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![string match flop* $kind] && ![$inst isDoNotTouch]} { lappend touchable [$inst getName] }
        if {[dict exists $used [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match flop* $kind] && $pin ne "D"} continue
            if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} { lappend loose [$inst getName]/$pin }
        }
        if {[string match flop* $kind]} {
            lassign [clock_root [[$inst findITerm CLK] getNet]] root gated
            if {$root ni {clk hclk} || $gated} { lappend bad_clock "[$inst getName] ($root[expr {$gated ? ", gated" : ""}])" }
        }
    }
    if {$tie_net eq "NULL" || ![$tie_net isDoNotTouch]} { lappend touchable spare_${number}_tie }
    set count [dict size $cells]
    set module_clock ""
    if {[dict exists $cells flop0]} {
        set module_clock [lindex [clock_root [[[dict get $cells flop0] findITerm CLK] getNet]] 0]
    }
    lappend centres [list $number [expr {$x / $count}] [expr {$y / $count}] $module_clock]
}
check {![llength $incomplete]} "every spare module holds two scan flops and the twelve listed gates and ties; wrong or missing: [llength $incomplete] [lrange $incomplete 0 4]"
check {![llength $loose]} "every spare gate input and flop D is on its module's tie net; loose: [llength $loose] [lrange $loose 0 4]"
check {![llength $touchable]} "spare gates, ties and tie nets are dont_touch; not: [llength $touchable] [lrange $touchable 0 4]"
check {![llength $bad_clock]} "every spare flop is clocked from the ungated root of clk or hclk; not: [llength $bad_clock] [lrange $bad_clock 0 4]"

# Reach: each group's registers against the modules' centres
set near_limit [dbu 35]
set second_limit [dbu 55]
dict for {group points} $groups {
    set clock [lindex $group 1]
    set own [lmap centre $centres {expr {[lindex $centre 3] eq $clock ? $centre : [continue]}}]
    set nearest {}
    set worst_second 0
    foreach point $points {
        set distances {}
        foreach centre $own {
            lappend distances [expr {abs([lindex $point 0] - [lindex $centre 1]) + abs([lindex $point 1] - [lindex $centre 2])}]
        }
        set distances [lsort -integer $distances]
        lappend nearest [lindex $distances 0]
        set worst_second [expr {max($worst_second, [lindex $distances 1])}]
    }
    set nearest [lsort -integer $nearest]
    set worst_near [lindex $nearest end]
    set median_near [lindex $nearest [expr {[llength $nearest] / 2}]]
    check {[llength $own] >= 2 && $worst_near <= $near_limit && $worst_second <= $second_limit} \
        [format "%s: %d registers, nearest %s spare module %.1f um away at the median and at most %.1f um (35), second at most %.1f um (55)" \
            $group [llength $points] $clock [microns $median_near] [microns $worst_near] [microns $worst_second]]
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: pass"
