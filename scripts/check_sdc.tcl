# =============================================================================
# check_sdc.tcl
# Timing of a written SDC on the final database
# =============================================================================

source flow/views_design.tcl
read_sdc $::env(SDC_FILE)

set ::env(TIMING_SDC) $::env(SDC_FILE)
source scripts/sdc_timing.tcl
