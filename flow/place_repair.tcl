# =============================================================================
# place_repair.tcl
# Wire length, slew and setup repair on the legal placement
# =============================================================================

# Hold waits for the clock tree, where the clocks stop being ideal.
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Nets left at up to 113 um from one buffer broke the slew limit once routed
# on M2 and M3, where the placement estimate had passed them. Wires are cut at
# 40 um, with margin on slew and capacitance for the routed parasitics.
repair_design -max_wire_length 40 -slew_margin 20 -cap_margin 20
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
