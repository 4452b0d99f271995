source [file join [file dirname [info script]] ../common/load.tcl]

read_views {slow fast}
read_verilog $build_dir/1_synth.v
link_design track_group
read_strict_sdc $::env(TRACK_GROUP_SDC)
source $platform_dir/setRC.tcl
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIS BUFFERS
# ABC leaves about one buffer per logic cell, and repair_design rebuilds what the loads need.
remove_buffers

# CELL COUNT
lassign [count_cells $build_dir/2_floorplan_cells.txt] cell_area macro_area

# CORE SIZE
set site_width 0.48
set row_height 3.78
set needed_area [expr {($cell_area * (1.0 + $growth_allowance) + $macro_area) / $target_utilization}]
set needed_height [expr {ceil(sqrt($needed_area / $aspect_ratio) / $row_height) * $row_height}]
set needed_width [expr {ceil($needed_area / $needed_height / (10 * $site_width)) * 10 * $site_width}]
puts [format "derived core %.2f x %.2f um, frozen core %.2f x %.2f um (%.1f%% of the derived area)" \
  $needed_width $needed_height $core_width $core_height \
  [expr {100.0 * $core_width * $core_height / ($needed_width * $needed_height)}]]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
# The platform's Metal1 to Metal5 tracks miss the cells' pin grid, so they are laid on the site and row pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# CAPTURE BUFFERS
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]]
if {[llength $macros] != 2} {
  error "expected two $sram_master instances, found [llength $macros]"
}

set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + 2 * $macro_halo}]
set x [expr {$core_llx + [snap [expr {($core_urx - $core_llx - $pair_width) / 2}] $site_width]}]
set y [expr {$core_ury - $macro_height}]
foreach inst $macros {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f %s" [$inst getName] $x $y $macro_orientation]
  set x [expr {$x + $macro_width + 2 * $macro_halo}]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc bit_index {port} {
  if {[regexp {\[(\d+)\]$} $port -> index]} {
    return $index
  }
  return 0
}

proc by_bit {a b} {
  set base_a [regsub {\[\d+\]$} $a {}]
  set base_b [regsub {\[\d+\]$} $b {}]
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {[bit_index $a] - [bit_index $b]}]
}

proc lane {port} {
  expr {[string match det_data* $port] ? [bit_index $port] / 10 : [bit_index $port]}
}

proc by_lane {a b} {
  if {[lane $a] != [lane $b]} {
    return [expr {[lane $a] - [lane $b]}]
  }
  return [by_bit $a $b]
}

proc spread_pins {names layer edge from to} {
  global die_width
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west {set location [list 0.4 [snap $position 0.42]]; set size {0.8 0.2}}
      east {set location [list [expr {$die_width - 0.4}] [snap $position 0.42]]; set size {0.8 0.2}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

set west {}
set east {}
foreach port [lmap bterm [$block getBTerms] {$bterm getName}] {
  if {[matches $west_pins $port]} {
    lappend west $port
  } elseif {[matches $east_pins $port]} {
    lappend east $port
  }
}

# Pins are spread from south to north, so lane 0 lands at the north end like track 0 of the block.
# The band edge is placed with the supply grid, on the TopMetal1 tracks that it leaves free.
spread_pins [lsort -decreasing -command by_bit $west] $horizontal_pin_layer west $core_margin_y [expr {$die_height - $core_margin_y}]
spread_pins [lsort -decreasing -command by_lane $east] $horizontal_pin_layer east $core_margin_y [expr {$die_height - $core_margin_y}]

# MACRO CHECKS
check_macros $sram_master $macro_orientation

write_db $build_dir/2_floorplan.odb
