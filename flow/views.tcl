# Late and early Liberty models of the final block at one corner (CZC_VIEW_CORNER)
source $::env(CZC_FLOW)/common.tcl
set corner $::env(CZC_VIEW_CORNER)
set views $::env(CZC_VIEWS)
file mkdir $views

read_db $out/6_final.odb
source $platform/liberty_suppressions.tcl

# Derated cell libraries
# write_timing_model sets the SDC's derates aside, so the models would carry
# none. We read the corner's libraries instead as copies whose delay tables
# carry the SDC's 5% (10% on the SRAMs). The early copy is the scene's min
# library and the late copy its max library, so the setup and hold values of
# the inputs come from a late data path against an early clock, and the
# reverse, as in the block's own timing. The net derates are carried by early
# and late copies of the parasitics whose resistances, and so wire delays, are
# scaled the same way.
set tag [dict get {ss SS tt TT ff FF} $corner]
set sources [lsort [glob -nocomplain $kit/asap7sc7p5t_*_{LVT,SLVT}_${tag}_*.lib]]
if {[llength $sources] != 10} {
    error "found [llength $sources] Liberty files for $corner, expected 10"
}
foreach timing {early late} cell_factor {0.95 1.05} sram_factor {0.90 1.10} {
    set folder $::env(CZC_DERATED)/$corner/$timing
    file mkdir $folder
    set libraries($timing) {}
    foreach source [concat $sources [lmap master $sram_masters {string cat $kit/$master.lib}]] {
        set factor [expr {[string match fakeram* [file tail $source]] ? $sram_factor : $cell_factor}]
        set copy $folder/[file tail $source]
        exec python3 $::env(CZC_FLOW)/derate_liberty.py --delay $factor --suffix _$timing $source $copy
        read_liberty $copy
        lappend libraries($timing) $copy
    }
}
foreach timing {early late} factor {0.95 1.05} {
    set parasitics($timing) $::env(CZC_DERATED)/$corner/$timing/6_final.spef
    exec python3 $::env(CZC_FLOW)/derate_spef.py --resistance $factor $out/6_final.spef $parasitics($timing)
}
define_scene $corner -liberty_min $libraries(early) -liberty_max $libraries(late)
read_spef -min $parasitics(early)
read_spef -max $parasitics(late)

# The outside drivers and loads are left out of the views, and the top adds
# its own. write_timing_model would count the clock port's driving cell into
# every arc. It sets the loads aside, but its arcs still carried them: with the
# constraints' 2 fF on chain_out_* they came out about 6 ps slow.
set file [open constraints/czc_func.sdc]
set text [read $file]
close $file
set unloaded $::env(CZC_DERATED)/$corner/czc_func_unloaded.sdc
set file [open $unloaded w]
foreach line [split $text \n] {
    if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} {
        puts $file $line
    }
}
close $file
set ::clock_tree_built 1
read_sdc $unloaded

# Late model, for setup at the top
set late $views/czc_${corner}_late.lib
write_timing_model -scene $corner -library_name czc_${corner}_late -cell_name czc $late

# Chain input slew
# In the engine every chain input but the first copy's is driven by a twin's
# chain output. We take the slew of each chain output into the matching chain
# input from the late model's own tables and write the model again with it.
# With the ideal edge that the constraints leave there, the pair's setup slack
# on the models at SS was up to 10 ps more optimistic against flat timing.
proc read_model {file_name} {
    set file [open $file_name]
    set lines [split [read $file] \n]
    close $file
    return $lines
}

set capacitance [dict create]
set slews [dict create]
set pin ""
foreach line [read_model $late] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*bus\(} $line]} {
        set pin ""
    }
    if {[regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> value]} {
        dict set capacitance $pin $value
    }
    if {[regexp {^\s*(rise|fall)_transition\(} $line -> edge]} {
        set transition $edge
    }
    if {[string match chain_out_* $pin] && [regexp {^\s*index_1\("([^"]*)"\);} $line -> index]} {
        set loads [split [string map {" " ""} $index] ,]
    }
    if {[string match chain_out_* $pin] && [info exists transition]
        && [regexp {^\s*values\("([^"]*)"\);} $line -> values]} {
        dict set slews $pin $transition [list $loads [split $values ,]]
        unset transition
    }
}
foreach port [get_ports chain_in_*] {
    set input [get_full_name $port]
    set output [string map {chain_in_ chain_out_} $input]
    set load [expr {[dict get $capacitance $input] + [dict get $capacitance $output]}]
    foreach edge {rise fall} {
        lassign [dict get $slews $output $edge] loads values
        set slew ""
        for {set i 1} {$i < [llength $loads]} {incr i} {
            set low [lindex $loads [expr {$i - 1}]]
            set high [lindex $loads $i]
            if {$load <= $high || $i == [llength $loads] - 1} {
                set low_slew [lindex $values [expr {$i - 1}]]
                set high_slew [lindex $values $i]
                set slew [expr {$low_slew + ($high_slew - $low_slew) * ($load - $low) / ($high - $low)}]
                break
            }
        }
        if {$slew eq ""} {
            error "no $edge transition table for $output in $late"
        }
        set_input_transition -$edge $slew $port
    }
}
write_timing_model -scene $corner -library_name czc_${corner}_late -cell_name czc $late

# Early model, for hold at the top
# write_timing_model takes every clock-to-output arc from the late analysis.
# The early model is the late one with each such arc moved by the difference
# between the early and the late arrival at its port, and with the early load
# of each input. Its input checks and clock tree arcs stay as they are, since
# they already come from early and late analysis. The arrivals are read
# without the SDC's derates, which the libraries already carry.
unset_timing_derate
set scene [get_scenes $corner]
set early_lines {}
set pin ""
set lines [read_model $late]
set related ""
set timing_type ""
set table ""
set shifted 0
set loads 0
set clocked [dict create]
foreach line $lines {
    if {[regexp {^\s*library\s*\(} $line]} {
        set line "library (czc_${corner}_early) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set timing_type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
    } elseif {[regexp {^(\s*capacitance : )[-0-9.eE+]+;} $line -> head]
              && $pin ne "" && [get_property [get_ports $pin] direction] eq "input"} {
        set load [expr {[[get_nets $pin] capacitance $scene min] * 1e15}]
        set line [format "%s%.4f;" $head $load]
        incr loads
    } elseif {[regexp {^\s*related_pin : "(\S+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> timing_type]} {
        if {$timing_type eq "rising_edge"} {
            if {[dict exists $clocked $pin]} {
                error "$pin has more than one clocked arc in $late"
            }
            dict set clocked $pin $related
        }
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        set table $edge
    } elseif {$timing_type eq "rising_edge" && $table ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
        set port_pin [sta::get_port_pin [get_ports $pin]]
        set offset [expr {[get_property $port_pin arrival_min_$table] - [get_property $port_pin arrival_max_$table]}]
        if {$offset > 0} {
            error "$pin: early $table arrival is later than the late one"
        }
        set values [lmap value [split $values ,] {format %.5f [expr {$value + $offset}]}]
        set line "$head[join $values ,]$tail"
        incr shifted
    }
    if {[regexp {^\s*(rise|fall)_transition\(} $line]} {
        set table ""
    }
    lappend early_lines $line
}
if {$shifted != 2 * [dict size $clocked] || $shifted == 0 || $loads == 0} {
    error "early model: $shifted clock-to-output tables moved for [dict size $clocked] arcs, $loads input loads"
}
set file [open $views/czc_${corner}_early.lib.tmp w]
puts -nonewline $file [join $early_lines \n]
close $file
file rename -force $views/czc_${corner}_early.lib.tmp $views/czc_${corner}_early.lib
puts "views: early model with $shifted clock-to-output tables moved and $loads input loads"
puts "views: [file tail $late], [file tail $views/czc_${corner}_early.lib]"
