source [file join [file dirname [info script]] arcs.tcl]
source [file join [file dirname [info script]] ../flat_parasitics.tcl]

set corner $::env(HANDOFF_CORNER)
set period $::env(HANDOFF_PERIOD)
set load $::env(HANDOFF_LOAD)
set outputs $::env(HANDOFF_OUTPUTS)
set inputs $::env(HANDOFF_INPUTS)

# LIBRARIES
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
array set lib_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform_lib/sg13g2_stdcell_$lib_corner($corner).lib
read_liberty ${sram_lib}_$sram_corner($corner).lib

# NETLIST AND PARASITICS
read_verilog $::env(HANDOFF_NETLIST)
link_design track_group
read_parasitics $::env(HANDOFF_SPEF) $::env(HANDOFF_SPEF_COPY)
require_annotation

# ARCS
constrain_arcs $period $load $outputs
set values [measure_arcs $period $outputs $inputs]
set file [open $::env(HANDOFF_OUT) w]
dict for {arc value} $values {
  puts $file "[join $arc \t]\t[format %.5f $value]"
}
close $file
puts "flat arcs: [dict size $values] values at $corner written to $::env(HANDOFF_OUT)"
