# MACRO PIN BUFFERS
# Every signal pin of an SRAM whose far end stands more than a distance away gets a buffer of its own
# just outside the macro's keep-out, below the pin (the SRAM's pins are on its south edge in R0). An
# input pin then sees one short net from a strong buffer, and an output pin drives one short net.
# The buffers are made in the database directly, because insert_buffer legalizes the whole block after
# each one; the caller legalizes once and routes the new nets.
proc buffer_far_macro_pins {master_pattern buffer_name halo_um distance_um prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  if {$buffer_master eq "NULL"} {
    error "buffer master $buffer_name not found"
  }
  set count 0
  foreach macro [$block getInsts] {
    if {![string match $master_pattern [[$macro getMaster] getName]]} {
      continue
    }
    set row_y [expr {[[$macro getBBox] yMin] - [ord::microns_to_dbu [expr {$halo_um + 2.0}]]}]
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
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set distance [expr {max($distance, abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y))}]
      }
      if {$distance <= [ord::microns_to_dbu $distance_um]} {
        continue
      }
      set name ${prefix}_[incr count]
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
      $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $row_y
      $buffer setPlacementStatus PLACED
    }
  }
  return $count
}
