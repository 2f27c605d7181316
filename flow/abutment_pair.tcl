# Netlist and port parasitics of two abutted copies, for flow/abutment.tcl

# Ports of the block {name direction range}, from the final netlist's header
proc block_ports {netlist} {
    set ports {}
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
            lappend ports [list $name $direction $range]
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $file
    if {![llength $ports]} {
        error "no ports found in $netlist"
    }
    return $ports
}

# Every chain bit, as a field name with its index ("angle[3]", "sync")
proc chain_fields {ports} {
    set fields {}
    foreach port $ports {
        lassign $port name direction range
        if {![regexp {^chain_out_(\w+)$} $name -> field]} continue
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend fields "$field\[$bit\]"
            }
        } else {
            lappend fields $field
        }
    }
    return $fields
}

# The top-level net of a copy's port: west's chain outputs and east's chain
# inputs meet on link_* nets, both copies share clk, and every other port is
# brought out under its copy's name
proc top_net {side port} {
    if {$port eq "clk"} {
        return clk
    }
    if {[regexp {^chain_out_(.+)$} $port -> field]} {
        return [expr {$side eq "west" ? "link_$field" : $port}]
    }
    if {[regexp {^chain_in_(.+)$} $port -> field]} {
        return [expr {$side eq "east" ? "link_$field" : $port}]
    }
    return ${side}_$port
}

# Pair top module, written beside the other outputs
proc write_pair {ports file_name} {
    set names {}
    set declarations {}
    set links {}
    foreach side {west east} {
        set connections($side) {}
    }
    foreach port $ports {
        lassign $port name direction range
        foreach side {west east} {
            set net [top_net $side $name]
            lappend connections($side) ".$name\($net\)"
            if {[string match link_* $net]} {
                if {$side eq "west"} {
                    lappend links " wire $range $net;"
                }
            } elseif {$net ni $names} {
                lappend names $net
                lappend declarations " [join [concat $direction $range]] $net;"
            }
        }
    }
    set file [open $file_name.tmp w]
    puts $file "// Two czc copies abutted west to east, written by flow/abutment_pair.tcl"
    puts $file "module czc_pair ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file [join $links \n]
    foreach side {west east} {
        puts $file " czc $side ([join $connections($side) {, }]);"
    }
    puts $file "endmodule"
    close $file
    file rename -force $file_name.tmp $file_name
}

# The block's port nets {id ports pins caps resistors}, its header lines and
# its name map
proc read_port_nets {spef} {
    set header {}
    set names [dict create]
    set nets {}
    set section header
    set file [open $spef]
    while {[gets $file line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set keyword [lindex [split $line] 0]
            if {$keyword eq "*NAME_MAP"} {
                set section names
                continue
            }
            if {$keyword eq "*PORTS"} {
                set section ports
                continue
            }
            if {$keyword eq "*D_NET"} {
                set section conn
                set net [list [lindex $line 1] {} {} {} {}]
                continue
            }
        }
        switch $section {
            header {
                if {[string match {\*DESIGN *} $line]} {
                    set line {*DESIGN "czc_pair"}
                } elseif {[string match {\*PROGRAM *} $line]} {
                    set line {*PROGRAM "flow/abutment_pair.tcl"}
                }
                if {$line ne ""} {
                    lappend header $line
                }
            }
            names {
                if {[llength $line] == 2} {
                    dict set names [lindex $line 0] [lindex $line 1]
                }
            }
            conn {
                if {[string match {\*P *} $line]} {
                    lset net 1 [concat [lindex $net 1] [list [lrange $line 1 2]]]
                } elseif {[string match {\*I *} $line]} {
                    lset net 2 [concat [lindex $net 2] [list $line]]
                } elseif {$line eq "*CAP"} {
                    set section [expr {[llength [lindex $net 1]] ? "cap" : "skip"}]
                }
            }
            cap {
                if {$line eq "*RES"} {
                    set section res
                } elseif {$line ne ""} {
                    lset net 3 [concat [lindex $net 3] [list $line]]
                }
            }
            res {
                if {$line eq "*END"} {
                    lappend nets $net
                    set section skip
                } elseif {$line ne ""} {
                    lset net 4 [concat [lindex $net 4] [list $line]]
                }
            }
        }
    }
    close $file
    if {![llength $nets] || ![dict size $names]} {
        error "no port nets or no name map read from $spef"
    }
    return [list $header $names $nets]
}

# A node of a copy's port net, named from the top. The port itself becomes
# the top port, or for a link net the node where the two copies meet.
proc top_node {token net side} {
    upvar 1 names names top top port port
    if {$token eq $port} {
        return [expr {[string match link_* $top] ? "$top:1" : $top}]
    }
    lassign [split $token :] prefix suffix
    if {$prefix eq $net} {
        return "$top:[expr {2 * $suffix + ($side eq "west" ? 2 : 3)}]"
    }
    if {[dict exists $names $prefix]} {
        set prefix [dict get $names $prefix]
    }
    return "$side/$prefix:$suffix"
}

# Top-level SPEF of the pair's boundary nets. Read with -path, a copy's SPEF
# leaves every net that crosses its boundary without wires, since the
# driver and its loads then sit in different copies or at the top. Each
# copy's port nets are joined here: west's chain outputs with east's chain
# inputs where the pins meet, and both clk nets at the one clk port.
# Coupling caps on these nets are grounded, as read_spef does by default.
proc write_port_spef {spef file_name} {
    lassign [read_port_nets $spef] header names nets
    set joined [dict create]
    foreach entry $nets {
        lassign $entry net net_ports net_pins net_caps net_resistors
        if {[llength $net_ports] != 1} {
            error "net $net of $spef joins [llength $net_ports] ports"
        }
        lassign [lindex $net_ports 0] port direction
        set own [lmap line $net_pins {lindex $line 1}]
        foreach side {west east} {
            set top [top_net $side $port]
            if {![dict exists $joined $top]} {
                dict set joined $top [dict create ports {} pins {} caps {} resistors {} total 0.0]
            }
            if {![string match link_* $top]} {
                dict set joined $top ports [list [list $top $direction]]
            }
            foreach line $net_pins {
                dict with joined $top {
                    lappend pins [lreplace $line 1 1 [top_node [lindex $line 1] $net $side]]
                }
            }
            foreach line $net_caps {
                set node [lindex $line 1]
                if {[llength $line] == 4} {
                    set first [lindex [split $node :] 0]
                    if {$first ne $net && $node ne $port && $node ni $own} {
                        set node [lindex $line 2]
                    }
                }
                set value [lindex $line end]
                dict with joined $top {
                    lappend caps [list [top_node $node $net $side] $value]
                    set total [expr {$total + $value}]
                }
            }
            foreach line $net_resistors {
                lassign $line index from to value
                dict with joined $top {
                    lappend resistors [list [top_node $from $net $side] [top_node $to $net $side] $value]
                }
            }
        }
    }
    set file [open $file_name.tmp w]
    puts $file [join $header \n]
    dict for {top entry} $joined {
        puts $file "\n*D_NET $top [format %.6g [dict get $entry total]]\n*CONN"
        foreach port [dict get $entry ports] {
            puts $file "*P [join $port]"
        }
        puts $file [join [dict get $entry pins] \n]
        puts $file "*CAP"
        set index 0
        foreach cap [dict get $entry caps] {
            puts $file "[incr index] [join $cap]"
        }
        puts $file "*RES"
        set index 0
        foreach resistor [dict get $entry resistors] {
            puts $file "[incr index] [join $resistor]"
        }
        puts $file "*END"
    }
    close $file
    file rename -force $file_name.tmp $file_name
    return [dict size $joined]
}
