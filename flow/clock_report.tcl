# Clock tree report at one corner: insertion and skew over every register and
# SRAM clock pin, and clock-tree slew where the constraints limit it.
# CZC_REPORT_ODB names the database, CZC_REPORT_CORNER the corner (ss, tt,
# ff); CZC_INSERTION_LIMIT and CZC_SKEW_LIMIT (ps) may override the limits.
# A routed database's wires are extracted and read back as a SPEF.
source $::env(CZC_FLOW)/common.tcl
source $::env(CZC_FLOW)/clocks.tcl
set corner $::env(CZC_REPORT_CORNER)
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
set_wire_parasitics

# Routed wires are extracted, placed ones estimated. Extraction alone does
# not reach the timer: the parasitics go through a SPEF, and every driver on
# a clock net must then be annotated. (Until run route 3 this report left
# that step out, and timed routed clocks with pin loads only.)
if {[grt::have_detailed_route [block]]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir $out/reports
    set spef $out/reports/clock_report_[file rootname [file tail $::env(CZC_REPORT_ODB)]]_$corner.spef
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
puts "clock report: [file tail $::env(CZC_REPORT_ODB)] at $corner, $parasitics wires"
if {$parasitics eq "extracted"} {
    set text [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        fail "the parasitic annotation report could not be read"
    } else {
        set clock_drivers 0
        foreach line [split $text \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} continue
            set term [[block] findITerm $name]
            if {$term eq "NULL"} {
                set term [[block] findBTerm $name]
            }
            if {$term eq "NULL"} {
                fail "unannotated driver $name not found"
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

# Arrivals in the functional mode. A pin's arrival is taken midway between
# its early and late arrival, so that the derates cancel; the latest late
# arrival is reported beside it.
set ::clock_tree_built 1
read_sdc constraints/czc_func.sdc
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

# Clock-tree slew, in each mode whose constraints limit it
proc clock_tree_pins {} {
    set pins {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            lappend pins $iterm
        }
    }
    return $pins
}

foreach mode {func shift} {
    set sdc constraints/czc_$mode.sdc
    set limit ""
    set file [open $sdc]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_max_transition\s+(\S+)\s+.*-clock_path} $line -> value]} {
            set limit $value
        }
    }
    close $file
    if {$mode ne "func"} {
        read_sdc $sdc
    }
    set worst 0.0
    set worst_pin ""
    set worst_sink 0.0
    set over 0
    foreach iterm [clock_tree_pins] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            set worst_sink [expr {max($worst_sink, $slew)}]
        }
        if {$limit ne "" && $slew > $limit} {
            incr over
            if {$over <= 10} {
                fail [format "%s %s clock slew %.1f ps at %s is over %s ps" $corner $mode $slew [get_full_name $pin] $limit]
            }
        }
    }
    puts [format "%s %s: clock-tree slew at most %.1f ps (%s), at register clock pins %.1f ps, limit %s" $corner $mode \
        $worst $worst_pin $worst_sink [expr {$limit eq "" ? "none in the constraints" : "$limit ps"}]]
    if {$over > 10} {
        fail "$corner $mode: [expr {$over - 10}] more clock pins over the slew limit"
    }
}

if {$failures} {
    puts "clock report: $failures failures at $corner"
    exit 1
}
puts "clock report: pass at $corner"
