# =============================================================================
# eco_alone.tcl
# Hold repair at one corner read alone, after the repair passes
# =============================================================================

# The FF pass of the repair after routing (flow/eco.tcl) reads the slow corner
# too, so that its hold buffers respect setup at SS. With both corners loaded,
# the port constraints take as reference the register nearest the mean clock
# arrival over both corners; the passes' judge and sign-off, one corner a
# session, take the one nearest at that corner alone. In run B17 the judge
# found shift-mode input hold at FF of -2.9 ps (cli_ctrl[0] to
# u_cli_intake.char_ctrl[0]) after an FF pass that read +9.6 ps as its worst.
# This step reads one corner alone, as the judge does, repairs the hold that
# is short there by up to a small margin, and routes the changed nets again.
# A database with no hold miss at that corner passes unchanged.
#
# It runs at SS before FF. The scan clock stage (flow/scan_clock.tcl) moves
# the divided trees' sinks up to 135 ps later in shift mode, while the scan
# ports keep their reference at the register nearest the mean scan_clk
# arrival, and the repair passes judge SS by setup only. On run B18's
# database the first flop of chain 10 then missed hold from scan_in[10] at
# SS by 8.0 ps.

set corner  $::env(ECO_CORNER)
set stem    [file rootname $::env(ODB_OUT)]
set started [clock seconds]

source $::env(PROJECT_DIR)/flow/eco_common.tcl

read_db $::env(ODB_IN)
set block [ord::get_db_block]
read_corner_libraries [list "" $corner]
source $::env(PLATFORM_DIR)/setRC.tcl

proc report_figures {stage} {
  puts [format "ALONE %-7s %s setup %8.1f ps  hold %8.1f ps  slew misses %5d" $stage $::corner \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
      [sta::max_slew_violation_count]]
}

extract $::env(ODB_IN) $stem.before.spef
read_spef $stem.before.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_figures before

if {[sta::worst_slack_cmd min] >= 0} {
  puts "ALONE $corner no hold miss, database passed on unchanged"
  file copy -force $::env(ODB_IN) $::env(ODB_OUT)
  file copy -force $stem.before.spef $stem.after.spef
  exit 0
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers
source $::env(PROJECT_DIR)/flow/route.tcl
global_route -start_incremental
estimate_parasitics -placement
read_spef $stem.before.spef

set masters     [cell_masters]
set pins_before [net_pins]

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# A margin of 5 ps, since the new nets are timed on estimates until routed;
# setup at this corner is kept, setup at SS is judged after the route.
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
report_figures hold

# -----------------------------------------------------------------------------
# Legalization and routing of the changed nets (flow/eco_common.tcl)
# -----------------------------------------------------------------------------

lassign [changed_cells $masters] added resized
puts "ALONE $corner cells added [dict size $added], resized [dict size $resized]"
legalize_cells $added $resized "ALONE $corner"
puts "ALONE $corner nets routed again [destroy_changed_wires $pins_before]"
if {[route_changed_nets $stem $::env(ODB_OUT) "ALONE $corner"] == 0} {
  error "eco_alone: the router stopped"
}

extract $::env(ODB_OUT) $stem.after.spef
read_spef $stem.after.spef
report_figures after
puts "ALONE finished after [expr {[clock seconds] - $started}] s"
