source [file join [file dirname [info script]] backend.tcl]

load_routed_stage 8_cts.odb
set_routing_resources
set block [ord::get_db_block]

# PARTITION ANTENNAS
# These diodes date from an abstract without antenna areas, when check_antennas could not see a long
# top net that ends on a partition gate, or a top gate that a partition drives. The abstract now gives
# each pin its area, and the diodes stay until a routed top without them is known to pass. Each such
# pin on a net longer than the span below gets a diode beside it. Shorter nets, such as the port
# registers' nets in the margins, stay far below the antenna ratio, and diodes there would only crowd
# the margins.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_span [ord::microns_to_dbu 150.0]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master partition_antenna_[incr diodes]]
  $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

foreach group [$block getInsts] {
  if {[[$group getMaster] getName] ne "track_group"} {
    continue
  }
  foreach iterm [$group getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [net_span $net] < $diode_span} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          set box [$inst getBBox]
          add_diode $net [$box xMax] [$box yMin]
        }
      }
    }
  }
}
puts "partition antenna diodes: $diodes"
legalize
check_placement -verbose
global_connect

# GLOBAL ROUTE
# Congestion is allowed, because gcells that straddle a partition edge read as closed to horizontal
# wires. The overflow is reported by region and left to the detailed router, which sees the real shapes.
# Five rounds of rip-up and reroute, not thirty, since more rounds raise the overflow and push the clock
# net to u_group0 off its TopMetal1 track into a margin.
file delete -force $build_dir/9_congestion.rpt $build_dir/9_congestion_repair.rpt
align_top_tracks
close_partition_edges
close_sram_metal4
global_route_tracks
pin_access
partitions_as PAD
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $build_dir/9_congestion.rpt -verbose
partitions_as BLOCK
set overflow [overflow_by_region $build_dir/9_congestion.rpt]
puts "global route overflow: $overflow"
estimate_parasitics -global_routing
puts [join [clock_report] \n]

# CLOCK BALANCE ON ROUTED PARASITICS
# The clock nets to u_group0 and u_group3 cross the neighbouring partition, so on routed parasitics the
# partitions move late or early against the placement estimate. The tree stage put delay buffers in
# front of every partition clock pin. Each partition that is late here first loses as many of them as
# its lateness allows. One is always kept, since the long net from the tree would otherwise reach the
# partition pin with a 1.5 ns slew. Then the latest of the partitions and the top registers sets the
# target, and every earlier one gets delay buffers in front: a partition at its pin, the top registers
# at the root of their tree, and the SRAM at its clock pins with them.
proc macro_delay_chain {group} {
  set chain {}
  set iterm [[[ord::get_db_block] findInst $group] findITerm clk_smp]
  while {1} {
    set driver ""
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match clock_delay_macro_* [$driver getName]]} {
      break
    }
    lappend chain [$driver getName]
    set iterm [$driver findITerm A]
  }
  return $chain
}

proc reroute_clock {} {
  detailed_placement
  partitions_as PAD
  global_route -end_incremental -allow_congestion
  partitions_as BLOCK
  estimate_parasitics -global_routing
}

# Delay buffers in front of each pin list of additions (pins count ...), then the clock routed again.
proc add_clock_delays {additions tag} {
  estimate_parasitics -placement
  global_route -start_incremental
  foreach {pins count} $additions {
    delay_pin $pins $count $tag
  }
  reroute_clock
}

set buffer_delay 0.15  ;# ns, one delay buffer at the slow corner with its wire
set groups {u_group0 u_group1 u_group2 u_group3}
set balance [dict get [clock_balance] slow]
set removed {}
foreach group $groups {
  lassign [dict get $balance $group] arrival offset
  set chain [macro_delay_chain $group]
  set count [expr {min([llength $chain] - 1, int(round($offset / $buffer_delay)))}]
  if {$count > 0} {
    lappend removed {*}[lrange $chain 0 [expr {$count - 1}]]
  }
}
puts "clock delay buffers removed: [llength $removed]"
# Edits are made on placement parasitics. With routed parasitics each edit asks the global router for
# the changed nets at once, without leave for congestion, and it stops with GRT-0232.
if {[llength $removed]} {
  estimate_parasitics -placement
  global_route -start_incremental
  remove_buffers {*}$removed
  reroute_clock
  puts [join [clock_report] \n]
}

# REGISTER GROUPS ON ROUTED PARASITICS
# The tree stage balances the top's register groups on placement parasitics, and on the global routes
# they spread much wider, the band's groups late and the ADC port registers beside u_group3 early.
# Groups later than the mean first lose delay buffers that the tree stage put in front of them. Then
# every group earlier than the latest less the tolerance gets new ones.
proc leaf_delay_chain {sinks} {
  # the delay buffers in front of one group alone, the one that drives the registers first
  set chain {}
  set net [get_nets -of_objects [lindex $sinks 0]]
  while {1} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || ![string match *clock_delay_leaf_* [get_full_name [get_cells -of_objects $driver]]]} {
      break
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    lappend chain $cell
    set net [get_nets -of_objects [get_pins $cell/A]]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      break
    }
  }
  return $chain
}

set leaf_step 0.13  ;# ns, one leaf delay buffer at the slow corner on routed parasitics
set register_groups [leaf_groups]
set arrivals [lmap group [dict values $register_groups] {lindex $group 0}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set removed {}
dict for {driver group} $register_groups {
  lassign $group arrival sinks
  set chain [leaf_delay_chain $sinks]
  set count [expr {min([llength $chain], int(floor(($arrival - $mean) / $leaf_step)))}]
  if {$count > 0} {
    lappend removed {*}[lrange $chain 0 [expr {$count - 1}]]
  }
}
puts [format "register groups: mean %.3f ns, %d delay buffers removed from late groups" $mean [llength $removed]]
if {[llength $removed]} {
  estimate_parasitics -placement
  global_route -start_incremental
  remove_buffers {*}$removed
  reroute_clock
}
for {set round 0} {$round < 2} {incr round} {
  set register_groups [leaf_groups]
  set latest [tcl::mathfunc::max {*}[lmap group [dict values $register_groups] {lindex $group 0}]]
  set target [expr {$latest - $balance_tolerance}]
  set additions {}
  dict for {driver group} $register_groups {
    lassign $group arrival sinks
    set count [expr {min(3, int(floor(($target - $arrival) / $leaf_step)))}]
    if {$count > 0} {
      lappend additions $sinks $count
    }
  }
  puts [format "register groups round %d: latest %.3f ns, %d groups delayed" $round $latest [expr {[llength $additions] / 2}]]
  if {![llength $additions]} {
    break
  }
  add_clock_delays $additions leaf
}
puts [join [clock_report] \n]

set register_root [get_pins -quiet clkbuf_regs_0_clk_smp/A]
if {[llength $register_root] != 1} {
  error "the top register tree has no root buffer clkbuf_regs_0_clk_smp"
}
for {set round 0} {$round < 3} {incr round} {
  set balance [dict get [clock_balance] slow]
  set target 0.0
  foreach group $groups {
    set target [expr {max($target, [lindex [dict get $balance $group] 1])}]
  }
  set additions {}
  foreach group $groups {
    set count [expr {int(round(($target - [lindex [dict get $balance $group] 1]) / $buffer_delay))}]
    if {$count > 0} {
      lappend additions $group/clk_smp $count
    }
  }
  set count [expr {int(round($target / $buffer_delay))}]
  if {$count > 0} {
    lappend additions [get_full_name $register_root] $count
    foreach pin [get_pins u_gain_schedule/u_ram/u_macro/A*CLK] {
      lappend additions [get_full_name $pin] $count
    }
  }
  puts [format "clock balance round %d: target %+.3f ns from the top mean, %d pins delayed" \
    $round $target [expr {[llength $additions] / 2}]]
  if {![llength $additions]} {
    break
  }
  add_clock_delays $additions balance
  puts [join [clock_report] \n]
}

# REPAIR ON ROUTED PARASITICS
# Global route stretches nets beyond the placement estimate that the tree stage repaired on, so setup
# and hold are repaired again here, with the partition clocks balanced above.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
global_route -start_incremental
# SRAM PINS
# The SRAM's output drivers sit inside the macro, where repair cannot reach them, so its pins with far
# loads get a buffer each, as in the partition.
source [file join [file dirname [info script]] ../common/macro_pin_buffers.tcl]
puts "SRAM pin buffers: [buffer_far_macro_pins RM_IHPSG13_* sg13g2_buf_4 $sram_halo 100.0 sram_pin_buffer]"
off_partitions
legalize
partitions_as PAD
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/9_congestion_repair.rpt

partitions_as BLOCK

# ANTENNAS
# Repaired on the global routes, before the detailed route, which then routes the diodes' nets with the
# rest, because repair after the detailed route reroutes whole regions in each round. The ratio margin is
# 30%, since the detailed route takes nets that read clean on their global routes over the ratio.
partitions_as PAD
repair_antennas -iterations 3 -ratio_margin 30 -allow_congestion
partitions_as BLOCK
check_placement -verbose
check_antennas -report_file $build_dir/9_antennas.txt
puts "nets routed through a partition: [llength [nets_through_partitions]]"
global_connect
check_supplies

# DECAP
# Hot spots in the band, beside the gain-schedule SRAM and at the port registers in the margins
source [file join [file dirname [info script]] ../common/decap.tcl]
set sram [$block findInst u_gain_schedule/u_ram/u_macro]
set halo [ord::microns_to_dbu $partition_halo]
set band_bottom [expr {[[[$block findInst u_group2] getBBox] yMax] + $halo}]
set band_top [expr {[[[$block findInst u_group1] getBBox] yMin] - $halo}]
set core [$block getCoreArea]
set hot_spots [list [list [$core xMin] $band_bottom [$core xMax] $band_top] [grow_box [inst_box $sram] $sram_halo]]
set port_registers [lmap inst [$block getInsts] {
  expr {[matches {adc_q* det_data_q* det_valid_q* det_lock_q* vel_word_q* vel_valid_q*} [$inst getName]] ? $inst : [continue]}
}]
lappend hot_spots {*}[cell_tiles $port_registers $decap_bin_um 1]

# The keep-outs cover the places where the ECO adds cells. These are the delay cells at the SRAM's
# A_MEN and A_BIST_DIN pins and in front of its clock pins, the clock delay chains at the partitions'
# clock pins and the register tree's root, and the larger test_mode driver.
set keep_outs {}
foreach iterm [$sram getITerms] {
  if {[matches {A_MEN A_BIST_DIN* A*CLK} [[$iterm getMTerm] getName]]} {
    set box [$iterm getBBox]
    lappend keep_outs [grow_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [expr {$sram_halo + 20.0}]]
  }
}
foreach group {u_group0 u_group1 u_group2 u_group3} {
  set box [[[$block findInst $group] findITerm clk_smp] getBBox]
  lappend keep_outs [grow_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 20.0]
}
lappend keep_outs [grow_box [inst_box [$block findInst clkbuf_regs_0_clk_smp]] 20.0]
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend keep_outs [grow_box [inst_box [$iterm getInst]] 15.0]
  }
}
set own_power_mw [expr {$block_virus_power_mw - 4 * $partition_virus_power_mw}]
place_decap [switched_capacitance $own_power_mw 1.2 140.0] $hot_spots $keep_outs $build_dir/9_decap.txt \
  [format "P/(V^2 f) at the top's own %.1f mW (%.1f mW for the block less four partitions at %.1f mW), 1.2 V, 140 MHz" \
    $own_power_mw $block_virus_power_mw $partition_virus_power_mw]
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -global_routing
if {[file exists $build_dir/9_congestion_repair.rpt]} {
  set overflow [overflow_by_region $build_dir/9_congestion_repair.rpt]
}
stage_report 9_global_route [dict map {region count} $overflow {set count}]

restore_top_tracks
write_db $build_dir/9_global_route.odb
