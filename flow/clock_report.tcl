# Clock tree report at one corner and mode: insertion and skew over every
# register and SRAM clock pin (functional mode), and the slew at every pin of
# the clock network against the constraints' clock-path transition limit.
# CZC_REPORT_ODB names the database, CZC_REPORT_CORNER the corner (ss, tt,
# ff), CZC_REPORT_MODE the mode (func, shift); CZC_SDC may name the folder of
# the constraints (an ECO's patched copy), CZC_REPORT_SDC may replace the
# mode's constraints, and CZC_INSERTION_LIMIT and CZC_SKEW_LIMIT (ps) the
# limits. A routed database's wires are extracted and read back as a SPEF.
source $::env(CZC_FLOW)/common.tcl
source $::env(CZC_FLOW)/clocks.tcl
set corner $::env(CZC_REPORT_CORNER)
set mode $::env(CZC_REPORT_MODE)
set sdc_folder [expr {[info exists ::env(CZC_SDC)] ? $::env(CZC_SDC) : "constraints"}]
set sdc [expr {[info exists ::env(CZC_REPORT_SDC)] ? $::env(CZC_REPORT_SDC) : "$sdc_folder/czc_$mode.sdc"}]
set name [file rootname [file tail $::env(CZC_REPORT_ODB)]]
set insertion_limit [expr {[info exists ::env(CZC_INSERTION_LIMIT)] ? $::env(CZC_INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(CZC_SKEW_LIMIT)] ? $::env(CZC_SKEW_LIMIT) : 80.0}]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

read_db $::env(CZC_REPORT_ODB)
read_corner $corner
file mkdir $out/reports
set_wire_parasitics

# Routed wires are extracted, placed ones estimated. Extraction alone does
# not reach the timer: the parasitics go through a SPEF, and every driver on
# a clock net must then be annotated. (Until run route 3 this report left
# that step out, and timed routed clocks with pin loads only.)
if {[grt::have_detailed_route [block]]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $out/reports/clock_report_${name}_${corner}_$mode.spef
    write_spef $spef
    # CZC_REPORT_DROP_SPEF leaves the SPEF unread: the fault target's bad input
    if {![info exists ::env(CZC_REPORT_DROP_SPEF)]} {
        read_spef $spef
    }
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}
puts "clock report: [file tail $::env(CZC_REPORT_ODB)] at $corner in $mode mode ($sdc), $parasitics wires"
if {$parasitics eq "extracted"} {
    set text [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        fail "the parasitic annotation report could not be read"
    } else {
        set clock_drivers 0
        foreach line [split $text \n] {
            set driver [string trim $line]
            if {$driver eq "" || [string match Found* $driver]} continue
            set term [[block] findITerm $driver]
            if {$term eq "NULL"} {
                set term [[block] findBTerm $driver]
            }
            if {$term eq "NULL"} {
                fail "unannotated driver $driver not found"
                continue
            }
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                incr clock_drivers
                fail "clock net [$net getName] has no parasitics"
            }
        }
        puts "parasitics: $unannotated drivers unannotated, $clock_drivers of them on clock nets"
    }
}

# Constraints of the mode
set ::clock_tree_built 1
read_sdc $sdc

# Arrivals, in the functional mode only. A pin's arrival is taken midway
# between its early and late arrival, so that the derates cancel; the latest
# late arrival is reported beside it.
if {$mode eq "func"} {
    set arrivals [clock_sink_arrivals]
    if {[llength $arrivals] < 10000} {
        fail "only [llength $arrivals] clock sinks found"
    }
    foreach port {clk hclk} {
        set middles {}
        set lates {}
        set macros {}
        foreach entry $arrivals {
            lassign $entry pin source gate late early macro
            if {$source ne $port} continue
            if {![string is double -strict $late] || ![string is double -strict $early] || $late < 1.0} {
                fail "$pin has no clock arrival ($late, $early)"
                continue
            }
            lappend middles [expr {($late + $early) / 2}]
            lappend lates $late
            if {$macro} {
                lappend macros [format "%s %.1f" $pin [expr {($late + $early) / 2}]]
            }
        }
        if {![llength $middles]} {
            fail "no clock sinks on $port"
            continue
        }
        set insertion [tcl::mathfunc::max {*}$middles]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$middles]}]
        puts [format "%s %s: %d sinks, insertion %.1f ps (latest late %.1f), skew %.1f ps, mean %.1f ps" $corner $port \
            [llength $middles] $insertion [tcl::mathfunc::max {*}$lates] $skew [mean $middles]]
        foreach line $macros {
            puts "  SRAM $line"
        }
        if {$insertion > $insertion_limit} {
            fail [format "%s insertion %.1f ps is over %.1f ps at %s" $port $insertion $insertion_limit $corner]
        }
        if {$skew > $skew_limit} {
            fail [format "%s skew %.1f ps is over %.1f ps at %s" $port $skew $skew_limit $corner]
        }
    }
}

# Clock-path transition limits as the timer holds them, by clock and edge
set written $out/reports/clock_report_${name}_${corner}_$mode.sdc
write_sdc -no_timestamp $written
set limits [dict create]
set file [open $written]
foreach line [split [read $file] \n] {
    if {![string match "set_max_transition *" $line] || ![string match "*get_clocks*" $line]} continue
    if {![regexp {^set_max_transition((?: -(?:clock_path|data_path|rise|fall))*) (\S+) \[get_clocks \{?([^\]\}]*)\}?\]$} $line -> options value clocks]
        || ![string is double -strict $value]} {
        fail "unparsed transition limit: $line"
        continue
    }
    if {[string match *-data_path* $options] && ![string match *-clock_path* $options]} continue
    set edges {rise fall}
    if {[string match *-rise* $options] && ![string match *-fall* $options]} {
        set edges rise
    } elseif {[string match *-fall* $options] && ![string match *-rise* $options]} {
        set edges fall
    }
    foreach clock $clocks {
        foreach edge $edges {
            if {![dict exists $limits $clock $edge] || $value < [dict get $limits $clock $edge]} {
                dict set limits $clock $edge $value
            }
        }
    }
}
close $file

# Every pin of a clock's network, from its source through each cell that has
# a combinational arc from the pin reached (buffers, inverters, clock gates,
# muxes) to the pins where no arc goes on (register, latch and SRAM clocks)
set through [dict create]
proc clock_network {source} {
    global through
    set pins [list $source]
    set ends {}
    set nets [list [expr {[$source is_top_level_port] ? [[$source term] net] : [$source net]}]]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach pin [get_pins -of_objects $net] {
            if {![$pin is_load]} continue
            lappend pins $pin
            set instance [$pin instance]
            set cell [$instance liberty_cell]
            set port [$pin liberty_port]
            if {$cell eq "NULL" || $port eq "NULL"} {
                fail "[get_full_name $pin] on the clock network has no Liberty timing"
                continue
            }
            set key [$cell name]/[$port name]
            if {![dict exists $through $key]} {
                set outputs {}
                foreach arcs [$cell timing_arc_sets] {
                    if {[$arcs role] eq "combinational" && [[$arcs from] name] eq [$port name]} {
                        lappend outputs [[$arcs to] name]
                    }
                }
                dict set through $key [lsort -unique $outputs]
            }
            set outputs [dict get $through $key]
            if {![llength $outputs]} {
                lappend ends $pin
                continue
            }
            foreach output $outputs {
                set driver [$instance find_pin $output]
                lappend pins $driver
                lappend nets [$driver net]
            }
        }
    }
    return [list $pins $ends]
}

# Walk each clock from its sources. A pin reached by two clocks takes the
# lower limit.
set network [dict create]
set network_pins [dict create]
set ends [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sources [get_property $clock sources]
    foreach edge {rise fall} {
        if {[llength $sources] && ![dict exists $limits $clock_name $edge]} {
            fail "$corner $mode: no clock-path transition limit on $clock_name ($edge) in $sdc"
            dict set limits $clock_name $edge ""
        }
    }
    foreach source $sources {
        lassign [clock_network $source] pins sinks
        foreach pin $pins {
            set pin_name [get_full_name $pin]
            dict lappend network $pin_name $clock_name
            dict set network_pins $pin_name $pin
        }
        foreach pin $sinks {
            dict set ends [get_full_name $pin] 1
        }
    }
}

# Every register and SRAM clock pin must be on the walked network
set registers [dict create]
set unreached {}
foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
    if {![dict exists $ends [get_full_name $pin]]} {
        lappend unreached [get_full_name $pin]
    }
}
foreach pin_name [lrange $unreached 0 19] {
    fail "$corner $mode: clock pin $pin_name is not reached from a clock source"
}
if {[llength $unreached] > 20} {
    fail "$corner $mode: [expr {[llength $unreached] - 20}] more clock pins are not reached from a clock source"
}
set other_ends [llength [lmap pin_name [dict keys $ends] {expr {[dict exists $registers $pin_name] ? [continue] : $pin_name}}]]

# Slew at every pin, the worse of rise and fall
set checked 0
set worst 0.0
set worst_pin ""
set worst_end 0.0
set over {}
dict for {pin_name clocks} $network {
    set pin [dict get $network_pins $pin_name]
    set slews [dict create rise [get_property $pin slew_max_rise] fall [get_property $pin slew_max_fall]]
    set readable 1
    dict for {edge slew} $slews {
        if {![string is double -strict $slew] || $slew <= 0.0} {
            set readable 0
        }
    }
    if {!$readable} {
        fail "$corner $mode: no slew at clock pin $pin_name ([dict values $slews])"
        continue
    }
    incr checked
    set excess ""
    dict for {edge slew} $slews {
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin_name
        }
        if {[dict exists $ends $pin_name]} {
            set worst_end [expr {max($worst_end, $slew)}]
        }
        set limit ""
        foreach clock [lsort -unique $clocks] {
            set value [dict get $limits $clock $edge]
            if {$value ne "" && ($limit eq "" || $value < $limit)} {
                set limit $value
            }
        }
        if {$limit ne "" && $slew > $limit && ($excess eq "" || $slew - $limit > [lindex $excess 0])} {
            set excess [list [expr {$slew - $limit}] $slew $edge $limit]
        }
    }
    if {$excess ne ""} {
        lappend over [list {*}[lrange $excess 1 end] $pin_name [get_property [$pin instance] ref_name]]
    }
}

set limit_text [lmap {clock edges} $limits {
    lassign [lmap edge {rise fall} {expr {[dict get $edges $edge] eq "" ? "none" : [format "%.1f ps" [dict get $edges $edge]]}}] rise fall
    expr {$rise eq $fall ? "$clock $rise" : "$clock $rise rise, $fall fall"}
}]
puts [format "%s %s: clock-tree slew at %d pins (%d register and SRAM clock pins, %d other ends), worst %.1f ps at %s, at the ends %.1f ps, limit %s%s" \
    $corner $mode $checked [dict size $registers] $other_ends $worst $worst_pin $worst_end \
    [expr {[llength $limit_text] ? [join $limit_text ", "] : "none"}] \
    [expr {$parasitics eq "extracted" ? "" : " (estimated wires)"}]]
if {!$checked} {
    fail "$corner $mode: no clock-tree pin was checked"
}

# The limit is held on estimated wires too, since the tree is built to meet
# it on the estimate
foreach entry [lsort -real -decreasing -index 0 $over] {
    lassign $entry slew edge limit pin_name cell
    fail [format "%s %s clock slew %.1f ps (%s) at %s (%s) is over %.1f ps%s" $corner $mode $slew $edge $pin_name $cell $limit \
        [expr {$parasitics eq "extracted" ? "" : ", estimated"}]]
}

if {$failures} {
    puts "clock report: $failures failures at $corner in $mode mode"
    exit 1
}
puts "clock report: pass at $corner in $mode mode"
