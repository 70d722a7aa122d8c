# =============================================================================
# grt_repair.tcl
# Slew and setup repair on global route parasitics
# =============================================================================

# The stock repair after global routing is off (SKIP_INCREMENTAL_REPAIR),
# because with both corners loaded it chases false hold misses of the divided
# clocks. Design and setup repair need only the slow corner's delays, which
# are the worst of the loaded ones, so they run here. Hold is left to the
# passes after detailed routing, one corner each.
# worst_slack_cmd answers in seconds, total_negative_slack in the session's
# unit, which the SDC sets to ps.
proc grt_figures {stage} {
  puts [format "GRT %-7s setup %8.1f ps  tns %10.1f ps  slew misses %5d  cap misses %3d" $stage \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [total_negative_slack -max] \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

estimate_parasitics -global_routing
grt_figures before

repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing
grt_figures design

repair_timing_helper -setup -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing
grt_figures setup

global_connect
check_placement

# The stock step wrote its guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
