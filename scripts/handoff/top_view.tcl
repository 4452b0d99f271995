set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist

# LIBRARIES
# The partition's Liberty is the copy in the handoff folder: the top's model rests on the views it ships with.
array set lib_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform_dir/lib/sg13g2_stdcell_$lib_corner($corner).lib
read_liberty ${sram_lib}_$sram_corner($corner).lib
read_liberty $::env(HANDOFF_PARTITION_LIB)

# DATABASE AND PARASITICS
# The sign-off SPEF declares '|' as its divider and keeps '/' inside flat names, as the database does.
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne "asfe"} {
  error "$::env(HANDOFF_DB) holds [$block getName], not asfe"
}
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# CONSTRAINTS
# As for the partition's views, set_driving_cell is switched off while the SDC is read, since
# write_timing_model would count the driving cell into every arc. Drive, load and derates are
# cleared for the level above to apply.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
set_load 0 [all_outputs]
unset_timing_derate
set_case_analysis 0 [get_ports test_mode]

# TIMING MODEL
write_timing_model -library_name asfe_$corner -cell_name asfe $output
if {![file exists $output] || [file size $output] == 0} {
  error "write_timing_model left no $output"
}
