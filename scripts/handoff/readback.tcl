source [file join [file dirname [info script]] arcs.tcl]

set corner $::env(HANDOFF_CORNER)
set lef $::env(HANDOFF_LEF)
set liberty $::env(HANDOFF_LIBERTY)
set failures {}

proc row {item handoff reference difference tolerance ok} {
  global failures
  puts [format "%-42s %-22s %-22s %10s %9s  %s" $item $handoff $reference $difference $tolerance \
    [expr {$ok ? "PASS" : "FAIL"}]]
  if {!$ok} {
    lappend failures "$item: handoff $handoff, reference $reference"
  }
}

proc by_level {names} {
  set ordered {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] in $names} {
      lappend ordered [$layer getName]
    }
  }
  return $ordered
}

proc microns {dbu value} {
  format %.3f [expr {double($value) / $dbu}]
}

# The box around a pin's shapes, in microns from the origin of its outline.
proc pin_box {entry} {
  lassign $entry direction layers boxes dbu x0 y0
  if {[llength $boxes] == 0} {
    return {}
  }
  lassign [lindex $boxes 0] x1 y1 x2 y2
  foreach box $boxes {
    lassign $box a b c d
    set x1 [expr {min($x1, $a)}]
    set y1 [expr {min($y1, $b)}]
    set x2 [expr {max($x2, $c)}]
    set y2 [expr {max($y2, $d)}]
  }
  return [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
    [expr {double($x2 - $x0) / $dbu}] [expr {double($y2 - $y0) / $dbu}]]
}

# HANDOFF VIEWS
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $lef
read_liberty $liberty
set master [[ord::get_db] findMaster track_group]
if {$master eq "NULL"} {
  error "$lef has no macro track_group"
}
set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

puts [format "%-42s %-22s %-22s %10s %9s  %s" check handoff reference difference tolerance result]

# OUTLINE AND PINS
# The layout is the sign-off database, read into a second database beside the views.
if {$::env(HANDOFF_GEOMETRY)} {
  set layout_db [odb::dbDatabase_create]
  odb::read_db $layout_db $::env(HANDOFF_DB)
  set block [[$layout_db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pin_tolerance 0.005          ;# the manufacturing grid

  foreach {item lef_size die_size} [list "outline width um" [$master getWidth] [$die dx] \
                                         "outline height um" [$master getHeight] [$die dy]] {
    set a [microns $lef_dbu $lef_size]
    set b [microns $dbu $die_size]
    set difference [format %.3f [expr {$a - $b}]]
    row $item $a $b $difference 0.001 [expr {abs($difference) <= 0.001}]
  }

  # Each pin as its direction, its layers, its shapes, and the units and origin they are given in.
  set lef_pins {}
  set lef_supplies {}
  foreach mterm [$master getMTerms] {
    set layers {}
    set box {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
        lappend box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    set entry [list [$mterm getIoType] [lsort -unique $layers] $box $lef_dbu 0 0]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set lef_supplies [$mterm getName] [$mterm getSigType]
    } else {
      dict set lef_pins [$mterm getName] $entry
    }
  }
  set layout_pins {}
  set layout_supplies {}
  foreach bterm [$block getBTerms] {
    set layers {}
    set box {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
        lappend box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set layout_supplies [$bterm getName] [$bterm getSigType]
    } else {
      dict set layout_pins [$bterm getName] [list [$bterm getIoType] [lsort -unique $layers] $box $dbu \
        [$die xMin] [$die yMin]]
    }
  }

  set lef_names [lsort [dict keys $lef_pins]]
  set layout_names [lsort [dict keys $layout_pins]]
  set only_lef {}
  set only_layout {}
  set direction_mismatches {}
  set layer_mismatches {}
  set worst 0.0
  set worst_pin ""
  set unplaced {}
  foreach name $lef_names {
    if {![dict exists $layout_pins $name]} {
      lappend only_lef $name
      continue
    }
    set ours [dict get $lef_pins $name]
    set theirs [dict get $layout_pins $name]
    if {[lindex $ours 0] ne [lindex $theirs 0]} {
      lappend direction_mismatches "$name [lindex $ours 0]/[lindex $theirs 0]"
    }
    if {[lindex $ours 1] ne [lindex $theirs 1]} {
      lappend layer_mismatches "$name [join [lindex $ours 1] ,]/[join [lindex $theirs 1] ,]"
    }
    set a [pin_box $ours]
    set b [pin_box $theirs]
    if {$a eq {} || $b eq {}} {
      lappend unplaced $name
      continue
    }
    foreach p $a q $b {
      if {abs($p - $q) > $worst} {
        set worst [expr {abs($p - $q)}]
        set worst_pin $name
      }
    }
  }
  foreach name $layout_names {
    if {![dict exists $lef_pins $name]} {
      lappend only_layout $name
    }
  }

  row "signal pins" [llength $lef_names] [llength $layout_names] \
    [expr {[llength $lef_names] - [llength $layout_names]}] 0 [expr {[llength $lef_names] == [llength $layout_names]}]
  row "pins only in the LEF" [llength $only_lef] 0 - 0 [expr {[llength $only_lef] == 0}]
  row "pins only in the layout" [llength $only_layout] 0 - 0 [expr {[llength $only_layout] == 0}]
  row "pins without shapes" [llength $unplaced] 0 - 0 [expr {[llength $unplaced] == 0}]
  row "pin directions differing" [llength $direction_mismatches] 0 - 0 [expr {[llength $direction_mismatches] == 0}]
  row "pin layers differing" [llength $layer_mismatches] 0 - 0 [expr {[llength $layer_mismatches] == 0}]
  row "worst pin offset um" [format %.3f $worst] 0.000 [format %.3f $worst] $pin_tolerance \
    [expr {$worst <= $pin_tolerance}]
  if {$worst > 0} {
    puts "  largest offset: $worst_pin"
  }
  foreach {label names} [list "only in the LEF" $only_lef "only in the layout" $only_layout \
                              "without shapes" $unplaced "direction" $direction_mismatches "layers" $layer_mismatches] {
    if {[llength $names]} {
      puts "  $label: [join [lrange $names 0 9] {; }]"
    }
  }
  set lef_supply_list {}
  dict for {name use} [lsort -stride 2 -index 0 $lef_supplies] {
    lappend lef_supply_list $name:$use
  }
  set layout_supply_list {}
  dict for {name use} [lsort -stride 2 -index 0 $layout_supplies] {
    lappend layout_supply_list $name:$use
  }
  row "supply pins" $lef_supply_list $layout_supply_list - - [expr {$lef_supply_list eq $layout_supply_list}]

  # OBSTRUCTION LAYERS
  # The metals the abstract obstructs against the metals that carry shapes in the layout: routed and
  # supply wires, and the shapes of the masters placed.
  set lef_layers {}
  foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend lef_layers [$layer getName]
    }
  }
  set layout_layers {}
  set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $path_ops} {
          dict set layout_layers [[$decoder getLayer] getName] 1
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layout_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
  }
  foreach placed [dict keys $masters] {
    set shapes [$placed getObstructions]
    foreach mterm [$placed getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    foreach shape $shapes {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set layout_layers [$layer getName] 1
      }
    }
  }
  foreach layer [by_level [concat $lef_layers [dict keys $layout_layers]]] {
    set ours [expr {$layer in $lef_layers ? "obstructed" : "open"}]
    set theirs [expr {[dict exists $layout_layers $layer] ? "has shapes" : "empty"}]
    row "obstruction on $layer" $ours $theirs - - [expr {($layer in $lef_layers) == [dict exists $layout_layers $layer]}]
  }
}

# TIMING ARCS
# The Liberty is read back through a wrapper that holds one instance of the partition, each port
# wired to a port of the same name.
set period $::env(HANDOFF_PERIOD)
set load $::env(HANDOFF_LOAD)
set outputs $::env(HANDOFF_OUTPUTS)
set inputs $::env(HANDOFF_INPUTS)
set buses {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    set base $name
    dict set buses $base {}
  }
  dict set directions $base [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set wrapper $::env(HANDOFF_WRAPPER)
set file [open $wrapper w]
puts $file "module handoff_wrapper ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  track_group u_partition (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design handoff_wrapper

constrain_arcs $period $load $outputs
set measured [measure_arcs $period $outputs $inputs]

set reference {}
set file [open $::env(HANDOFF_FLAT)]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
    error "unparsed line in $::env(HANDOFF_FLAT): $line"
  }
  dict set reference [join [lrange $fields 0 2]] [lindex $fields 3]
}
close $file
if {[dict size $reference] == 0} {
  error "$::env(HANDOFF_FLAT) holds no arcs"
}

set absolute $::env(HANDOFF_TOLERANCE_NS)
set relative $::env(HANDOFF_TOLERANCE_PCT)
foreach arc [lsort -unique [concat [dict keys $measured] [dict keys $reference]]] {
  set item "$arc $corner ns"
  if {![dict exists $measured $arc] || ![dict exists $reference $arc]} {
    set ours [expr {[dict exists $measured $arc] ? [format %.4f [dict get $measured $arc]] : "none"}]
    set theirs [expr {[dict exists $reference $arc] ? [dict get $reference $arc] : "none"}]
    row $item $ours $theirs - - 0
    continue
  }
  set ours [dict get $measured $arc]
  set theirs [dict get $reference $arc]
  set difference [expr {round(($ours - $theirs) * 1e4) / 1e4}]
  set tolerance [expr {max($absolute, abs($theirs) * $relative / 100.0)}]
  row $item [format %.4f $ours] [format %.4f $theirs] [format %+.4f $difference] [format %.4f $tolerance] \
    [expr {abs($difference) <= $tolerance}]
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "HANDOFF_VIEWS FAIL $corner"
  exit 1
}
puts "HANDOFF_VIEWS PASS $corner"
