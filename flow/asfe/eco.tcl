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
    eco_repair {
      partitions_as PAD
      global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/11_eco_congestion.rpt
      partitions_as BLOCK
    } {-verbose 1 -droute_end_iter 20}
  }
}
