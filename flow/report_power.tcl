# Power by class, on the sign-off run's activity and power views
source $::env(CZC_FLOW)/common.tcl
source $::env(CZC_FLOW)/clocks.tcl
foreach variable {CZC_POWER_ODB CZC_POWER_SPEF CZC_POWER_SIGNOFF CZC_POWER_LIMITS CZC_POWER_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
}
set signoff $::env(CZC_POWER_SIGNOFF)
set fault [expr {[info exists ::env(CZC_POWER_FAULT)] ? $::env(CZC_POWER_FAULT) : ""}]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Sign-off figures
# The power check reports its total with the SRAM estimate added, at the
# corner that it names in its item text.
set signoff_text [read_text $signoff/report.json]
if {![regexp {"power_mw":\s*([-0-9.eE+]+)} $signoff_text -> signoff_total]} {
    error "no power_mw figure in $signoff/report.json"
}
if {![regexp {"text":\s*"[0-9.]+ mW on the run ([^,]+), mode (\w+), corner (\w+)"} $signoff_text -> workload mode signoff_corner]} {
    error "no power total item in $signoff/report.json"
}
if {$mode ne "func" || $signoff_corner ne "TT"} {
    error "the sign-off power is of mode $mode at corner $signoff_corner, this report reads func at TT"
}

# Specification's SRAM estimate, added to each instance of a master
set limits_text [read_text $::env(CZC_POWER_LIMITS)]
if {![regexp -line {^macro_mw\s*=\s*\{([^\}]*)\}} $limits_text -> entries]} {
    error "no macro_mw in $::env(CZC_POWER_LIMITS)"
}
set estimate_of [dict create]
foreach entry [split $entries ,] {
    if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $entry -> master milliwatts]} {
        error "macro_mw entry '$entry' cannot be read"
    }
    dict set estimate_of $master $milliwatts
}

# Views as the power check reads them
# The check reads its own copies of the SRAM views, in which the read arcs
# from clk are combinational: with the kit's rising_edge arcs the SRAM
# outputs' switching reads zero, 0.09 mW less than the check's figure.
source $platform/liberty_suppressions.tcl
set libraries [lsort [glob -nocomplain $kit/asap7sc7p5t_*_{LVT,SLVT}_TT_*.lib]]
if {[llength $libraries] != 10} {
    error "found [llength $libraries] TT Liberty files in $kit, expected 10"
}
set sram_views [lsort [glob -nocomplain $signoff/power/macro*.lib]]
if {[llength $sram_views] != [llength $sram_masters]} {
    error "found [llength $sram_views] SRAM views in $signoff/power, expected [llength $sram_masters]"
}
foreach lib [concat $libraries $sram_views] {
    read_liberty $lib
}
read_db $::env(CZC_POWER_ODB)

# A planted fault: the SPEF left unread, or a leaf clock buffer under a name
# that no step uses
if {$fault ne "spef"} {
    read_spef $::env(CZC_POWER_SPEF)
}
if {$fault eq "unnamed"} {
    set leaves [lsort [lmap inst [[block] getInsts] {expr {[regexp {^clkbuf_leaf_} [$inst getName]] ? [$inst getName] : [continue]}}]]
    if {![llength $leaves]} {
        error "no leaf clock buffer to rename"
    }
    [[block] findInst [lindex $leaves 0]] rename unnamed_0
}

# The check reads the ports' drivers and loads without the clocks. Defined
# clocks would carry the clock's activity through the SRAMs' read arcs.
set_cmd_units -time ns -capacitance pF
source $signoff/power/ports.sdc

namespace eval ::so {}
source $signoff/activity/activity.tcl

puts "power: [file tail $::env(CZC_POWER_ODB)] with [file tail $::env(CZC_POWER_SPEF)], activity of $workload from $signoff"

# Clock network: every cell reached from clk and hclk through buffers,
# inverters and clock gates
set clock_network [dict create]
set nets [lmap port {clk hclk} {[[block] findBTerm $port] getNet}]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            set through [expr {[regexp {^(BUF|INV|CKINV)} $master] || ([regexp {^ICG} $master] && [[$pin getMTerm] getName] eq "CLK")}]
            if {!$through || [dict exists $clock_network [$inst getName]]} continue
            dict set clock_network [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}

# Pads ahead of an SRAM branch's driver, found by following each pad's
# output through further pads
proc feeds_sram {inst} {
    foreach pin [[[$inst findITerm Y] getNet] getITerms] {
        if {![$pin isInputSignal]} continue
        set name [[$pin getInst] getName]
        if {[regexp {^clk_sram_} $name] || ([regexp {^clk_pad_} $name] && [feeds_sram [$pin getInst]])} {
            return 1
        }
    }
    return 0
}

# Classes and kinds, in the order of the table
set rows {
    {clock "clock tree" trunk "trunk (clk_trunk_*)"}
    {clock "" roots "register roots, hclk port buffer"}
    {clock "" leaf "CTS leaf buffers (clkbuf_leaf_*)"}
    {clock "" upper "CTS buffers above the leaves"}
    {clock "" drivers "gate drivers (clk_gates_*)"}
    {clock "" pads "branch-balance pads (clk_pad_*)"}
    {clock "" sram "SRAM clock buffers (clk_sram_*)"}
    {clock "" sram_pads "SRAM branch pads (clk_pad_*)"}
    {clock "" gates "clock gates (ICG)"}
    {registers "registers" gated "on a clock gate's branch"}
    {registers "" ungated "ungated"}
    {logic "combinational logic" logic "logic"}
    {logic "" buffers "repair and port buffers"}
    {logic "" tie "tie cells"}
    {hold "hold buffers" all "hold*"}
    {scan_en "scan_en tree" all "scan_en_leaf_*, scan_en_level*"}
    {spare "spare cells" flops "spare flops (spare_*_flop*)"}
    {spare "" gates "spare gates and ties"}
    {sram "SRAMs" liberty "Liberty power"}
    {physical "fill and taps" all "fill, taps, decap"}
}
foreach row $rows {
    set key "[lindex $row 0] [lindex $row 2]"
    dict set cells $key 0
    dict set power $key {0.0 0.0 0.0 0.0}
}
set gate_of [dict create]
set branches [dict create]
set clock_nets [dict create]
set clock_masters [dict create]
set srams [dict create]
set enable_rate [dict create]
set unclassed {}
set clock_drives {}

proc add_power {key values} {
    global power
    dict set power $key [lmap sum [dict get $power $key] value $values {expr {$sum + $value * 1e3}}]
}

foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name [$db_inst getName]
    set master [$db_inst getMaster]
    set cell [$master getName]
    set class ""
    if {[$master isBlock]} {
        set class sram
        set kind liberty
    } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
        set class physical
        set kind all
    } elseif {[regexp {^ICG} $cell]} {
        set class clock
        set kind gates
    } elseif {[regexp {^spare_[0-9]+_(flop)?} $name -> flop]} {
        set class spare
        set kind [expr {$flop ne "" ? "flops" : "gates"}]
    } elseif {[$master isSequential]} {
        set class registers
        set net [[$db_inst findITerm CLK] getNet]
        if {![dict exists $gate_of [$net getId]]} {
            dict set gate_of [$net getId] [lindex [clock_source $net] 1]
        }
        set kind [expr {[dict get $gate_of [$net getId]] eq "" ? "ungated" : "gated"}]
    } elseif {[regexp {^(clk_trunk_|clk_registers$|hclk_registers$|hclk_port$|clkbuf_leaf_|clkbuf_|clk_gates_|clk_pad_|clk_sram_)} $name -> prefix]} {
        set class clock
        set kind [dict get {clk_trunk_ trunk clk_registers roots hclk_registers roots hclk_port roots clkbuf_leaf_ leaf
            clkbuf_ upper clk_gates_ drivers clk_pad_ pads clk_sram_ sram} $prefix]
        if {$kind eq "pads" && [feeds_sram $db_inst]} {
            set kind sram_pads
        }
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set class hold
        set kind all
    } elseif {[regexp {^scan_en_(leaf|level)} $name]} {
        set class scan_en
        set kind all
    } elseif {[regexp {^TIE(HI|LO)} $cell]} {
        set class logic
        set kind tie
    } elseif {[regexp {^_[0-9]+_$|^clone[0-9]+$} $name]} {
        set class logic
        set kind logic
    } elseif {[regexp {^(place|wire|rebuffer|split|load_slew|max_cap|max_length|fanout|input|output)[0-9]+$|^eco_slew_[0-9]+$} $name]} {
        set class logic
        set kind buffers
    }
    set on_clock [dict exists $clock_network $name]
    if {$class eq ""} {
        lappend unclassed "$name ($cell)"
        continue
    }
    if {$on_clock != ($class eq "clock")} {
        lappend clock_drives "$name ($cell) [expr {$on_clock ? "drives a clock net but is classed $class" : "is classed clock tree but drives no clock net"}]"
    }
    set values [sta::instance_power $inst [sta::cmd_scene]]
    add_power "$class $kind" $values
    dict incr cells "$class $kind"
    if {$class eq "clock"} {
        set count [expr {[dict exists $clock_masters $kind $cell] ? [dict get $clock_masters $kind $cell] : 0}]
        dict set clock_masters $kind $cell [incr count]
    }

    # Branch of a register, CTS buffer or clock gate: the gate whose clock
    # it carries, or its port's ungated tree
    if {$class eq "registers" || ($class eq "clock" && $kind in {leaf upper gates})} {
        set net [expr {$class eq "registers" ? [[$db_inst findITerm CLK] getNet] : [[$db_inst findITerm [expr {$kind eq "gates" ? "GCLK" : "Y"}]] getNet]}]
        lassign [clock_source $net] port gate
        set branch [expr {$gate eq "" ? "ungated $port" : $gate}]
        if {![dict exists $branches $branch]} {
            dict set branches $branch {0 0 0.0 0.0}
        }
        set entry [dict get $branches $branch]
        set column [expr {$class eq "registers" ? 0 : 1}]
        lset entry $column [expr {[lindex $entry $column] + 1}]
        lset entry [expr {$column + 2}] [expr {[lindex $entry [expr {$column + 2}]] + [lindex $values 3] * 1e3}]
        dict set branches $branch $entry
    }
    if {$class eq "clock" && $kind eq "gates"} {
        foreach pin [get_pins -of_objects $inst] {
            set density([get_property $pin lib_pin_name]) [lindex [get_property $pin activity] 0]
        }
        dict set enable_rate $name [expr {$density(CLK) > 0 ? 100.0 * $density(GCLK) / $density(CLK) : 0.0}]
    }
    if {$class eq "clock"} {
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        set wire [$net wire_capacitance [sta::cmd_scene] max]
        set pins [$net pin_capacitance [sta::cmd_scene] max]
        set load [expr {$wire + $pins}]
        set share [expr {$load > 0 ? $wire / $load : 0.0}]
        dict lappend clock_nets $kind [list [expr {$wire * 1e15}] [expr {$pins * 1e15}] \
            [expr {[lindex $values 1] * 1e3 * $share}] [expr {[lindex $values 1] * 1e3 * (1.0 - $share)}]]
    }
    if {$class eq "sram"} {
        if {![dict exists $estimate_of $cell]} {
            fail "no estimate for SRAM $name ($cell) in the specification's macro_mw"
        } else {
            dict lappend srams $name [list $cell [expr {[lindex $values 3] * 1e3}] [dict get $estimate_of $cell]]
        }
    }
}
foreach entry $unclassed {
    fail "in no class: $entry"
}
foreach entry $clock_drives {
    fail "clock network and class disagree: $entry"
}

# Activity annotation, as the check counts it: every pin of a Liberty cell
# on a net
set pins 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr unannotated
        }
    }
}
if {!$pins} {
    error "no pin of a Liberty cell is on a net"
}
set annotated [expr {100.0 * ($pins - $unannotated) / $pins}]
puts [format "activity: %d of %d pins annotated (%.2f%%)" [expr {$pins - $unannotated}] $pins $annotated]
if {$annotated < 95.0} {
    fail [format "activity annotates %.2f%% of the pins, the power check needs 95%%" $annotated]
}

# Totals
if {[dict size $srams] != 5} {
    fail "found [dict size $srams] SRAMs, the design has five"
}
set design [lmap value [lrange [sta::design_power [sta::cmd_scene]] 0 3] {expr {$value * 1e3}}]
set liberty_total [lindex $design 3]
set classes_total 0.0
dict for {key values} $power {
    set classes_total [expr {$classes_total + [lindex $values 3]}]
}
set estimate 0.0
set sram_liberty 0.0
dict for {name entries} $srams {
    lassign [lindex $entries 0] cell milliwatts added
    set sram_liberty [expr {$sram_liberty + $milliwatts}]
    set estimate [expr {$estimate + $added}]
}
set total [expr {$liberty_total + $estimate}]

# Table
set report [open $::env(CZC_POWER_REPORT) w]
proc out {line} {
    global report
    puts $line
    puts $report $line
}
out [format "power by class: %s, %s, TT, func mode, activity of %s" [file tail $::env(CZC_POWER_ODB)] [file tail $::env(CZC_POWER_SPEF)] $workload]
out [format "%-22s %-36s %7s %9s %9s %9s %9s %7s" class kind cells internal switching leakage "total mW" share]
set class_sums [dict create]
foreach row $rows {
    lassign $row class title kind label
    set key "$class $kind"
    lassign [dict get $power $key] internal switching leakage sum
    dict set class_sums $class [expr {([dict exists $class_sums $class] ? [dict get $class_sums $class] : 0.0) + $sum}]
    out [format "%-22s %-36s %7d %9.3f %9.3f %9.3f %9.3f %6.1f%%" $title $label [dict get $cells $key] \
        $internal $switching $leakage $sum [expr {100.0 * $sum / $total}]]
    if {$key eq "sram liberty"} {
        out [format "%-22s %-36s %7d %9s %9s %9s %9.3f %6.1f%%" "" "specification's estimate" [dict size $srams] \
            "" "" "" $estimate [expr {100.0 * $estimate / $total}]]
    }
}
out ""
out "by class (mW, share of the total with the estimate):"
foreach class {clock registers logic hold scan_en spare sram physical} title {"clock tree" registers "combinational logic" "hold buffers" "scan_en tree" "spare cells" SRAMs "fill and taps"} {
    set sum [dict get $class_sums $class]
    if {$class eq "sram"} {
        set sum [expr {$sum + $estimate}]
    }
    out [format "  %-22s %9.3f %6.1f%%" $title $sum [expr {100.0 * $sum / $total}]]
}
out ""
out "SRAMs (mW): Liberty, specification's estimate"
dict for {name entries} $srams {
    lassign [lindex $entries 0] cell milliwatts added
    out [format "  %-45s %-18s %7.3f %7.3f" $name $cell $milliwatts $added]
}
out [format "  %-64s %7.3f %7.3f" "all [dict size $srams]" $sram_liberty $estimate]
out ""
out "clock nets by driver (fF, mW): nets, wire, pins, switching on the wire, on the pins"
foreach row $rows {
    lassign $row class title kind label
    if {$class ne "clock" || ![dict exists $clock_nets $kind]} continue
    set entries [dict get $clock_nets $kind]
    set sums {0.0 0.0 0.0 0.0}
    foreach entry $entries {
        set sums [lmap sum $sums value $entry {expr {$sum + $value}}]
    }
    out [format "  %-10s %6d %10.1f %10.1f %8.3f %8.3f" $kind [llength $entries] {*}$sums]
}
out ""
out "clock tree cells by master"
foreach row $rows {
    lassign $row class title kind label
    if {$class ne "clock" || ![dict exists $clock_masters $kind]} continue
    set counts [dict get $clock_masters $kind]
    out [format "  %-10s %s" $kind [join [lmap master [lsort [dict keys $counts]] {format "%s %d" $master [dict get $counts $master]}] ", "]]
}
out ""
out "clock branches (mW): registers, CTS buffers, clock enabled, registers' power, tree's power, both"
set ordered {}
dict for {branch entry} $branches {
    lappend ordered [list $branch {*}$entry]
}
foreach entry [lsort -real -decreasing -index end [lmap entry $ordered {list {*}$entry [expr {[lindex $entry 3] + [lindex $entry 4]}]}]] {
    lassign $entry branch registers buffers register_power tree_power both
    set enabled [expr {[dict exists $enable_rate $branch] ? [dict get $enable_rate $branch] : 100.0}]
    out [format "  %-52s %6d %5d %6.1f%% %8.3f %8.3f %8.3f" $branch $registers $buffers $enabled $register_power $tree_power $both]
}

out ""
out [format "total: %.3f mW (Liberty %.3f mW, SRAM estimate %.3f mW); sign-off %.3f mW" $total $liberty_total $estimate $signoff_total]
out [format "total with the SRAMs at the estimate alone: %.3f mW" [expr {$total - $sram_liberty}]]
close $report

# Checks
if {abs($classes_total - $liberty_total) > 0.001} {
    fail [format "classes add up to %.4f mW, the design's Liberty total is %.4f mW" $classes_total $liberty_total]
}
if {abs($total - $signoff_total) > 0.01} {
    fail [format "total %.4f mW differs from the sign-off's %.4f mW by more than 0.01 mW" $total $signoff_total]
}
if {$failures} {
    puts "power report: $failures failures"
    exit 1
}
puts "power report: passes"
