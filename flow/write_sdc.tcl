# =============================================================================
# write_sdc.tcl
# Stand-alone SDC of one mode from the final database
# =============================================================================

set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "MODE must be func or shift (got '$mode')"
}
set source_sdc constraints/gfpm_$mode.sdc
set written_sdc $::env(VIEWS_DIR)/gfpm_$mode.sdc

source flow/views_design.tcl
read_sdc $source_sdc

# The written values are in the session's units, which come from the Liberty.
if {[sta::unit_suffix time] ne "s" || abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6
    || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  error "session units are not ps and fF"
}

# -----------------------------------------------------------------------------
# Written constraints
# -----------------------------------------------------------------------------

set body $written_sdc.body
write_sdc -no_timestamp $body
set input [open $body]
set text [read $input]
close $input
file delete $body

set output [open $written_sdc w]
puts $output "# [string repeat = 77]"
puts $output "# gfpm_$mode.sdc"
puts $output "# Written by flow/write_sdc.tcl from $source_sdc"
puts $output "# [string repeat = 77]"
puts $output ""
puts $output "# Read from the final database at $corner with extracted parasitics. Each"
puts $output "# port budget refers to the register clock pin that the source constraints"
puts $output "# picked as nearest to the mean clock arrival, so it moves with the tree."
puts $output "set_units -time ps -capacitance fF"
puts $output ""
puts -nonewline $output $text
close $output

# -----------------------------------------------------------------------------
# Timing of the sources
# -----------------------------------------------------------------------------

set ::env(TIMING_SDC) $source_sdc
source scripts/sdc_timing.tcl
