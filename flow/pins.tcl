# Pins: chain bits on the west and east edges, the rest north and south by interface
source $::env(CZC_FLOW)/common.tcl
load_stage 2_1_floorplan

set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set srams [find_srams]

proc left {name} { global srams; return [microns [[[dict get $srams $name] getBBox] xMin]] }
proc right {name} { global srams; return [microns [[[dict get $srams $name] getBBox] xMax]] }
proc bottom {name} { global srams; return [microns [[[dict get $srams $name] getBBox] yMin]] }

# Bits of a port list in order, least significant first
proc bits {ports} {
    set names {}
    foreach port $ports {
        set found {}
        foreach bterm [[block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $port || [regexp [format {^%s\[([0-9]+)\]$} $port] $name -> index]} {
                lappend found [list [expr {$name eq $port ? 0 : $index}] $name]
            }
        }
        if {![llength $found]} {
            error "no port $port"
        }
        lappend names {*}[lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
    }
    return $names
}

# Track positions of each layer, from the tracks the floorplan made
proc on_track {layer position} {
    set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set horizontal [expr {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
    set origins [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set best [lindex $origins 0]
    foreach track $origins {
        if {abs($track - [dbu $position]) < abs($best - [dbu $position])} {
            set best $track
        }
    }
    return [microns $best]
}

# Pins in order at a fixed pitch, centred between two positions on an edge
proc place_pins_along {edge layer pins from to pitch} {
    global die_width die_height
    set count [llength $pins]
    set start [expr {($from + $to - ($count - 1) * $pitch) / 2}]
    if {$start < $from - 1e-6} {
        error "[llength $pins] pins at $pitch um do not fit between $from and $to"
    }
    set index 0
    foreach pin $pins {
        set position [on_track $layer [expr {$start + $index * $pitch}]]
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $die_width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
        }
        set size [expr {$edge in {west east} ? {0.24 0.024} : {0.024 0.24}}]
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Frame chain, west in and east out on M4 at identical offsets, in the
# south strip beside the chain register
set chain_low [microns [[[block] getCoreArea] yMin]]
set chain_high [expr {min([bottom lum], [bottom line1])}]
set chain_pitch 0.96
place_pins_along west M4 [bits {chain_in_angle chain_in_slot chain_in_sync}] $chain_low $chain_high $chain_pitch
place_pins_along east M4 [bits {chain_out_angle chain_out_slot chain_out_sync}] $chain_low $chain_high $chain_pitch

# AHB-Lite above the table channel, pixel input above the line-buffer channel
place_pins_along north M5 [bits {hclk hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp}] \
    [right lum] [left zone] $north_pin_pitch
place_pins_along north M5 [bits {pix_in_valid pix_in_data pix_in_sor pix_in_sof pix_in_ready}] \
    [right line0] [left line1] $north_pin_pitch

# South edge: clock and reset at the southwest corner, scan inputs beside
# them, pixel output under the gain stage, scan outputs further east
set south_pitch 0.288
place_pins_along south M5 [bits {clk rst_n}] 1.0 3.0 1.0
place_pins_along south M5 [bits {scan_mode scan_en scan_in}] 4.0 [right lum] $south_pitch
place_pins_along south M5 [bits {pix_out_valid pix_out_data pix_out_sor pix_out_sof pix_out_ready}] \
    [right kernel] [left line0] $south_pitch
place_pins_along south M5 [bits {scan_out}] [left line0] [left line1] $south_pitch

# Every port placed
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

save_stage
