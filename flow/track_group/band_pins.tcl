# BAND PINS
# The top routes the nets of the partition beyond straight over this one on TopMetal1, so every pin on
# the band edge sits under a TopMetal1 track that the supply stripes leave free. The free tracks are
# read from the grid just built, and the pins keep their order along the edge.
set block [ord::get_db_block]
set tech_layer [[ord::get_db_tech] findLayer TopMetal1]
set clearance [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]

set stripes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tech_layer && [$box getDY] > [$box getDX]} {
        lappend stripes [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set stripes [lsort -integer -index 0 -unique $stripes]
if {[llength $stripes] < 2} {
  error "fewer than two TopMetal1 stripes on the partition"
}
set first_edge [lindex $stripes 0 1]
set last_edge [lindex $stripes end 0]

set free_tracks {}
foreach x [[$block findTrackGrid $tech_layer] getGridX] {
  if {$x - $clearance < $first_edge || $x + $clearance > $last_edge} {
    continue
  }
  set blocked 0
  foreach stripe $stripes {
    if {$x + $clearance > [lindex $stripe 0] && $x - $clearance < [lindex $stripe 1]} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free_tracks $x
  }
}

# PIN ORDER
# Configuration and status come first from the west, then BIST, reset, scan and test.
proc band_bit {port} {
  if {[regexp {\[(\d+)\]$} $port -> index]} {
    return $index
  }
  return 0
}

proc band_order {a b} {
  set group_a [expr {[matches {ctl_* sts_*} $a] ? 0 : 1}]
  set group_b [expr {[matches {ctl_* sts_*} $b] ? 0 : 1}]
  if {$group_a != $group_b} {
    return [expr {$group_a - $group_b}]
  }
  set base_a [regsub {\[\d+\]$} $a {}]
  set base_b [regsub {\[\d+\]$} $b {}]
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {[band_bit $a] - [band_bit $b]}]
}

set band {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [matches "$west_pins $east_pins clk_smp" $name]} {
    continue
  }
  lappend band $name
}
set band [lsort -command band_order $band]

set track_count [llength $free_tracks]
set pin_count [expr {[llength $band] + 1}]
puts [format "band pins: %d TopMetal1 stripes, %d free tracks between the outermost, %d pins, %d tracks spare" \
  [llength $stripes] $track_count $pin_count [expr {$track_count - $pin_count}]]
if {$pin_count > $track_count} {
  error "$pin_count band pins for $track_count free TopMetal1 tracks"
}

# PLACEMENT
# The clock takes the free track nearest the middle, which the tree was balanced around. The other pins
# spread evenly over the rest.
set dbu [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set clock_index 0
for {set index 1} {$index < $track_count} {incr index} {
  if {abs([lindex $free_tracks $index] - $middle) < abs([lindex $free_tracks $clock_index] - $middle)} {
    set clock_index $index
  }
}
set pin_tracks [lreplace $free_tracks $clock_index $clock_index]

proc place_band_pin {name x} {
  global dbu
  set pin_x [expr {round($x / ($dbu * 0.48)) * 0.48}]
  place_pin -pin_name $name -layer $::vertical_pin_layer -location [list $pin_x 0.4] -pin_size {0.2 0.8} \
    -force_to_die_boundary -placed_status
}

place_band_pin clk_smp [lindex $free_tracks $clock_index]
set spare [expr {[llength $pin_tracks] - [llength $band]}]
set index 0
foreach name $band {
  set track [expr {$index + int(double($index) * $spare / max(1, [llength $band] - 1) + 0.5)}]
  place_band_pin $name [lindex $pin_tracks [expr {min($track, [llength $pin_tracks] - 1)}]]
  incr index
}
