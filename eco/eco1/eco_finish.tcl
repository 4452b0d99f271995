# ECO STAGE 4: SIGN-OFF INPUTS OF REVISION 2
# The routed revision 2 gets the same sign-off inputs as the released top's finish stage. No cell is
# placed, so the release's fill stays as it is.
source [file join [file dirname [info script]] ../../flow/asfe/backend.tcl]

load_routed_stage eco_routed.odb
check_placement -verbose
check_supplies
if {![design_is_routed]} {
  error "design has unrouted nets"
}

# ANTENNAS
# No diode can be added, so a ratio that the change breaks stops the stage.
if {[check_antennas -report_file $build_dir/eco_antennas.txt]} {
  error "the ECO breaks the antenna ratio, see $build_dir/eco_antennas.txt"
}

# SIGN-OFF INPUTS
write_db $build_dir/final.odb
write_def $build_dir/final.def
file mkdir $build_dir/final
write_verilog $build_dir/final/asfe.v
write_sdc $build_dir/final/asfe.sdc

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/asfe.spef
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  write_corner_spef $build_dir/final/asfe.spef $corner $build_dir/final/$name.spef
}
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $build_dir/final/$name.spef
}
sta::redirect_file_begin $build_dir/final_timing.txt
report_checks -path_delay max -scenes slow -to [get_pins {u_sample_registers/lock_*/D}] -digits 3
report_checks -path_delay min -scenes fast -to [get_pins {u_sample_registers/lock_*/D}] -digits 3
report_checks -path_delay max -scenes slow -digits 3
report_checks -path_delay min -scenes fast -digits 3
sta::redirect_file_end
