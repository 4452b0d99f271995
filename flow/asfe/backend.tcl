source [file join [file dirname [info script]] load.tcl]

set threads 6
set hold_margin 0.10        ;# ns, extraction takes more than 0.05 ns of fast-corner hold at the top
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_tolerance 0.05  ;# ns, partition insertion against the top registers

# ROUTING LAYERS
# Signals may use TopMetal1 over the partitions, TopMetal2 carries only the supply straps.
set min_routing_layer Metal2
set max_routing_layer TopMetal1

proc set_routing_resources {} {
  global min_routing_layer max_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer
  set_global_routing_layer_adjustment Metal2 0.40
  set_global_routing_layer_adjustment Metal3 0.30
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  set_global_routing_layer_adjustment TopMetal1 0.0
}

# The flow SDC leaves scan_en free and times it against clk_smp alone, so its paths into the clk_fab
# and tck registers read as crossings with the closest edges, and those into the partitions as 7 ns
# paths through their whole enable tree. Sign-off holds scan_en constant in every mode, so the flow
# cuts those. The shift paths that it enables stay timed.
proc flow_exceptions {} {
  set_false_path -from [get_ports scan_en] -to [get_clocks {clk_fab tck}]
  set_false_path -from [get_ports scan_en] -to [get_pins u_group*/scan_en]
}

# GLOBAL ROUTING OVER THE PARTITIONS
# The global router merges a block's obstructions on each layer into their bounding box, which closes
# TopMetal1 over a whole partition although its stripes leave three tracks in every gap. While the
# global router runs, the partition master is therefore declared a pad, whose obstructions it takes
# shape by shape and whose pins it still reaches from outside. Every other step sees a block.
proc partitions_as {type} {
  [[ord::get_db] findMaster track_group] setType $type
}

# Overflow from the congestion report, split into gcells that touch a partition and the rest.
proc overflow_by_region {report} {
  set block [ord::get_db_block]
  set regions [dict create partitions 0 elsewhere 0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "track_group"} {
      set box [$inst getBBox]
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {![file exists $report]} {
    return $regions
  }
  set file [open $report]
  set text [read $file]
  close $file
  foreach {match overflow x1 y1 x2 y2} [regexp -all -inline \
    {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set region elsewhere
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top} {
        set region partitions
      }
    }
    dict incr regions $region $overflow
  }
  return $regions
}

# The top's TopMetal1 tracks are laid so that each stripe edge lies 2.46 um from a track centre,
# which leaves three tracks in every gap between the partition stripes.
proc align_top_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set group [$block findInst u_group1]
  set edges {}
  foreach box [[$group getMaster] getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend edges [$box xMin]
    }
  }
  if {![llength $edges]} {
    error "track_group has no TopMetal1 stripes"
  }
  set edge [expr {[[$group getBBox] xMin] + [tcl::mathfunc::min {*}$edges]}]
  set pitch [ord::microns_to_dbu 3.28]
  set offset [expr {($edge - [ord::microns_to_dbu 2.46]) % $pitch}]
  odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
  make_tracks TopMetal1 -x_offset [ord::dbu_to_microns $offset] -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  puts [format "TopMetal1 tracks from x = %.2f um" [ord::dbu_to_microns $offset]]
}

# The global router counts TopMetal1 over the partitions short and sends nets round the margins or
# through a partition on Metal5. While it runs, TopMetal1 therefore gets tracks at half the pitch and
# half the capacity, and the detailed router clears the overflow that remains in the margins.
# The half-pitch grid also opens the gcell columns over a partition that hold no real track. They stay
# open, since closing them raises the overflow, and the detailed router moves their nets to the free
# track beside them. restore_top_tracks puts the real tracks back for the detailed router.
proc global_route_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set offset [expr {[lindex $tracks 0] % [ord::microns_to_dbu 1.64]}]
  odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
  make_tracks TopMetal1 -x_offset [ord::dbu_to_microns $offset] -x_pitch 1.64 -y_offset 1.64 -y_pitch 3.28
  set_global_routing_layer_adjustment TopMetal1 0.5
  puts "TopMetal1 for the global router: half pitch"
}

# Nets whose global route runs on a layer below TopMetal1 in a gcell inside a partition, which the
# partition obstructs: the detailed router can only leave markers there.
proc nets_through_partitions {} {
  set block [ord::get_db_block]
  set top [[ord::get_db_tech] findLayer TopMetal1]
  set boxes [lmap group [$block getInsts] {
    expr {[[$group getMaster] getName] eq "track_group" ? [$group getBBox] : [continue]}
  }]
  set nets {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set shape [$guide getBox]
      if {[$guide getLayer] ne $top && [lsearch -exact $nets [$net getName]] < 0} {
        foreach box $boxes {
          if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && \
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            lappend nets [$net getName]
            puts "routed through [[$guide getLayer] getName] inside a partition: [$net getName]"
            break
          }
        }
      }
    }
  }
  return $nets
}

# A net whose pins lie on both sides of one partition, below and above it, and whose global route runs
# through that partition on a layer below TopMetal1 gets new guides: a TopMetal1 column over the partition
# with a free track, the nearest to its pins, joined to each pin's gcell by Metal5 in the pin's own row.
# The global router takes such nets round a congested margin corner and back through the partition on
# Metal5, and an incremental reroute repeats that route. Nets that only cut a partition's corner are
# left to the detailed router.
proc bridge_nets_through_partitions {} {
  set block [ord::get_db_block]
  set bridged {}
  foreach name [nets_through_partitions] {
    set net [$block findNet $name]
    set points [net_points $net]
    set crossed [crossed_partition $points]
    if {$crossed eq ""} {
      puts "bridge: $name does not cross one partition from below to above, left to the detailed router"
      continue
    }
    set box [$crossed getBBox]
    set target [median_x $points]
    set column ""
    foreach candidate [lsort -integer -command [list column_distance $target] [top_free_columns $crossed]] {
      if {[column_crossings $candidate $box] < [dict get $::top_free_tracks $crossed $candidate]} {
        set column $candidate
        break
      }
    }
    if {$column eq ""} {
      puts "bridge: no free TopMetal1 column over [$crossed getName] for $name"
      continue
    }
    bridge_guides $net $points $column
    dict incr ::top_column_use $column
    lappend bridged $name
    puts [format "bridge: %s over %s on TopMetal1 at x = %.1f um" $name [$crossed getName] [ord::dbu_to_microns $column]]
  }
  return $bridged
}

# A clock net with the tree's non-default rule keeps 3.28 um from other TopMetal1 wires, twice the
# layer's spacing, so over a partition it fits only on the middle track of a gap between two stripes
# and takes the whole gap, while the global router counts it as one track and puts other nets beside it.
# Each such net crossing a partition gets new guides on the middle track of the gap that no other net
# crosses and that adds the least wire along its pin rows.
proc bridge_rule_nets {} {
  set block [ord::get_db_block]
  set top [[ord::get_db_tech] findLayer TopMetal1]
  set width [ord::microns_to_dbu $::gcell_width]
  set bridged {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set points [net_points $net]
    set crossed [crossed_partition $points]
    if {$crossed eq ""} {
      continue
    }
    set box [$crossed getBBox]
    set over 0
    foreach guide [$net getGuides] {
      set shape [$guide getBox]
      if {[$guide getLayer] eq $top && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
        set over 1
      }
    }
    if {!$over} {
      continue
    }
    # Gaps as runs of free tracks of the real grid, and the nets that cross the partition in a gcell
    # column touching each gap.
    set used {}
    foreach other [$block getNets] {
      if {$other eq $net} {
        continue
      }
      foreach guide [$other getGuides] {
        set shape [$guide getBox]
        if {[$guide getLayer] eq $top && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
          lappend used [list [$shape xMin] [$shape xMax]]
        }
      }
    }
    set pitch [ord::microns_to_dbu 3.28]
    set gaps {}
    set run {}
    foreach track [free_top_tracks $crossed] {
      if {[llength $run] && $track - [lindex $run end] != $pitch} {
        lappend gaps $run
        set run {}
      }
      lappend run $track
    }
    lappend gaps $run
    set best ""
    set best_length 0
    foreach gap $gaps {
      if {[llength $gap] < 3} {
        continue
      }
      set left [expr {[lindex $gap 0] - $pitch}]
      set right [expr {[lindex $gap end] + $pitch}]
      set busy 0
      foreach span $used {
        if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
          set busy 1
          break
        }
      }
      if {$busy} {
        continue
      }
      # The gap that adds the least wire along the pin rows.
      set middle [lindex $gap [expr {[llength $gap] / 2}]]
      set length 0
      foreach point $points {
        incr length [expr {abs($middle - [lindex $point 0])}]
      }
      if {$best eq "" || $length < $best_length} {
        set best $middle
        set best_length $length
      }
    }
    if {$best eq ""} {
      puts "bridge: no free gap over [$crossed getName] for the rule net [$net getName]"
      continue
    }
    set column [expr {$best / $width * $width}]
    bridge_guides $net $points $column
    lappend bridged [$net getName]
    puts [format "bridge: rule net %s over %s on the TopMetal1 track at x = %.2f um" [$net getName] \
      [$crossed getName] [ord::dbu_to_microns $best]]
  }
  return $bridged
}

# Pin positions of a net: instance pins at their average, ports at their centre.
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  return $points
}

proc median_x {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  return [lindex $xs [expr {[llength $xs] / 2}]]
}

# The partition whose box lies between a net's pins, all of them below or above it and within its
# width, or "" for none.
proc crossed_partition {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set crossed ""
  foreach group [[ord::get_db_block] getInsts] {
    if {[[$group getMaster] getName] ne "track_group"} {
      continue
    }
    set box [$group getBBox]
    set below [llength [lmap y $ys {expr {$y < [$box yMin] ? $y : [continue]}}]]
    set above [llength [lmap y $ys {expr {$y > [$box yMax] ? $y : [continue]}}]]
    if {$below && $above && $below + $above == [llength $ys] && \
      [tcl::mathfunc::min {*}$xs] > [$box xMin] && [tcl::mathfunc::max {*}$xs] < [$box xMax]} {
      set crossed $group
    }
  }
  return $crossed
}

# New guides for a net over a partition: each pin's gcell on every layer, Metal5 in the pin's row to the
# column, and TopMetal1 in the column from the lowest pin row to the highest.
proc bridge_guides {net points column} {
  set tech [ord::get_db_tech]
  set top [$tech findLayer TopMetal1]
  set width [ord::microns_to_dbu $::gcell_width]
  set layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {$tech findLayer $name}]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set rows {}
  foreach point $points {
    lassign $point x y
    set left [expr {$x / $width * $width}]
    set bottom [expr {$y / $width * $width}]
    lappend rows $bottom
    for {set index 0} {$index < 6} {incr index} {
      add_guide $net [lindex $layers $index] [lindex $layers [expr {min($index + 1, 5)}]] \
        $left $bottom [expr {$left + $width}] [expr {$bottom + $width}]
    }
    add_guide $net [lindex $layers 4] $top [expr {min($left, $column)}] $bottom \
      [expr {max($left, $column) + $width}] [expr {$bottom + $width}]
    add_guide $net $top $top $column $bottom [expr {$column + $width}] [expr {$bottom + $width}]
  }
  add_guide $net $top $top $column [tcl::mathfunc::min {*}$rows] [expr {$column + $width}] \
    [expr {[tcl::mathfunc::max {*}$rows] + $width}]
}

proc add_guide {net layer via x1 y1 x2 y2} {
  odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] 0
}

proc column_distance {target a b} {
  set half [ord::microns_to_dbu [expr {$::gcell_width / 2}]]
  expr {abs($a + $half - $target) > abs($b + $half - $target) ? 1 : -1}
}

# Gcell columns over a partition that hold a free track of the real TopMetal1 grid, with their track
# counts in ::top_free_tracks.
proc top_free_columns {group} {
  if {![info exists ::top_free_tracks] || ![dict exists $::top_free_tracks $group]} {
    set width [ord::microns_to_dbu $::gcell_width]
    set counts [dict create]
    foreach track [free_top_tracks $group] {
      dict incr counts [expr {$track / $width * $width}]
    }
    dict set ::top_free_tracks $group $counts
  }
  return [dict keys [dict get $::top_free_tracks $group]]
}

# Nets whose TopMetal1 guides in a column cross the whole partition box.
proc column_crossings {column box} {
  if {![info exists ::top_column_use]} {
    set ::top_column_use [dict create]
    set top [[ord::get_db_tech] findLayer TopMetal1]
    foreach net [[ord::get_db_block] getNets] {
      foreach guide [$net getGuides] {
        set shape [$guide getBox]
        if {[$guide getLayer] eq $top && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
          dict incr ::top_column_use [$shape xMin]
        }
      }
    }
  }
  return [expr {[dict exists $::top_column_use $column] ? [dict get $::top_column_use $column] : 0}]
}

set gcell_width 7.2  ;# um, the global router's gcells on this design (15 Metal3 pitches)

# Tracks of the real TopMetal1 grid over a partition, between its outermost stripes, that keep the
# spacing from every stripe.
proc free_top_tracks {group} {
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set tracks [[[ord::get_db_block] findTrackGrid $layer] getGridX]
  set reach [ord::microns_to_dbu 2.46]
  set box [$group getBBox]
  set stripes {}
  foreach shape [[$group getMaster] getObstructions] {
    if {[$shape getTechLayer] eq $layer} {
      lappend stripes [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]]
    }
  }
  set first [tcl::mathfunc::min {*}[lmap stripe $stripes {lindex $stripe 0}]]
  set last [tcl::mathfunc::max {*}[lmap stripe $stripes {lindex $stripe 1}]]
  set free {}
  foreach track $tracks {
    if {$track - $reach < $first || $track + $reach > $last} {
      continue
    }
    set open 1
    foreach stripe $stripes {
      lassign $stripe left right
      if {$track + $reach > $left && $track - $reach < $right} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $track
    }
  }
  return $free
}

proc restore_top_tracks {} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL" || [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] != [ord::microns_to_dbu $::gcell_width]} {
    error "the global router's gcells are not $::gcell_width um wide"
  }
  align_top_tracks
}

# TopMetal1 over each partition between its west or east edge and its outermost stripe is closed. A
# wire there can only leave through a via down to Metal5, which the partition obstructs, so the router
# leaves a short wherever it drops a net from those tracks to reach the margin.
proc close_partition_edges {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set closed 0
  foreach group [$block getInsts] {
    if {[[$group getMaster] getName] ne "track_group"} {
      continue
    }
    set stripes {}
    foreach box [[$group getMaster] getObstructions] {
      if {[$box getTechLayer] eq $layer} {
        lappend stripes [$box xMin] [$box xMax]
      }
    }
    if {![llength $stripes]} {
      error "track_group has no TopMetal1 stripes"
    }
    set box [$group getBBox]
    set origin [$box xMin]
    if {[$group getOrient] ni {R0 MX}} {
      error "[$group getName] is [$group getOrient]: the edge strips assume R0 or MX"
    }
    set first [expr {$origin + [tcl::mathfunc::min {*}$stripes]}]
    set last [expr {$origin + [tcl::mathfunc::max {*}$stripes]}]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] $first [$box yMax]
    odb::dbObstruction_create $block $layer $last [$box yMin] [$box xMax] [$box yMax]
    incr closed 2
  }
  puts "TopMetal1 edge strips closed over the partitions: $closed"
}

# Metal4 over the gain-schedule SRAM is closed. The memory's own Metal4 holds its supply stripes every
# 11.24 um with signal blockages between them, and the global router counts the layer there as full,
# but the detailed router still threads nets through the gaps and leaves shorts against the stripes
# when the area beside the pin edge is busy. The memory's pins are on Metal2 at its south edge and are
# reached from outside its box, so the obstruction takes nothing a net to the memory needs.
proc close_sram_metal4 {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer Metal4]
  set closed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "track_group"} {
      continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr closed
  }
  if {$closed != 1} {
    error "expected one SRAM at the top, found $closed"
  }
  puts "Metal4 closed over the top's SRAM"
}

# The port budgets count from the mean arrival at the registers, so every stage after the tree reads the
# SDC with the tree marked as built.
proc load_routed_stage {odb} {
  global dont_use_cells
  set ::clock_tree_built 1
  load_stage $odb {slow fast}
  flow_exceptions
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use_cells
}

# PARTITION CLOCK
# The routed partition records its register latency per corner next to its views. The tree of the top
# is balanced against that mean, and the flat skew is judged with its spread.
proc partition_latency {} {
  global views_dir
  set file [file join $views_dir final_summary.txt]
  if {![file exists $file]} {
    error "$file is missing: the top needs the routed partition's views"
  }
  set latency [dict create]
  set summary [open $file]
  foreach line [split [read $summary] \n] {
    if {[regexp {^clock clk_smp (\w+): \d+ registers, latency min ([\d.]+) mean ([\d.]+) max ([\d.]+)} \
      $line -> corner low mean high]} {
      dict set latency $corner [list $low $mean $high]
    }
  }
  close $summary
  # A view written before the tree drives every register from the bare clock pin, so its insertion
  # delay does not match the routed partition's latency, and the top would be balanced against it.
  foreach corner {slow fast} {
    if {![dict exists $latency $corner]} {
      error "$file gives no clk_smp latency at the $corner corner"
    }
    set liberty [open [file join $views_dir track_group_$corner.lib]]
    set text [read $liberty]
    close $liberty
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $text -> insertion]} {
      error "track_group_$corner.lib has no clock tree path: the views are not those of the routed partition"
    }
    lassign [dict get $latency $corner] low mean high
    if {abs($insertion - $high) > 0.25 * $mean} {
      error "track_group_$corner.lib gives $insertion ns of clock insertion against $high ns in $file"
    }
  }
  return $latency
}

# Delay buffers in front of a clock pin
proc delay_pin {pin count tag} {
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_${tag}_[incr ::clock_delays]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
  }
}

# The top's registers grouped by the cell that drives their clock pins: driver -> {mean arrival at the
# slow corner, clock pins}. With sink clustering some drivers also drive the cluster buffers below them,
# so a group is delayed in front of its register pins alone. A delay at the driver's input would take
# the clusters along and move the latest leaf later in every round.
proc leaf_groups {} {
  lassign [::clock_arrival::measure clk_smp] name pins means
  set groups [dict create]
  dict for {pin corners} $pins {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    dict lappend groups [get_full_name [get_cells -of_objects $driver]] [list $pin [expr {1e9 * [dict get $corners slow]}]]
  }
  return [dict map {driver sinks} $groups {
    set arrivals [lmap sink $sinks {lindex $sink 1}]
    list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lmap sink $sinks {lindex $sink 0}]
  }]
}

# Arrival at a pin in ns per corner, midway between early and late.
proc pin_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $found clk_smp]} {
    error "no clk_smp arrival at $pin"
  }
  return [dict map {corner seconds} [dict get $found clk_smp] {expr {1e9 * $seconds}}]
}

# Top registers (min, mean, max) and each partition's offset from them, per corner. A positive offset
# means the partition's registers are clocked after the top's.
proc clock_balance {} {
  lassign [::clock_arrival::measure clk_smp] name pins means
  set top [dict create]
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict lappend top $corner [expr {1e9 * $seconds}]
    }
  }
  set latency [partition_latency]
  set balance [dict create]
  foreach corner {slow fast} {
    set values [dict get $top $corner]
    set mean [expr {1e9 * [dict get $means $corner]}]
    dict set balance $corner top [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    lassign [dict get $latency $corner] inner_low inner_mean inner_high
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    foreach group {u_group0 u_group1 u_group2 u_group3} {
      set arrival [dict get [pin_arrival $group/clk_smp] $corner]
      dict set balance $corner $group [list $arrival [expr {$arrival + $inner_mean - $mean}]]
      set low [expr {min($low, $arrival + $inner_low)}]
      set high [expr {max($high, $arrival + $inner_high)}]
    }
    foreach pin [get_pins u_gain_schedule/u_ram/u_macro/A*CLK] {
      set arrival [dict get [pin_arrival [get_full_name $pin]] $corner]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    dict set balance $corner flat [list $low $high]
  }
  return $balance
}

proc clock_report {} {
  set lines {}
  dict for {corner items} [clock_balance] {
    lassign [dict get $items top] low mean high
    lappend lines [format "clk_smp %s: top registers min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
      $corner $low $mean $high [expr {$high - $low}]]
    foreach group {u_group0 u_group1 u_group2 u_group3} {
      lassign [dict get $items $group] arrival offset
      lappend lines [format "clk_smp %s: %s pin %.3f ns, registers %+.3f ns from the top mean" \
        $corner $group $arrival $offset]
    }
    foreach pin [get_pins u_gain_schedule/u_ram/u_macro/A*CLK] {
      lappend lines [format "clk_smp %s: %s %.3f ns" $corner [get_full_name $pin] \
        [dict get [pin_arrival [get_full_name $pin]] $corner]]
    }
    lassign [dict get $items flat] low high
    lappend lines [format "clk_smp %s: flat estimate %.3f to %.3f ns, skew %.3f ns" $corner $low $high [expr {$high - $low}]]
  }
  foreach clock {clk_fab tck} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner seconds} $means {
      set values [lmap item [dict values $pins] {dict get $item $corner}]
      lappend lines [format "%s %s: registers min %.3f mean %.3f max %.3f ns" $clock $corner \
        [expr {1e9 * [tcl::mathfunc::min {*}$values]}] [expr {1e9 * $seconds}] [expr {1e9 * [tcl::mathfunc::max {*}$values]}]]
    }
  }
  return $lines
}

# CHECKS
proc check_constraints {} {
  set problems {}
  foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    foreach object [lrange $error 1 end] {
      lappend problems "[lindex $error 0] $object"
    }
  }
  if {[llength $problems]} {
    puts [join [lrange $problems 0 49] \n]
    error "check_setup: [llength $problems] unconstrained or unclocked items"
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lindex $open 0]"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "$net fails check_power_grid"
    }
  }
}

# REPORTS
proc stage_report {stage overflow} {
  global build_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }

  set report $build_dir/${stage}_timing.txt
  sta::redirect_file_begin $report
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 3
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  set summary [open $build_dir/${stage}_summary.txt w]
  puts $summary "stage         $stage"
  foreach {check corner} {max slow max fast min slow min fast} {
    set scene [sta::find_scene $corner]
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    puts $summary [format "%-13s %.3f ns (%s)" ${label}_wns [expr {1e9 * [sta::worst_slack_scene $scene $check]}] $corner]
    puts $summary [format "%-13s %.3f ns (%s)" ${label}_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $check]}] $corner]
  }
  puts $summary "overflow      $overflow"
  puts $summary [format "cells         %d" $cells]
  puts $summary [format "cell_area     %.0f um2" $cell_area]
  puts $summary [format "macro_area    %.0f um2" $macro_area]
  puts $summary [format "core_area     %.0f um2" $core_area]
  puts $summary [format "utilization   %.1f %% (cells over the core less the macros, fill and decap left out)" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  puts $summary [join [clock_report] \n]
  close $summary
  exec python3 $::project_root/flow/track_group/path_summary.py $report > $build_dir/${stage}_paths.txt
  puts [exec cat $build_dir/${stage}_summary.txt]
  puts [exec head -20 $build_dir/${stage}_paths.txt]
}
