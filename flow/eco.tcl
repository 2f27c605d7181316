# Post-route repair on extracted wires: the scan_en tree's slew, then setup
# at SS and hold at SS and FF. Only the new and resized cells move, and the
# nets they touch get new guides for the next stage's route.
source $::env(CZC_FLOW)/common.tcl
source $::env(CZC_FLOW)/clocks.tcl
load_built_stage 5_2_drt

# Extracted parasitics of the routed block, from a session of its own
exec env CZC_STAGE=extract CZC_EXTRACT_ODB=$out/5_2_drt.odb CZC_EXTRACT_SPEF=$out/5_3_before.spef \
    openroad -no_init -exit -threads $::env(CZC_THREADS) $::env(CZC_FLOW)/extract.tcl \
    > $out/logs/5_3_before.extract.log 2>@1
read_spef -corner ss $out/5_3_before.spef
read_spef -corner ff $out/5_3_before.spef
read_constraints
report_timing_summary 5_3_before
report_hold

# Each instance's master before the repair
set insts_before [dict create]
foreach inst [[block] getInsts] {
    dict set insts_before [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental


# scan_en and scan_mode are constant in the functional constraints, which
# would hide the scan_en tree from repair_design; they are released for
# this step only, with no setup check, as in the placement and tree stages.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -setup -from [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 10
read_constraints

# repair_design puts estimated parasitics on every net, so the extracted
# ones are read again; only the nets that it built stay estimated
read_spef -corner ss $out/5_3_before.spef
read_spef -corner ff $out/5_3_before.spef

# The wires are extracted, but the next stage routes the block again, which
# moves slack by a few ps either way, so both repairs keep a margin
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 8 -max_buffer_percent 5

# The resizer's count of hold buffers starts again from zero each time it
# takes one back out, so its log line can fall short. The database counts.
set hold_cells 0
foreach inst [[block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && ![dict exists $insts_before [$inst getName]]} {
        incr hold_cells
    }
}
puts "eco: $hold_cells hold cells added"

# Clock leaves near the clock-pin slew limit
# Sign-off holds register clock pins to 60 ps at TT, which is about 68 ps at SS
# on the same extracted wire. A leaf whose registers see more than 62 ps at SS
# is upsized a step at a time. Run signoff 8 routed one leaf beside the kernel
# store to 60.4 ps at TT after the tree stage had upsized it on its estimate.
# The swap comes after the timing repairs, since repair_design refuses a
# design whose extracted parasitics no longer match its cells (EST-0104).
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

set leaves_upsized 0
foreach {from to} {BUFx4f BUFx6f BUFx6f BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f} {
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq "${from}_ASAP7_75t_SL" && [regexp {^clkbuf_leaf_} [$inst getName]]
                && [leaf_slew $inst] > 62.0} {
            $inst swapMaster [[ord::get_db] findMaster ${to}_ASAP7_75t_SL]
            incr leaves_upsized
        }
    }
}
puts "eco: $leaves_upsized clock leaf upsizing steps"

# Long nets near the slew limit
# repair_design judges slew on its own wire estimate, which put one net at
# 208 ps where extraction gave 316 ps (run route 3). Every load whose
# extracted slew is over 85% of the kit's 320 ps limit gets a buffer beside
# its driver, which then drives only the rest of the net. The tighter limit
# stays for the rest of this session only.
set_max_transition [expr {0.85 * 320}] [current_design]
set text [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
set far_loads [dict create]
foreach line [split $text \n] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
    dict lappend far_loads [get_full_name $net] $pin
}
# The slew report also lists drivers, which stay on their net. (Run signoff 2
# passed a driver to insert_buffer as a load, and the net got two drivers.)
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set index 0
dict for {name pins} $far_loads {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    set buffer [odb::dbInst_create [block] $buffer_master eco_slew_$index]
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create [block] eco_slew_${index}_out]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach changed [list $net $output] {
        set drivers [llength [lmap iterm [$changed getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
        if {$drivers != 1} {
            error "[$changed getName] has $drivers drivers after the slew buffer"
        }
    }
    incr index
}
puts "eco: $index nets near the slew limit buffered"

# Only new and resized cells move: the others are locked while they are
# legalized, and placed again after
set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne [[$inst getMaster] getName]} {
        lappend changed $name
    }
}
set changed_names [dict create]
foreach name $changed {
    dict set changed_names $name 1
}
set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set new_cells [expr {[llength [[block] getInsts]] - [dict size $insts_before]}]
puts "eco: [llength $changed] cells new or resized ($new_cells new)"

global_route -end_incremental -congestion_report_file $out/reports/5_3_congestion.rpt
global_connect
source $::env(CZC_FLOW)/report_cells.tcl
save_stage
