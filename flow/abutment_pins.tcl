# Pin twins of two copies abutted on the LEF abstract, both R0, east at x = die width
set platform $::env(FLOW_HOME)/platforms/asap7
set lef $::env(CZC_VIEWS)/czc.lef
set shift [expr {[info exists ::env(CZC_ABUT_SHIFT)] ? $::env(CZC_ABUT_SHIFT) : 0}]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster czc]
if {$master eq "NULL"} {
    error "no macro czc in $lef"
}
set width [$master getWidth]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {dbu} {
    global units
    return [format %.3f [expr {double($dbu) / $units}]]
}

# CZC_ABUT_SHIFT moves the east copy north by that many M4 tracks: the fault
# case, in which no pin may meet its twin
set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set east_x $width
set east_y [expr {$shift * $pitch}]
puts "abutment pins: [file tail $lef], die [um $width] x [um [$master getHeight]] um, east copy at ([um $east_x], [um $east_y]) um"

# Pin shapes {name layer xl yl xh yh}, in the copy's own coordinates
set shapes {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lappend shapes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Shapes of the west copy against those of the east copy; shapes that
# share an edge or a corner touch
set meets [dict create]
foreach west $shapes {
    lassign $west west_name west_layer west_xl west_yl west_xh west_yh
    foreach east $shapes {
        lassign $east east_name east_layer east_xl east_yl east_xh east_yh
        if {$east_layer ne $west_layer} continue
        if {$west_xh < $east_xl + $east_x || $east_xh + $east_x < $west_xl} continue
        if {$west_yh < $east_yl + $east_y || $east_yh + $east_y < $west_yl} continue
        dict set meets [list $west_name $east_name] $west_layer
    }
}

# A chain pin's twin is its other end; the supply straps run on into the
# next copy, so a supply pin's twin is itself
proc twin {name} {
    global supplies
    if {$name in $supplies} {
        return $name
    }
    if {[regexp {^chain_out_(.+)$} $name -> field]} {
        return chain_in_$field
    }
    if {[regexp {^chain_in_(.+)$} $name -> field]} {
        return chain_out_$field
    }
    return ""
}

# Every pin on the east edge must meet its twin on the east copy, and every
# pin on the west edge its twin on the west copy
set checked {}
foreach shape $shapes {
    lassign $shape name layer xl yl xh yh
    foreach edge {east west} copy {west east} other {east west} at [list $xh $xl] line [list $width 0] {
        if {$at != $line || [dict exists $checked $edge,$name]} continue
        dict set checked $edge,$name 1
        set partner [twin $name]
        if {$partner eq "" || ($name ni $supplies && ($edge eq "east") != [string match chain_out_* $name])} {
            fail "$name on the $edge edge is neither a supply nor a chain pin of that edge, so it has no twin"
            continue
        }
        set pair [expr {$edge eq "east" ? [list $name $partner] : [list $partner $name]}]
        if {![dict exists $meets $pair]} {
            fail "$copy $name at y [um $yl] to [um $yh] um on $layer does not meet $partner of the $other copy"
        }
    }
}
if {![dict size $checked]} {
    fail "no pin lies on the west or east edge of $lef"
}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    foreach pattern {chain_in_* chain_out_*} edge {west east} {
        if {[string match $pattern $name] && ![dict exists $checked $edge,$name]} {
            fail "$name is not on the $edge edge"
        }
    }
}

# No pin may touch one of another name
dict for {pair layer} $meets {
    lassign $pair west_name east_name
    if {[twin $west_name] ne $east_name || !($west_name in $supplies || [string match chain_out_* $west_name])} {
        fail "west $west_name touches east $east_name on $layer"
    }
}

set chain_pins [llength [lsearch -all [dict keys $checked] *,chain_*]]
set supply_pins [expr {[dict size $checked] - $chain_pins}]
puts "abutment pins: [dict size $checked] edge pins checked ($chain_pins chain, $supply_pins supply), [dict size $meets] pairs meet"
if {$failures} {
    puts "abutment pins: $failures failures"
    exit 1
}
puts "abutment pins: pass"
