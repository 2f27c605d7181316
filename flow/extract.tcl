# Extracted parasitics of a routed database (CZC_EXTRACT_ODB) into a SPEF
# (CZC_EXTRACT_SPEF), in a session of its own: extraction changes the
# database's wires, which the calling stage still has to save
source $::env(CZC_FLOW)/common.tcl
read_db $::env(CZC_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CZC_EXTRACT_SPEF)
puts "extract: [file tail $::env(CZC_EXTRACT_ODB)] to [file tail $::env(CZC_EXTRACT_SPEF)]"
