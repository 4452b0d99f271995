source [file join [file dirname [info script]] load.tcl]

load_stage 4_pdn.odb {slow fast}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

close_channels

# GLOBAL PLACEMENT
# Timing-driven mode stays off, which IHP needs once the flops are scan flops.
global_placement -density $place_density -pad_left 1 -pad_right 1 -routability_driven

report_design_area
write_db $build_dir/5_global_place.odb
