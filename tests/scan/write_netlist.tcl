# Logical netlist of a database for the scan shift simulation
read_db $::env(CZC_SCAN_ODB)

# physical-only masters: taps, fill, decap, end caps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CZC_SCAN_NETLIST)
