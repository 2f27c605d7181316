# CI gate on a placed database: constraints, SRAM placement and supplies.
# CZC_CHECK_ODB names the database and CZC_CHECK_MODE the mode (func, shift);
# CZC_CHECK_SDC may name another copy of that mode's constraints.
source $::env(CZC_FLOW)/common.tcl
set mode $::env(CZC_CHECK_MODE)
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

read_db $::env(CZC_CHECK_ODB)
read_timing
set_wire_parasitics

# Constraints as sign-off reads them, with every object query required to
# match something
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::strict_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            fail "constraint: COMMAND $args matches nothing"
        }
        return $found
    }]
}
if {[info exists ::env(CZC_CHECK_SDC)]} {
    read_sdc $::env(CZC_CHECK_SDC)
} else {
    read_sdc constraints/czc_$mode.sdc
}

# Every endpoint constrained. In shift mode OpenSTA passes no clock edge
# through an ICG whose SE is held at 1, so only the functional mode is held
# to this here; sign-off times both.
if {$mode eq "func"} {
    set report [sta::redirect_string_begin; check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks; sta::redirect_string_end]
    puts $report
    if {[string trim $report] ne ""} {
        fail "constraint: check_setup reports [llength [split [string trim $report] \n]] lines"
    }
}

# SRAMs legal: placed, fixed, on the site grid, inside the core, apart
set core [[block] getCoreArea]
set site [[lindex [[block] getRows] 0] getSite]
set macros {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        fail "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0} {
        fail "macro $name is off the site grid"
    }
}
foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} continue
        set boxa [$a getBBox]
        set boxb [$b getBBox]
        if {[$boxa xMin] < [$boxb xMax] && [$boxb xMin] < [$boxa xMax] && [$boxa yMin] < [$boxb yMax] && [$boxb yMin] < [$boxa yMax]} {
            fail "macros [$a getName] and [$b getName] overlap"
        }
    }
}
if {[llength $macros] != 5} {
    fail "[llength $macros] SRAMs in place of 5"
}

# Supplies: every supply pin on its net, each grid in one piece with pins.
# Cells may stand off their rows after global placement, so the grid is
# checked on its own.
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "supply: $net $message"
    }
}

if {[llength $failures]} {
    puts "check_place $mode: [llength $failures] failures"
    exit 1
}
puts "check_place $mode: pass"
