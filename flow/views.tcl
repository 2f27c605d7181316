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
set sdc_folder [expr {[info exists ::env(CZC_SDC)] ? $::env(CZC_SDC) : "constraints"}]
set file [open $sdc_folder/czc_func.sdc]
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

# Input slews
# The setup and hold arcs are scalars that keep the input slew they were
# written with, so no input is left at an ideal edge. In the engine every
# chain input but the first copy's is driven by a twin's chain output, so each
# chain input gets the slew of the matching chain output into both pins, from
# the late model's own tables. Every other input, the clocks too, gets the
# slew of the constraints' driving cell into its own pin, from the first row
# of that cell's table in the kit (5 ps at its input). Only the slew is set, so
# the driver's delay stays with the top. From ideal edges the pair's setup
# slack at SS was up to 10 ps optimistic, and every arc of the block was about
# 4.5 ps early against a driven clk pin. The long unbuffered nets from
# pix_in_valid and pix_in_sor (14 to 16 fF) still come out up to 9 ps slow,
# because the top then counts the driver into the whole net as well.
proc read_model {file_name} {
    set file [open $file_name]
    set lines [split [read $file] \n]
    close $file
    return $lines
}

# Linear in the load, and extended past either end of the table
proc interpolate {loads values load} {
    for {set i 1} {$i < [llength $loads] - 1} {incr i} {
        if {$load <= [lindex $loads $i]} break
    }
    set low [lindex $loads [expr {$i - 1}]]
    set high [lindex $loads $i]
    set low_value [lindex $values [expr {$i - 1}]]
    set high_value [lindex $values $i]
    return [expr {$low_value + ($high_value - $low_value) * ($load - $low) / ($high - $low)}]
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

set driver BUFx4_ASAP7_75t_L
set driver_library [lindex [glob $kit/asap7sc7p5t_INVBUF_LVT_${tag}_*.lib] 0]
set file [open $driver_library]
set text [read $file]
close $file
set cell_start [string first "cell ($driver)" $text]
set cell_end [string first "\n  cell (" $text [expr {$cell_start + 1}]]
set pin_start [string first "pin (Y)" $text $cell_start]
if {$cell_start < 0 || $pin_start < 0 || ($cell_end >= 0 && $pin_start > $cell_end)} {
    error "no $driver output pin in $driver_library"
}
foreach edge {rise fall} {
    set pattern [string map [list EDGE $edge] {EDGE_transition \([^)]*\) \{\s*index_1 \("[^"]*"\);\s*index_2 \("([^"]*)"\);\s*values \(\s*\\?\s*"([^"]*)"}]
    if {![regexp -start $pin_start -indices $pattern $text found] || ($cell_end >= 0 && [lindex $found 0] > $cell_end)} {
        error "no $edge transition table for $driver in $driver_library"
    }
    regexp -start $pin_start $pattern $text -> index values
    dict set slews $driver $edge [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}

set characterized 0
foreach port [get_ports * -filter "direction == input"] {
    set input [get_full_name $port]
    if {[string match chain_in_* $input]} {
        set output [string map {chain_in_ chain_out_} $input]
        set load [expr {[dict get $capacitance $input] + [dict get $capacitance $output]}]
    } else {
        set output $driver
        set load [dict get $capacitance $input]
    }
    foreach edge {rise fall} {
        if {![dict exists $slews $output $edge]} {
            error "no $edge transition table for the driver of $input"
        }
        set_input_transition -$edge [interpolate {*}[dict get $slews $output $edge] $load] $port
    }
    incr characterized
}
write_timing_model -scene $corner -library_name czc_${corner}_late -cell_name czc $late
puts "views: $characterized inputs written at a driven slew"

# Reset bound
# rst_n is bounded by set_max_delay -ignore_clock_latency, yet its setup arc
# comes out with the capture clock's latency taken off, as if the bound
# counted from the clock at the registers. At the top, under the block's own
# bound, rst_n then looked about 250 ps better than in flat timing at SS. We
# write the arc as the bound reads it, the path delay plus the setup time,
# from timing without the SDC's derates, which the libraries already carry.
unset_timing_derate
set reset_arcs [dict create]
foreach edge {rise fall} {
    set worst ""
    foreach path_end [find_timing_paths -${edge}_from [get_ports rst_n] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {![$path_end is_path_delay]} {
            error "rst_n: the $edge path to [get_full_name [$path_end pin]] is not under the reset bound"
        }
        set arc [expr {[sta::time_sta_ui [$path_end data_arrival_time]] + [sta::time_sta_ui [$path_end margin]]}]
        if {$worst eq "" || $arc > $worst} {
            set worst $arc
        }
    }
    if {$worst eq ""} {
        error "rst_n: no $edge path under the reset bound"
    }
    dict set reset_arcs $edge $worst
}
set lines {}
set pin ""
set timing_type ""
set replaced 0
foreach line [read_model $late] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set timing_type ""
    }
    regexp {^\s*timing_type : (\S+);} $line -> timing_type
    regexp {^\s*(rise|fall)_constraint\(} $line -> edge
    if {$pin eq "rst_n" && $timing_type eq "setup_rising" && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
        set line [format "%s%.5f%s" $head [dict get $reset_arcs $edge] $tail]
        incr replaced
    }
    lappend lines $line
}
if {$replaced != 2} {
    error "rst_n: $replaced setup tables found in $late, expected 2"
}
set file [open $late.tmp w]
puts -nonewline $file [join $lines \n]
close $file
file rename -force $late.tmp $late
puts [format "views: rst_n setup %.2f ps rising, %.2f ps falling, as its bound reads it" \
    [dict get $reset_arcs rise] [dict get $reset_arcs fall]]

# Early model, for hold at the top
# write_timing_model takes every clock-to-output arc from the late analysis.
# The early model is the late one with each such arc moved by the difference
# between the early and the late arrival at its port, and with the early load
# of each input. Its input checks and clock tree arcs stay as they are, since
# they already come from early and late analysis. The arrivals are read
# without the SDC's derates, like the reset bound above.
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
