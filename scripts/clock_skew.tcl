# LIBRARIES
set corner $::env(SKEW_CORNER)
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib

# NETLISTS
set top_netlist $::env(SKEW_TOP_NETLIST)
set partition_netlist $::env(SKEW_PARTITION_NETLIST)
set groups {u_group0 u_group1 u_group2 u_group3}

read_verilog $partition_netlist
read_verilog $top_netlist
link_design asfe
foreach group $groups {
  set cells [llength [get_cells -quiet $group/*]]
  if {$cells < 1000} {
    error "$group holds $cells cells: the partition netlist did not link into it"
  }
}

# PARASITICS
source [file join [file dirname [info script]] flat_parasitics.tcl]
set top_spef $::env(SKEW_TOP_SPEF)
set partition_spef $::env(SKEW_PARTITION_SPEF)
if {$top_spef eq "" || $partition_spef eq ""} {
  puts "clock_skew: placed data, no parasitics and no clock tree"
} else {
  set copies $::env(SKEW_SPEF_COPIES)
  read_parasitics $top_spef/$corner.spef $copies/asfe_$corner.spef
  foreach group $groups {
    read_parasitics $partition_spef/$corner.spef $copies/track_group_$corner.spef -path $group
  }
  require_annotation
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# SINKS
# Registers and SRAM functional ports come from the timer, and the SRAM BIST clocks are added by name.
set sinks [all_registers -clock clk_smp -clock_pins]
foreach pin [get_pins -hierarchical */A_BIST_CLK] {
  if {[get_property $pin arrival_max_rise] ne ""} {
    lappend sinks $pin
  }
}
set srams [llength [lsearch -all [lmap pin $sinks {get_full_name $pin}] *_CLK]]
if {$srams != 18} {
  error "found $srams SRAM clock pins on clk_smp, expected 18 (nine macros, two ports each)"
}

# ARRIVALS
foreach side {min max} {
  set earliest {}
  set latest {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_${side}_rise]
    if {$arrival eq ""} {
      error "no clk_smp arrival at [get_full_name $pin]"
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  set spread($side) [expr {[lindex $latest 0] - [lindex $earliest 0]}]

  # per-partition table
  set groups [dict create]
  foreach pin $sinks {
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_group\d)/} $name -> found] ? $found : "top"}]
    if {[string match *_CLK $name]} {
      append group " SRAM"
    }
    dict lappend groups $group [get_property $pin arrival_${side}_rise]
  }
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    puts [format "clock_skew: %s %s %-15s %5d sinks  min %.3f  mean %.3f  max %.3f ns" $corner $side $group \
      [llength $values] [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
  puts [format "clock_skew: %s %s arrivals at %d sinks: earliest %.3f ns at %s, latest %.3f ns at %s, spread %.3f ns" \
    $corner $side [llength $sinks] {*}$earliest {*}$latest $spread($side)]
}

set limit 0.7
set skew [expr {max($spread(min), $spread(max))}]
if {$skew > $limit} {
  puts [format "CLOCK_SKEW FAIL %s: %.3f ns over %.2f ns" $corner $skew $limit]
  exit 1
}
puts [format "CLOCK_SKEW PASS %s: %.3f ns within %.2f ns" $corner $skew $limit]
