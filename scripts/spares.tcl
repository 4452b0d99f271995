# PLAN
set spare_plan(track_group) {spare_c 16 clk_smp}
set spare_plan(asfe) {spare_band_c 16 clk_smp spare_port_c 4 clk_smp spare_fab_c 2 clk_fab spare_tap_c 1 tck}
set spare_clock_ports {clk_smp clk_fab tck}
set spare_roles {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2 mux2_0 sg13g2_mux2_1 a21oi_0 sg13g2_a21oi_1 buf_0 sg13g2_buf_4
  flop_0 sg13g2_sdfrbpq_* flop_1 sg13g2_sdfrbpq_* tiehi_0 sg13g2_tiehi
}
set spare_tie_fanout 8

# cluster name to role to instance
proc spare_clusters {block} {
  set clusters {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_(?:band_|port_|fab_|tap_)?c\d+)_(.+)$} [$inst getName] -> cluster role]} {
      dict set clusters $cluster $role $inst
    }
  }
  return $clusters
}

proc spare_role_master {role} {
  global spare_roles
  if {[regexp {^tielo_\d+$} $role]} {
    return sg13g2_tielo
  }
  if {[dict exists $spare_roles $role]} {
    return [dict get $spare_roles $role]
  }
  return ""
}

proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [spare_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# pin held by one of the cluster's ties
proc spare_held {iterm cluster master} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set driver [spare_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set tie [$driver getInst]
  expr {[[$tie getMaster] getName] eq $master && [string match ${cluster}_tie* [$tie getName]]}
}

# Returns the clock port reached upward from a clock pin through buffers and inverters, or no port and
# the reason.
proc spare_clock {iterm} {
  global spare_clock_ports
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" "is open"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $spare_clock_ports} {
        return [list [$bterm getName] ""]
      }
    }
    set driver [spare_driver $net]
    if {$driver eq "NULL"} {
      return [list "" "reaches [$net getName], which no cell or clock port drives"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return [list "" "is behind the clock gate [$inst getName]"]
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return [list "" "reaches [$inst getName] ($master), which is no buffer or inverter"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" "passes more than 40 buffers"]
}

# USED CELLS OF A METAL-ONLY ECO
# The list has one row per used cell: instance,cell,cluster,role. Returns instance to {cell cluster role}.
proc spare_used_read {file} {
  if {![file readable $file]} {
    error "cannot read the list of used cells $file"
  }
  set stream [open $file]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  if {[lindex $lines 0] ne "instance,cell,cluster,role"} {
    error "$file does not begin with the header instance,cell,cluster,role"
  }
  set used {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 4 || "" in $fields} {
      error "$file: cannot read the line '$line'"
    }
    lassign $fields inst cell cluster role
    if {[dict exists $used $inst]} {
      error "$file lists $inst twice"
    }
    dict set used $inst [list $cell $cluster $role]
  }
  return $used
}

# Adds the listed cells that the ECO renamed to their clusters, each in a free role of its cell.
# Returns the clusters and the list's problems per cluster.
proc spare_used_join {block found used} {
  global spare_roles
  set problems {}
  dict for {name entry} $used {
    lassign $entry cell cluster role
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      dict lappend problems $cluster "$name of the used list is not in the database"
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
      dict lappend problems $cluster "$name is $master, the used list says $cell"
    }
    if {[regexp {^(spare_(?:band_|port_|fab_|tap_)?c\d+)_} $name -> named]} {
      if {$named ne $cluster} {
        dict lappend problems $cluster "$name is listed under $cluster, not under $named"
      }
      continue
    }
    if {![dict exists $found $cluster]} {
      dict lappend problems $cluster "$name is listed under $cluster, which has no cells"
      continue
    }
    set free ""
    foreach {spare_role pattern} $spare_roles {
      if {![dict exists $found $cluster $spare_role] && [string match $pattern $master]} {
        set free $spare_role
        break
      }
    }
    if {$free eq ""} {
      dict lappend problems $cluster "$name ($master) fills no free role of $cluster"
      continue
    }
    dict set found $cluster $free $inst
  }
  return [list $found $problems]
}

# How a cell is wired beyond a tied spare. A spare flop's Q feeds the scan chain, so for a flop only
# D and RESET_B tell.
proc spare_uses {inst role cluster} {
  set uses {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {[string match flop_* $role]} {
      if {$pin eq "D" && ![spare_held $iterm $cluster sg13g2_tielo]} {
        lappend uses "its D is on $net_name"
      } elseif {$pin eq "RESET_B" && ![spare_held $iterm $cluster sg13g2_tiehi]} {
        lappend uses "its RESET_B is on $net_name"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend uses "its $pin drives $net_name"
    }
  }
  return $uses
}

proc spare_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [spare_driver $net]
  expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

# A used cell must be wired into the design: an output with a load, or for a flop D and RESET_B off
# every tie. No input may float.
proc spare_used_problems {inst role used_role} {
  set name [$inst getName]
  set problems {}
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set loaded 1
      }
      continue
    }
    if {$net eq "NULL" || ([spare_driver $net] eq "NULL" && ![llength [$net getBTerms]])} {
      lappend problems "$name, used as $used_role, has its $pin undriven"
    } elseif {[string match flop_* $role] && $pin eq "D" && [spare_tie_net $net]} {
      lappend problems "$name, used as $used_role, has its D still on the tie net [$net getName]"
    } elseif {[string match flop_* $role] && $pin eq "RESET_B" && [spare_tie_net $net]} {
      lappend problems "$name, used as $used_role, has its RESET_B still on the tie net [$net getName]"
    }
  }
  if {![string match flop_* $role] && !$loaded} {
    lappend problems "$name, used as $used_role, drives no load"
  }
  return $problems
}

# Scan pins are joined by the stitch stage, so they must be open before it and connected after it.
proc spare_stitched {block} {
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      return [expr {[[$inst findITerm SCE] getNet] ne "NULL"}]
    }
  }
  return 0
}

# Returns every cluster found or planned as {kind clock roles problems}. A cluster is complete when it
# has no problems. With the used list of a metal-only ECO, every listed cell counts in its cluster and
# is held to the ECO's wiring, and every other cell to the spare rules.
proc spare_survey {block level {used_file ""}} {
  global spare_plan spare_roles spare_tie_fanout
  set found [spare_clusters $block]
  set stitched [spare_stitched $block]
  set survey {}
  set eco [expr {$used_file ne ""}]
  set used {}
  set list_problems {}
  if {$eco} {
    set used [spare_used_read $used_file]
    lassign [spare_used_join $block $found $used] found list_problems
    dict for {cluster problems} $list_problems {
      if {![dict exists $found $cluster]} {
        dict set survey $cluster [list "" "" {} $problems]
      }
    }
  }

  # planned clusters
  foreach {kind count clock} $spare_plan($level) {
    for {set n 0} {$n < $count} {incr n} {
      set cluster [format "%s%02d" $kind $n]
      if {![dict exists $found $cluster]} {
        set problems [list "$cluster is missing"]
        if {[dict exists $survey $cluster]} {
          lappend problems {*}[lindex [dict get $survey $cluster] 3]
        }
        dict set survey $cluster [list $kind "" {} $problems]
      }
    }
  }

  dict for {cluster roles} $found {
    set problems {}
    if {[dict exists $list_problems $cluster]} {
      set problems [dict get $list_problems $cluster]
    }
    set kind [regsub {\d+$} $cluster ""]
    set plan_clock ""
    foreach {planned count clock} $spare_plan($level) {
      if {$planned eq $kind && [scan [string range $cluster [string length $kind] end] %d] < $count} {
        set plan_clock $clock
      }
    }
    if {$plan_clock eq ""} {
      lappend problems "$cluster is not in the plan of $level"
    }

    # roles and cells
    foreach {role master} $spare_roles {
      if {![dict exists $roles $role]} {
        lappend problems "$cluster has no $role[expr {$eco ? ", by name or in the used list" : ""}]"
      }
    }
    if {![llength [lsearch -all -regexp [dict keys $roles] {^tielo_\d+$}]]} {
      lappend problems "$cluster has no tielo"
    }
    dict for {role inst} $roles {
      set master [spare_role_master $role]
      if {$master eq ""} {
        lappend problems "[$inst getName] has no spare role"
      } elseif {![string match $master [[$inst getMaster] getName]]} {
        lappend problems "[$inst getName] is [[$inst getMaster] getName], not $master"
      }
    }

    # ties and open outputs
    set clock ""
    dict for {role inst} $roles {
      set name [$inst getName]
      if {[string match tie* $role]} {
        set output [$inst findITerm [expr {[string match tiehi* $role] ? "L_HI" : "L_LO"}]]
        if {$output eq "NULL"} {
          continue
        }
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] - 1 > $spare_tie_fanout} {
          lappend problems "$name holds [expr {[llength [$net getITerms]] - 1}] pins, over $spare_tie_fanout"
        }
        continue
      }
      set listed [dict exists $used $name]
      if {$listed} {
        lappend problems {*}[spare_used_problems $inst $role [lindex [dict get $used $name] 2]]
      } elseif {$eco && [llength [set uses [spare_uses $inst $role $cluster]]]} {
        lappend problems "$name is not in the list of used cells, but [join $uses { and }]"
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {[string match flop_* $role]} {
          switch -- $pin {
            D {
              if {!$listed && ![spare_held $iterm $cluster sg13g2_tielo]} {
                lappend problems "$name/D is not held low by a tie of $cluster"
              }
            }
            RESET_B {
              if {!$listed && ![spare_held $iterm $cluster sg13g2_tiehi]} {
                lappend problems "$name/RESET_B is not held high by a tie of $cluster"
              }
            }
            SCD - SCE {
              if {$stitched && [$iterm getNet] eq "NULL"} {
                lappend problems "$name/$pin is open on a stitched database"
              } elseif {!$stitched && [$iterm getNet] ne "NULL"} {
                lappend problems "$name/$pin is connected before the chains are stitched"
              }
            }
            CLK {
              lassign [spare_clock $iterm] port reason
              if {$port eq ""} {
                lappend problems "$name/CLK $reason"
              } elseif {$clock ne "" && $port ne $clock} {
                lappend problems "$cluster has flops on $clock and $port"
              } else {
                set clock $port
              }
            }
          }
        } elseif {$listed} {
          continue
        } elseif {[$iterm isInputSignal] && ![spare_held $iterm $cluster sg13g2_tielo]} {
          lappend problems "$name/$pin is not held low by a tie of $cluster"
        } elseif {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend problems "$name/$pin drives [$net getName]"
        }
      }
    }
    if {$clock ne "" && $plan_clock ne "" && $clock ne $plan_clock} {
      lappend problems "$cluster is on $clock, not $plan_clock"
    }
    dict set survey $cluster [list $kind $clock $roles $problems]
  }
  return $survey
}
