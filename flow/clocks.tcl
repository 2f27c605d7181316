# Clock sinks, their arrivals and the tree's branches, for the stages after the tree

# Clock source of a clock net, traced back through buffers and clock gates:
# the port, and the clock gate whose branch the net is on ("" for none)
proc clock_source {net} {
    set gate ""
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gate]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            if {$gate eq ""} {
                set gate [$driver getName]
            }
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
    }
    return [list "" $gate]
}

# Late and early rising arrival (ps) at every register and SRAM clock pin:
# {pin port gate late early macro}
proc clock_sink_arrivals {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] eq "NULL"} continue
        lassign [clock_source [$iterm getNet]] port gate
        lappend found [list [get_full_name $pin] $port $gate \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
            [[[$iterm getInst] getMaster] isBlock]]
    }
    return $found
}

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

# Insertion, skew and each clock gate's branch against the registers' mean
proc report_branches {file} {
    set arrivals [clock_sink_arrivals]
    foreach port {clk hclk} {
        set registers [lmap entry $arrivals {expr {[lindex $entry 1] eq $port && ![lindex $entry 5] ? [lindex $entry 3] : [continue]}}]
        set all [lmap entry $arrivals {expr {[lindex $entry 1] eq $port ? [lindex $entry 3] : [continue]}}]
        if {![llength $all]} continue
        set average [mean $registers]
        puts $file [format "%s: %d sinks, insertion %.1f ps, skew %.1f ps, register mean %.1f ps" $port [llength $all] \
            [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $average]
        set groups [dict create]
        foreach entry $arrivals {
            if {[lindex $entry 1] ne $port} continue
            set key [expr {[lindex $entry 5] ? [lindex $entry 0] : ([lindex $entry 2] eq "" ? "ungated" : [lindex $entry 2])}]
            dict lappend groups $key [lindex $entry 3]
        }
        dict for {key values} $groups {
            puts $file [format "  %-60s %5d  mean %+6.1f  min %+6.1f  max %+6.1f" $key [llength $values] \
                [expr {[mean $values] - $average}] [expr {[tcl::mathfunc::min {*}$values] - $average}] [expr {[tcl::mathfunc::max {*}$values] - $average}]]
        }
    }
}

# Once the tree is built, the port budgets count from its mean arrival, so
# the constraints are read again over estimated wires
proc load_built_stage {previous} {
    set ::clock_tree_built 1
    load_stage $previous
    estimate_parasitics -placement
    read_constraints
}

# One corner a session: its own cells and the SRAMs' typical view
proc read_corner {corner} {
    global kit platform sram_masters
    source $platform/liberty_suppressions.tcl
    set tag [dict get {ss SS tt TT ff FF} $corner]
    set libraries [lsort [glob -nocomplain $kit/asap7sc7p5t_*_{LVT,SLVT}_${tag}_*.lib]]
    if {[llength $libraries] != 10} {
        error "found [llength $libraries] Liberty files for $corner, expected 10"
    }
    foreach lib $libraries {
        read_liberty $lib
    }
    foreach master $sram_masters {
        read_liberty $kit/$master.lib
    }
}

# Worst hold slack at each corner
proc report_hold {} {
    foreach corner {ss ff} {
        set path [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] 0]
        puts [format "hold %s: %.1f ps" $corner [sta::time_sta_ui [$path slack]]]
    }
}
