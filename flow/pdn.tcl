# Power grid: rails, M5 to M7 straps, M8 and M9 straps as the supply pins
source $::env(CZC_FLOW)/common.tcl
load_stage 2_3_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Vertical straps (M5, M7, M9) repeat every 10.8 um, which divides the die
# width, so an abutted twin continues them. M6 and M8 both run east-west and
# never meet, so sparse M7 straps join them; M7 stays light because it
# carries the buses that cross the SRAMs.
# The M9 pairs start 3.0 um inside the west edge and end 3.0 um short of the
# east edge. All 25 pairs then fit in the core, and the 6.0 um gap at a seam
# equals the gap between pairs inside the die.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.72 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart and the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Closer V8 cuts break the spacing rule in the GDS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply pins are reached by M5 straps laid over each macro
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage
