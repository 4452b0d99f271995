source [file join [file dirname [info script]] ../common/load.tcl]

load_stage $build_dir/3_scan.odb {slow fast}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 stripes are the block pins. Each stripe blocks four positions of the top's 3.28 um
# TopMetal1 track grid and each gap leaves three tracks free, so the stripes cover 42% of the width.
set stripe_width 8.20
set stripe_spacing 11.48
set stripe_pitch 39.36
set stripe_edge 13.94              ;# 2.46 um from a centre of the top's track grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -spacing $stripe_spacing -pitch $stripe_pitch \
  -offset [expr {$stripe_edge + $stripe_width / 2 - $core_margin_x}] -starts_with POWER -extend_to_boundary

# Two via columns per rail crossing keep the stacks from closing the Metal2 and Metal4 tracks under the stripes.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# CAPTURE BUFFER GRID
# The memories bring their supplies up on Metal4 only, so Metal5 straps cross those pins and meet the stripes.
define_pdn_grid -name capture_buffers -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid capture_buffers -layer Metal5 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid capture_buffers -layers {Metal4 Metal5}
add_pdn_connect -grid capture_buffers -layers {Metal5 TopMetal1}

pdngen
check_supplies
source [file join [file dirname [info script]] band_pins.tcl]

write_db $build_dir/4_pdn.odb
