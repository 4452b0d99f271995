source [file join [file dirname [info script]] ../common/load.tcl]

load_stage $build_dir/6_placed.odb {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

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

# Orders flops in bands of the given height, alternating in x, from south to north or back.
proc serpentine {flops band_height northward} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend keyed [list [expr {$y / $band_height}] $x $inst]
  }
  set order {}
  set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {!$northward} {
    set bands [lreverse $bands]
  }
  set eastward 1
  foreach band $bands {
    set members [lsearch -all -inline -index 0 $keyed $band]
    set members [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
    lappend order {*}[lmap item $members {lindex $item 2}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "no scan flops in 6_placed.odb"
}

# A chain must never end on the first stage of a synchronizer, since its scan output would then carry a
# metastable value into the next partition. The reset release register counts as one.
set first_stages {*/stage1$_* *u_reset_release/stage$_*}

# CHAINS BY LOCATION
# The core is cut into one column per chain with equal flop counts. Each chain runs north through the
# west half of its column and back south through the east half, so both ends sit near the band edge.
set band_height [expr {int(15.12 * $dbu)}]
set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [center $inst] 0] $inst}]]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set column [lmap item [lrange $by_x $first $last] {lindex $item 1}]
  set middle [expr {[llength $column] / 2}]
  set order [concat [serpentine [lrange $column 0 $middle-1] $band_height 1] \
    [serpentine [lrange $column $middle end] $band_height 0]]
  if {[matches $first_stages [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# STITCHING
set scan_enable [$block findNet scan_en]
set stitched 0
set chain_wire 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  lassign [list [expr {[[$scan_in getBBox] xMin]}] 0] last_x last_y

  foreach inst [lindex $chains $chain] {
    foreach name {SCD SCE} {
      set iterm [pin $inst $name]
      if {[$iterm getNet] ne "NULL"} {
        error "[$inst getName]/$name is already connected to [[$iterm getNet] getName]"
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
    set chain_wire [expr {$chain_wire + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
    lassign [list $x $y] last_x last_y
    incr stitched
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
  puts [format "chain %d: %d flops, %s -> %s" $chain [llength [lindex $chains $chain]] \
    [[lindex $chains $chain 0] getName] [[lindex $chains $chain end] getName]]
}
puts [format "stitched %d of %d scan flops, %.0f um of chain between flop centres" $stitched $total $chain_wire]

# STITCHING CHECKS
foreach inst $flops {
  foreach name {SCD SCE} {
    if {[[pin $inst $name] getNet] eq "NULL"} {
      error "[$inst getName]/$name is unconnected after stitching"
    }
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
  if {[llength $drivers] != 1 || [matches $first_stages [lindex $drivers 0]]} {
    error "scan_out\[$chain\] is driven by '$drivers'"
  }
}
check_constraints

# PORT BUFFERS
# Every switching port gets a buffer of its own, so the top sees one known pin load and drive.
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning

# DETAILED PLACEMENT
detailed_placement
# No optimize_mirroring: it takes its candidates in memory-address order, so runs of one input differ.
check_placement -verbose
global_connect
check_supplies

write_db $build_dir/7_stitch.odb
