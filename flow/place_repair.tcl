# =============================================================================
# place_repair.tcl
# Wire length, slew and setup repair on the legal placement
# =============================================================================

# Hold waits for the clock tree, where the clocks stop being ideal.
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Nets left at up to 113 um from one buffer broke the slew limit once routed
# on M2 and M3, where the placement estimate had passed them, so slew and
# capacitance get a margin here and are repaired again on global-route
# parasitics. A wire length limit of 40 um put its buffers into the channels
# between register files, and global routing overflowed there.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators

# Buffers from repair_design and repair_timing have no supply connections yet.
global_connect
