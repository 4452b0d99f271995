# The conditions the partition's views were characterized under: clk_smp propagated from its port,
# test_mode held at 0, and no drive, derate or uncertainty.
proc constrain_arcs {period load outputs} {
  create_clock -name clk_smp -period $period [get_ports clk_smp]
  set_propagated_clock [get_clocks clk_smp]
  set_case_analysis 0 [get_ports test_mode]
  set_load $load [get_ports $outputs]
}

# The clock-to-output values are arrivals at the output port, the setup and hold values the margins
# that write_timing_model writes: setup = period - worst setup slack, hold = - worst hold slack.
# Outputs are measured before any input gets a delay, which leaves them to register paths. An input
# edge that reaches no check, such as the assertion of an asynchronous reset, has no value.
proc measure_arcs {period outputs inputs} {
  set values {}
  foreach port $outputs {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -unconstrained]
      if {[llength $ends] == 0} {
        error "no path from clk_smp reaches $port ($edge)"
      }
      set arrival -inf
      foreach end $ends {
        set arrival [expr {max($arrival, [sta::time_sta_ui [$end data_arrival_time]])}]
      }
      dict set values "clk_to_out $port $edge" $arrival
    }
  }

  set_input_delay 0 -clock clk_smp [get_ports $inputs]
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side]
        if {[llength $ends] == 0} {
          continue
        }
        set slack inf
        foreach end $ends {
          set slack [expr {min($slack, [sta::time_sta_ui [$end slack]])}]
        }
        dict set values "$check $port $edge" [expr {$check eq "setup" ? $period - $slack : -$slack}]
      }
    }
    if {![dict exists $values "setup $port rise"] && ![dict exists $values "setup $port fall"]} {
      error "no setup check is reached from $port"
    }
  }
  return $values
}
