source [file join [file dirname [info script]] backend.tcl]

load_routed_stage 11_eco.odb
set_routing_resources

# GLOBAL ROUTE OVERFLOW
# The router writes its congestion file only when it finds congestion, so an absent file says nothing
# here. The figure is taken from the global-route stage's summary, and a missing summary or overflow
# line stops the stage rather than reading as no overflow.
set route_summary $build_dir/9_global_route_summary.txt
if {[catch {open $route_summary} channel]} {
  error "cannot read the global-route overflow: $channel"
}
set overflow_lines [lsearch -all -inline -regexp [split [read $channel] \n] {^overflow\s}]
close $channel
if {[llength $overflow_lines] != 1 ||
    ![regexp {^overflow\s+(\d+|partitions \d+ elsewhere \d+)$} [lindex $overflow_lines 0] -> route_overflow]} {
  error "$route_summary: expected one overflow line with its count, found [llength $overflow_lines]: $overflow_lines"
}

# FILL
# Plain fill in the sites that the decap of the global-route stage left. Decap placed after routing
# breaks Metal1 spacing (M1.b) in this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies
if {![design_is_routed]} {
  error "design has unrouted nets"
}

# SIGN-OFF INPUTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
file copy -force $build_dir/1_synth.v $build_dir/synth.v
file mkdir $build_dir/final
write_verilog $build_dir/final/asfe.v
write_sdc $build_dir/final/asfe.sdc

# EXTRACTED TIMING
# One nominal extraction, with the capacitance unit of each corner's copy scaled as sign-off scales it.
# The copies under the corner names serve the flat skew check.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/asfe.spef
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  write_corner_spef $build_dir/final/asfe.spef $corner $build_dir/final/$name.spef
}
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $build_dir/final/$name.spef
}
sta::redirect_file_begin $build_dir/final_skew.txt
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
sta::redirect_file_end
stage_report final "$route_overflow at global route"
