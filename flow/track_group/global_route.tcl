source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] ../common/signoff_rc.tcl]

load_routed_stage $build_dir/8_cts.odb
set_routing_resources
use_signoff_rc {slow fast}

# GLOBAL ROUTE
# The router stops with an error on any overflow, so a database from this stage has none.
pin_access
global_route -congestion_report_file $build_dir/9_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON ROUTED PARASITICS
# Sign-off reads slews with max RC, and the capture buffers' data pins allow only 0.595 ns at the
# slow corner, so design repair here keeps a margin on slew and capacitance. On the long nets into
# those pins the estimate read 20% below sign-off, so the slew margin is 35%.
repair_design -slew_margin 35 -cap_margin 20
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
global_route -start_incremental

# CAPTURE BUFFER PINS
# Even with that margin, two long data nets into a capture buffer came out 2% over its slew limit at
# sign-off, and one long read-data net loaded its output pin 4% over the 64 fF limit. Every
# capture-buffer pin whose far end stands more than 100 um away therefore gets a buffer of its own
# just outside the keep-out halo, below the pin. The buffers are made in the database directly,
# because insert_buffer legalizes the whole block after each one.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set pin_buffers 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set halo_edge [expr {[[$macro getBBox] yMin] - [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set input [$iterm isInputSignal]
    if {!$input && ![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance 0
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lassign [$other getAvgXY] found x y
        set distance [expr {max($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
    }
    if {$distance <= [ord::microns_to_dbu 100.0]} {
      continue
    }
    set name capture_pin_buffer_[incr pin_buffers]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $pin_net
    if {$input} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
    } else {
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
    }
    $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $halo_edge
    $buffer setPlacementStatus PLACED
  }
}
puts "capture pin buffers: $pin_buffers"
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/9_congestion_repair.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $build_dir/9_antennas.txt
global_connect
check_supplies

# REPORTS
estimate_parasitics -global_routing
stage_report 9_global_route 0

write_db $build_dir/9_global_route.odb
