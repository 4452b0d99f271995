source [file join [file dirname [info script]] backend.tcl]

load_stage 6_placed.odb {slow fast}
flow_exceptions
set_dont_use $dont_use_cells
set block [ord::get_db_block]
open_channels

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc scan_flops {registers} {
  set flops {}
  foreach register $registers {
    set inst [sta::sta_to_db_inst $register]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Nearest neighbour from the scan input. The chains are short enough that a greedy tour serves.
proc chain_order {flops x y} {
  set left [lmap inst $flops {list $inst {*}[center $inst]}]
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# DOMAINS
# Chain 8 takes the sample-domain registers of the top, the BIST controller's gated ones included,
# chain 9 the fabric registers and chain 10 the TAP registers.
set domains [dict create \
  8 [scan_flops [all_registers -rise_clock clk_smp]] \
  9 [scan_flops [all_registers -rise_clock clk_fab]] \
  10 [scan_flops [all_registers -rise_clock tck]]]
set falling [scan_flops [all_registers -fall_clock tck]]
set counted [llength $falling]
dict for {chain flops} $domains {
  incr counted [llength $flops]
}
set total 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr total
  }
}
if {$counted != $total} {
  error "$counted of $total scan flops belong to one clock domain, the rest to none or several"
}

# A chain must never end on the first stage of a synchronizer. The band's reset release register counts as one.
set first_stages {*/stage1$_* u_reset_band/stage$_*}

# STITCHING
set scan_enable [$block findNet scan_en]
dict for {chain flops} $domains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set box [$scan_in getBBox]
  set order [chain_order $flops [$box xMin] [$box yMin]]
  if {[matches $first_stages [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  # The falling-edge tdo register follows the first rising-edge flop of the TAP chain, since at the head
  # it would take scan_in at the falling edge, which the port's half-period budget leaves no time for.
  # Between two rising-edge flops each of its paths has half a period, and it takes the bit that its
  # predecessor launched half a cycle before, so the chain has one shift cycle fewer than flops and
  # needs no lock-up latch.
  if {$chain == 10} {
    set order [concat [lrange $order 0 0] $falling [lrange $order 1 end]]
  }

  set chain_wire 0.0
  lassign [list [$box xMin] [$box yMin]] last_x last_y
  foreach inst $order {
    foreach name {SCD SCE} {
      if {[[pin $inst $name] getNet] ne "NULL"} {
        error "[$inst getName]/$name is already connected to [[[pin $inst $name] getNet] getName]"
      }
    }
    [pin $inst SCD] connect $previous
    [pin $inst SCE] connect $scan_enable
    set q [pin $inst Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $q connect $previous
    }
    lassign [center $inst] x y
    set chain_wire [expr {$chain_wire + (abs($x - $last_x) + abs($y - $last_y)) / 1000.0}]
    lassign [list $x $y] last_x last_y
  }

  # The tie cell that held scan_out low in the RTL goes, and the last flop drives the port.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tie_net
  }
  $scan_out connect $previous
  puts [format "chain %d: %d flops, %s -> %s, %.0f um between flop centres" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName] $chain_wire]
}

# STITCHING CHECKS
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name {SCD SCE} {
    if {[[pin $inst $name] getNet] eq "NULL"} {
      error "[$inst getName]/$name is unconnected after stitching"
    }
  }
}
foreach chain {8 9 10} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
  if {[llength $drivers] != 1 || [matches $first_stages [lindex $drivers 0]]} {
    error "scan_out\[$chain\] is driven by '$drivers'"
  }
}
check_constraints

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so test_mode and scan_in get theirs by hand.
buffer_ports -inputs -outputs
foreach port [get_ports {test_mode scan_in*}] {
  set net [[$block findBTerm [get_name $port]] getNet]
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if {![llength $loads]} {
    error "[get_name $port] drives no pin"
  }
  regsub -all {\W} [get_name $port] _ label
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $loads -buffer_name ${label}_buffer
}

# The port buffers are moved beside their pins. insert_buffer leaves them beside the loads, and the long
# port net from the south-west corner then breaks the slew limit at the buffer.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    set master [$buffer getMaster]
    if {[llength [$net getITerms]] == 1 && [string match sg13g2_buf* [$master getName]]} {
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
}

# PARTITION OUTPUTS
# The partition drives each output from a sg13g2_buf_1, too weak for a net that crosses a neighbouring
# partition, and the top's repair cannot see that slew because the driver is inside the partition. Every
# partition output on a net longer than the span below therefore gets a sg13g2_buf_8 just outside the
# partition edge, beside its pin.
set output_span [ord::microns_to_dbu 150.0]
set output_master [[ord::get_db] findMaster sg13g2_buf_8]
set output_buffers 0
foreach group [$block getInsts] {
  if {[[$group getMaster] getName] ne "track_group"} {
    continue
  }
  set box [$group getBBox]
  set gap [ord::microns_to_dbu 4.0]
  foreach iterm [$group getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set span 0
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found x y
      set span [expr {max($span, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$span <= $output_span} {
      continue
    }
    set edges [list [expr {$pin_y - [$box yMin]}] south [expr {[$box yMax] - $pin_y}] north \
      [expr {$pin_x - [$box xMin]}] west [expr {[$box xMax] - $pin_x}] east]
    set edge [lindex [lsort -stride 2 -integer -index 0 $edges] 1]
    switch $edge {
      south {set location [list $pin_x [expr {[$box yMin] - $gap}]]}
      north {set location [list $pin_x [expr {[$box yMax] + $gap}]]}
      west {set location [list [expr {[$box xMin] - $gap}] $pin_y]}
      east {set location [list [expr {[$box xMax] + $gap}] $pin_y]}
    }
    set name partition_output_buffer_[incr output_buffers]
    set buffer [odb::dbInst_create $block $output_master $name]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
}
puts "partition output buffers: $output_buffers"
legalize
global_connect

# REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning
off_partitions

# DETAILED PLACEMENT
legalize
# No optimize_mirroring: it takes its candidates in memory-address order, so runs of one input differ.
check_placement -verbose
global_connect
check_supplies

write_db $build_dir/7_stitch.odb
