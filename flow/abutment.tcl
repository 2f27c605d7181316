# Chain timing of two abutted copies at one corner (CZC_ABUT_CORNER), flat
# or on the late and early Liberty models (CZC_ABUT_TIMING), in sta
source $::env(CZC_FLOW)/abutment_pair.tcl
set out $::env(CZC_OUT)
set kit $::env(CZC_KIT)
set work $::env(CZC_ABUT_OUT)
set corner $::env(CZC_ABUT_CORNER)
set timing $::env(CZC_ABUT_TIMING)
set fault [expr {[info exists ::env(CZC_ABUT_FAULT)] ? $::env(CZC_ABUT_FAULT) : ""}]
if {$timing ni {flat model} || $corner ni {ss tt ff} || $fault ni {"" slow_model}} {
    error "unknown timing '$timing', corner '$corner' or fault '$fault'"
}
set failures 0
set results_file $work/$corner/[join [concat $timing $fault] _].txt
file mkdir $work/$corner
file delete $results_file

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# Pair netlist
set netlist $out/6_final.v
set ports [block_ports $netlist]
set fields [chain_fields $ports]
write_pair $ports $work/czc_pair.v
puts "abutment: $timing timing at $corner, [llength $fields] chain bits"

# Cells and SRAMs of the corner, as the flow's read_corner reads them. That
# proc can't be used here: the kit's suppression file calls suppress_message,
# which sta names suppress_msg.
suppress_msg 1212
set tag [dict get {ss SS tt TT ff FF} $corner]
set libraries [lsort [glob -nocomplain $kit/asap7sc7p5t_*_{LVT,SLVT}_${tag}_*.lib]]
if {[llength $libraries] != 10} {
    error "found [llength $libraries] Liberty files for $corner, expected 10"
}
foreach master {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
    lappend libraries $kit/$master.lib
}
foreach lib $libraries {
    read_liberty $lib
}

# Flat: both copies' netlists with their own parasitics, then the joined
# port nets
if {$timing eq "flat"} {
    read_verilog $netlist
    read_verilog $work/czc_pair.v
    link_design czc_pair
    foreach side {west east} {
        read_spef -path $side $out/6_final.spef
    }
    set joined [write_port_spef $out/6_final.spef $work/czc_pair_ports.spef]
    read_spef $work/czc_pair_ports.spef
    puts "abutment: $joined top-level nets joined from the copies' port nets"
    set source "[file tail $netlist], [file tail $out/6_final.spef]"

    # Drivers left without wires may only be those that the block alone
    # also has (unused SRAM outputs, unread inputs), never a chain or clk net
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "the parasitic annotation report could not be read"
    } else {
        puts "abutment: $unannotated drivers unannotated, $partial partially"
        if {$partial > 0} {
            fail "$partial drivers are partially annotated"
        }
        foreach line [split $text \n] {
            if {[regexp {^\s*(clk|chain_\S+|west/\S+|east/\S+)\s*$} $line -> name]} {
                set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
                if {$net eq ""} {
                    set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
                }
                # a spare gate's open output has a pin but no net
                if {$net ne "" && $net ne "NULL" && [regexp {(^|/)(clk|link_|chain_)} [get_full_name $net]]} {
                    fail "[get_full_name $net] has no parasitics"
                }
            }
        }
    }
}

# Models: both copies bound to the corner's late model for setup and its
# early model for hold. The fault run reads copies whose clk to chain_out
# arcs are 20 ps slower.
if {$timing eq "model"} {
    set models {}
    foreach kind {late early} {
        set model $::env(CZC_VIEWS)/czc_${corner}_$kind.lib
        if {$fault eq "slow_model"} {
            set file [open $model]
            set lines [split [read $file] \n]
            close $file
            set inside 0
            set table ""
            set count 0
            set slowed {}
            foreach line $lines {
                if {[regexp {^\s*pin\("(\S+)"\)} $line -> pin]} {
                    set inside [string match chain_out_* $pin]
                }
                regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
                if {$inside && [string match cell_* $table] && [regexp {^(\s*values\(")([^"]*)(".*)$} $line -> head values tail]} {
                    set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + 20.0}]}]
                    set line "$head[join $values ,]$tail"
                    incr count
                }
                lappend slowed $line
            }
            if {$count == 0} {
                error "no chain_out delay table found in $model"
            }
            set model $work/$corner/czc_${corner}_${kind}_slow.lib
            set file [open $model w]
            puts $file [join $slowed \n]
            close $file
            puts "abutment: fault model $model, $count delay tables 20 ps slower"
        }
        read_liberty $model
        dict set models $kind $model
    }
    read_verilog $work/czc_pair.v
    link_design czc_pair
    define_scene $corner -liberty_min [concat $libraries [dict get $models early]] \
        -liberty_max [concat $libraries [dict get $models late]]
    set source "[file tail [dict get $models late]], [file tail [dict get $models early]]"
}

# Constraints of the pair
set ::clock_tree_built 1
read_sdc tests/abutment/czc_pair.sdc
if {$timing eq "model"} {
    read_sdc tests/abutment/czc_pair_model.sdc
}

# Chain paths: the worst setup and hold path through each bit, which must
# start in the west copy and end in the east copy (on the model, at its
# chain_in pin)
set results {}
foreach field $fields {
    set entry [list $field]
    foreach side {max min} check {setup hold} {
        set paths [find_timing_paths -through [get_pins west/chain_out_$field] -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
        set worst ""
        foreach path $paths {
            if {$worst eq "" || [$path slack] < [$worst slack]} {
                set worst $path
            }
        }
        if {$worst eq "" || [$worst slack] > 1e-3} {
            fail "$timing: no constrained $check path through chain bit $field"
            lappend entry - - -
            continue
        }
        set start [get_full_name [[[$worst path] start_path] pin]]
        set end [get_full_name [$worst pin]]
        if {![string match west/* $start] || ![string match east/* $end]
            || ($timing eq "model" && $end ne "east/chain_in_$field")} {
            fail "$timing: the $check path of chain bit $field runs from $start to $end"
        }
        lappend entry [format %.2f [sta::time_sta_ui [$worst slack]]] $start $end
    }
    lappend results $entry
}

# The flat results carry the dates of the netlist, parasitics and pair
# constraints they were timed on, so that a model run can't be compared
# against an older layout
proc stamp {} {
    global out
    return [list [file mtime $out/6_final.v] [file mtime $out/6_final.spef] [file mtime tests/abutment/czc_pair.sdc]]
}

set file [open $results_file w]
puts $file [list stamp {*}[stamp]]
foreach entry $results {
    puts $file $entry
}
close $file

puts "$timing timing from $source"
puts [format "%-10s %10s %10s  %s" "chain bit" "setup" "hold" "setup path"]
foreach entry $results {
    lassign $entry field setup start end hold
    puts [format "%-10s %10s %10s  %s -> %s" $field $setup $hold $start $end]
}

proc worst {entries index} {
    set values {}
    foreach entry $entries {
        set value [lindex $entry $index]
        if {[string is double -strict $value]} {
            lappend values $value
        }
    }
    return [expr {[llength $values] ? [format %.2f [tcl::mathfunc::min {*}$values]] : "-"}]
}

# Models against flat timing, bit by bit
if {$timing eq "model"} {
    set flat [dict create]
    set flat_stamp ""
    if {[catch {open $work/$corner/flat.txt} file]} {
        fail "no flat results at $corner in $work/$corner"
    } else {
        while {[gets $file line] >= 0} {
            if {[lindex $line 0] eq "stamp"} {
                set flat_stamp [lrange $line 1 end]
            } else {
                dict set flat [lindex $line 0] $line
            }
        }
        close $file
        if {$flat_stamp ne [stamp]} {
            fail "the flat results at $corner are older than the netlist, parasitics or pair constraints"
        }
    }

    puts [format "%-10s %10s %10s %8s %10s %10s %8s" "chain bit" "flat setup" "model" "diff" "flat hold" "model" "diff"]
    set largest 0.0
    foreach entry $results {
        set field [lindex $entry 0]
        if {![dict exists $flat $field]} {
            fail "chain bit $field is missing in the flat results at $corner"
            continue
        }
        set row [list $field]
        set misses {}
        foreach index {1 4} check {setup hold} {
            set flat_slack [lindex [dict get $flat $field] $index]
            set model_slack [lindex $entry $index]
            if {![string is double -strict $flat_slack] || ![string is double -strict $model_slack]} {
                lappend misses "$corner chain bit $field $check slack is missing (flat $flat_slack, model $model_slack)"
                lappend row $flat_slack $model_slack -
                continue
            }
            set difference [expr {$model_slack - $flat_slack}]
            set largest [expr {max($largest, abs($difference))}]
            lappend row $flat_slack $model_slack [format %+.2f $difference]
            if {abs($difference) > 10.0} {
                lappend misses [format "%s chain bit %s %s slack: model %.2f ps, flat %.2f ps, %+.2f ps apart, over 10 ps" \
                    $corner $field $check $model_slack $flat_slack $difference]
            }
        }
        puts [format "%-10s %10s %10s %8s %10s %10s %8s" {*}$row]
        foreach miss $misses {
            fail $miss
        }
    }
    set flat_results [dict values $flat]
    puts [format "%s chain: worst setup flat %s ps, model %s ps; worst hold flat %s ps, model %s ps; largest difference %.2f ps" \
        $corner [worst $flat_results 1] [worst $results 1] [worst $flat_results 4] [worst $results 4] $largest]
} else {
    puts [format "%s chain: worst setup flat %s ps; worst hold flat %s ps" $corner [worst $results 1] [worst $results 4]]
}

if {$failures} {
    puts "abutment: $failures failures in $timing timing at $corner"
    exit 1
}
puts "abutment: $timing timing at $corner passes"
