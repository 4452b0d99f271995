# TIMING ECO ON THE ROUTED DATABASE (flow/common/eco.tcl), in the session that ECO_STEP names.
# The global router sees each partition as a pad while it runs, as at global route.
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] ../common/eco.tcl]

load_routed_stage 10_route.odb
switch $::env(ECO_STEP) {
  extract {
    eco_extract
  }
  repair {
    set_routing_resources
    # Hold below this slack (ns) at the slow or fast corner gets delay cells; sign-off's hold limit is 0.
    set eco_hold_margin 0.03
    # Register clock-pin slew above this (ns) at the slow corner grows the clock driver. Sign-off's limit
    # is 150 ps at the typical corner; the slow corner read 1.3 to 1.6 times the typical on the top's
    # leaves. With 0.18 ns the gain-schedule leaf of asfe_x4 went from sg13g2_buf_4 through sg13g2_buf_8
    # (0.192 ns) to sg13g2_buf_16, and its earlier clock took rdata[13]'s setup from the SRAM to -0.003 ns
    # after extraction; sg13g2_buf_8 gives about 0.12 ns at the typical corner on that leaf.
    set eco_clock_slew_limit 0.20
    # test_mode is held at 0 in the flow's SDC; sign-off's limit on its pins is 2.507 ns at the slow corner.
    set eco_slew_cases {2.2 {test_mode 0}}
    eco_repair {
      partitions_as PAD
      global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/11_eco_congestion.rpt
      partitions_as BLOCK
    } {-verbose 1 -droute_end_iter 20} $eco_hold_margin $eco_clock_slew_limit \
      $eco_slew_cases
  }
}
