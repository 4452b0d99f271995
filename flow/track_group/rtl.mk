TRACK_GROUP_RTL ?= $(addprefix rtl/, \
  track_group.sv \
  track_lane.sv \
  phase_accumulator.sv \
  farrow_interp.sv \
  horner_step.sv \
  timing_detector.sv \
  loop_filter.sv \
  lock_detector.sv \
  status_sum.sv \
  capture_control.sv \
  sram_256x32.sv \
  preamble_search.sv \
  search_lane.sv \
  bist_compare.sv \
  clock_gate.sv \
  reset_release.sv)
