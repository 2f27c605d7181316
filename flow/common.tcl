# Kit, corners and helpers for the OpenROAD stages
set_thread_count $::env(CZC_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CZC_OUT)
set kit $::env(CZC_KIT)
set stage $::env(CZC_STAGE)
set sram_masters {fakeram_256x128 fakeram7_256x256 fakeram7_64x256}
set north_pin_pitch 0.288

# Physical views, read once by the floorplan
proc read_physical {} {
    global platform sram_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
}

# Timing views: setup at SS, hold at SS and FF. The SRAMs ship only a
# typical view, which serves both corners under the SDC's 10% derate.
proc read_timing {} {
    global kit platform sram_masters
    source $platform/liberty_suppressions.tcl
    define_corners ss ff
    foreach corner {ss ff} tag {SS FF} {
        foreach lib [lsort [glob $kit/asap7sc7p5t_*_{LVT,SLVT}_${tag}_*.lib]] {
            read_liberty -corner $corner $lib
        }
        foreach master $sram_masters {
            read_liberty -corner $corner $kit/$master.lib
        }
    }
}

# Wire parasitics before routing. The platform's layer values are replaced
# on M2 to M7 and on the vias by the values that release 1.0's routed wires
# extracted with, since the platform's M2 resistance was 55% high and its M4
# and M7 capacitance 18% high and 31% low. The platform gives M8 and M9 no resistance, which the
# grid analysis needs: these are the extraction rules' values.
proc set_wire_parasitics {} {
    global platform
    source $platform/setRC.tcl
    foreach {layer resistance capacitance} {
        M2 29.7e-3 0.164
        M3 31.3e-3 0.162
        M4 18.0e-3 0.160
        M5 19.0e-3 0.177
        M6 11.9e-3 0.176
        M7 12.5e-3 0.219
    } {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} {V1 17.7e-3 V2 17.7e-3 V3 17.7e-3 V4 12.1e-3 V5 12.1e-3 V6 8.8e-3} {
        set_layer_rc -via $via -resistance $resistance
    }
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # Clock nets that drive no register route on M6 (horizontal) and M5
    # (vertical) under the trunk rule. They have a signal wire's resistance,
    # and the rule's double spacing takes about 40% off its capacitance.
    set_wire_rc -clock -h_resistance 11.9e-3 -h_capacitance 0.100 -v_resistance 19.0e-3 -v_capacitance 0.115
}

# The flow times the functional mode. Scan inputs are timed there too, since
# the kit's SI checks do not depend on SE. The shift mode also checks hold
# from rst_n, which drives the reset synchronizer's first stage like data
# while scan_mode is set, against a minimum input delay of 0 from the mean
# clock arrival; the functional mode has no hold check on rst_n. The flow
# adds that check here, as the shift constraints state it, so that hold
# repair covers it (run route 2 missed it by 18.5 ps in shift mode).
proc read_constraints {} {
    read_sdc constraints/czc_func.sdc
    unset_path_exceptions -hold -from [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
}

# Repair keeps to the cells that synthesis may use, scan flops aside
proc load_stage {previous} {
    global out
    read_db $out/$previous.odb
    read_timing
    set_dont_use {DFFHQx4* DFFL* SDFL* ICG*}
    set_wire_parasitics
    read_constraints
}

proc save_stage {} {
    global out stage
    write_db $out/$stage.odb
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# The one instance of an SRAM master whose path matches a pattern. Memories
# are found by master and wrapper name, never by a fixed hierarchy.
proc find_sram {master pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -nocase $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching '$pattern', found [llength $found]: [lmap inst $found {$inst getName}]"
    }
    return [lindex $found 0]
}

proc find_srams {} {
    return [dict create \
        lum [find_sram fakeram7_256x256 {lum}] \
        zone [find_sram fakeram7_256x256 {zone}] \
        kernel [find_sram fakeram7_64x256 {kernel}] \
        line0 [find_sram fakeram_256x128 {line[^0-9]*0([^0-9]|$)}] \
        line1 [find_sram fakeram_256x128 {line[^0-9]*1([^0-9]|$)}]]
}

# Register roles written by synthesis. The database escapes the brackets of
# flattened register names.
proc read_roles {} {
    global out
    set roles [dict create czc_reset_sync {} czc_sync {} czc_sync_first {}]
    set file [open $out/1_synth.roles]
    while {[gets $file line] >= 0} {
        dict lappend roles [lindex $line 0] [string map {[ \\[ ] \\]} [lindex $line 1]]
    }
    close $file
    return $roles
}

proc report_timing_summary {name} {
    global out
    set file $out/reports/$name.txt
    report_worst_slack -max > $file
    report_tns -max >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} >> $file
    report_checks -path_delay max -group_path_count 100 -format end >> $file
    report_design_area >> $file
    puts "$name: WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
 TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
}
