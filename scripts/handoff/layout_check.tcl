set lef $::env(HANDOFF_LEF)
set closed $::env(HANDOFF_CLOSED_LAYERS)
set own_layers $::env(HANDOFF_OWN_LAYERS)
set failures {}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SAME LAYOUT IN BUILD AND SIGN-OFF
# The stream and the abstract come from the build, the netlist and parasitics from the sign-off run.
set build_db [odb::dbDatabase_create]
odb::read_db $build_db $::env(HANDOFF_BUILD_DB)
set build_block [[$build_db getChip] getBlock]

proc layout_facts {block} {
  set box [$block getDieArea]
  return [dict create block [$block getName] \
    die "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" \
    instances [llength [$block getInsts]] \
    ports [llength [$block getBTerms]] \
    nets [llength [$block getNets]]]
}

set signoff_facts [layout_facts $block]
set build_facts [layout_facts $build_block]
puts [format "%-10s %-36s %-36s" item sign-off build]
dict for {item value} $signoff_facts {
  set other [dict get $build_facts $item]
  puts [format "%-10s %-36s %-36s" $item $value $other]
  if {$value ne $other} {
    lappend failures "$item: the build has $other, the sign-off run $value"
  }
}

# OWN SHAPES
# Supply wires and vias, port shapes, and the shapes of placed blocks, per layer in database units.
proc add_shape {layer x1 y1 x2 y2} {
  global shapes own_layers
  if {$layer in $own_layers} {
    dict lappend shapes $layer [list $x1 $y1 $x2 $y2]
  }
}

set shapes {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        add_shape [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL"} {
      continue
    }
    set corners {}
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      set point [odb::Point]
      $point setX $x
      $point setY $y
      $transform apply $point
      lappend corners [$point getX] [$point getY]
    }
    lassign $corners ax ay bx by
    add_shape [[$box getTechLayer] getName] [expr {min($ax, $bx)}] [expr {min($ay, $by)}] \
      [expr {max($ax, $bx)}] [expr {max($ay, $by)}]
  }
}

# ABSTRACT OBSTRUCTIONS
set file [open $lef]
set lines [split [read $file] \n]
close $file
set in_obs 0
set obstructions {}
set pin_shapes {}
set layer ""
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  set word [lindex $words 0]
  if {$word eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $word eq "END"} {
    set in_obs 0
  } elseif {$word eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$word eq "RECT" && [llength $words] == 6} {
    set rect {}
    foreach value [lrange $words 1 4] {
      lappend rect [expr {round($value * $dbu)}]
    }
    if {$in_obs} {
      dict lappend obstructions $layer $rect
    } else {
      dict lappend pin_shapes $layer $rect
    }
  } elseif {$in_obs && $word ne ""} {
    lappend failures "unparsed obstruction line in $lef: [string trim $line]"
  }
}
if {[dict size $obstructions] == 0} {
  lappend failures "$lef has no obstructions"
}

proc inside_any {rect boxes} {
  global tolerance
  lassign $rect x1 y1 x2 y2
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 >= $bx1 - $tolerance && $y1 >= $by1 - $tolerance && $x2 <= $bx2 + $tolerance && $y2 <= $by2 + $tolerance} {
      return 1
    }
  }
  return 0
}

# Closed layers hold the outline alone, and no other layer may be closed over the whole outline.
# On the listed upper layers each obstruction must also sit on a shape of the layout on that layer.
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set tolerance 1                      ;# database units, for the rounding of LEF microns
puts ""
puts [format "%-10s %6s %8s %6s  %s" layer rects outline stray result]
dict for {layer rects} $obstructions {
  set whole [llength [lsearch -all -exact $rects $outline]]
  set stray -
  if {$layer in $own_layers} {
    set candidates [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
    set stray {}
    foreach rect $rects {
      if {![inside_any $rect $candidates]} {
        lappend stray $rect
      }
    }
  }
  if {$layer in $closed} {
    set ok [expr {$whole == 1 && [llength $rects] == 1}]
    set problem "is closed, so the outline must be its one rectangle"
  } elseif {$stray eq "-"} {
    set ok [expr {$whole == 0}]
    set problem "is closed over the whole outline"
  } else {
    set ok [expr {$whole == 0 && [llength $stray] == 0}]
    set problem "is obstructed off the layout's own shapes"
  }
  puts [format "%-10s %6d %8d %6s  %s" $layer [llength $rects] $whole \
    [expr {$stray eq "-" ? "-" : [llength $stray]}] [expr {$ok ? "PASS" : "FAIL"}]]
  if {!$ok} {
    set detail "[llength $rects] rectangles, $whole over the outline"
    if {$stray ne "-" && [llength $stray]} {
      append detail ", [llength $stray] off its shapes, first at [lindex $stray 0]"
    }
    lappend failures "$layer $problem: $detail"
  }
}

# Each layout shape on those metals must be in the abstract, as an obstruction or a pin. Cuts are
# left out: the metal below them is closed, and the level above can place no via there.
foreach layer $own_layers {
  if {[[[ord::get_db_tech] findLayer $layer] getType] eq "CUT"} {
    continue
  }
  set covering {}
  foreach kind [list $obstructions $pin_shapes] {
    if {[dict exists $kind $layer]} {
      lappend covering {*}[dict get $kind $layer]
    }
  }
  set missing 0
  set layout_shapes [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
  foreach shape $layout_shapes {
    if {![inside_any $shape $covering]} {
      incr missing
    }
  }
  puts "$layer: [llength $layout_shapes] layout shapes, $missing of them outside the abstract's obstructions and pins"
  if {$missing} {
    lappend failures "$layer: $missing layout shapes are neither obstructed nor pins in $lef"
  }
}
foreach layer $closed {
  if {![dict exists $obstructions $layer]} {
    lappend failures "$layer is not closed in $lef"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "HANDOFF_LAYOUT FAIL [$block getName]"
  exit 1
}
puts "HANDOFF_LAYOUT PASS [$block getName]"
