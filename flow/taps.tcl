# Well taps and end caps; rows beside the SRAMs are cut with a 2 um halo
source $::env(CZC_FLOW)/common.tcl
load_stage 2_2_pins

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

save_stage
