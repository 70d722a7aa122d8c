# =============================================================================
# views_extract.tcl
# Parasitics and abstract LEF of the final database
# =============================================================================

set views_dir $::env(VIEWS_DIR)

read_db $::env(ODB_FILE)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The platform's rule deck holds one extraction model (index 0) and no corner
# variants, so one SPEF serves every timing corner. Via resistance comes from
# the database, as in the flow's final report.
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
if {![file readable $rules]} {
  error "cannot read $rules"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $views_dir/gfpm.spef

# -----------------------------------------------------------------------------
# Abstract LEF
# -----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views_dir/gfpm.lef

# -----------------------------------------------------------------------------
# Ports and outline for the LEF check
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set ports [open $::env(WORK_DIR)/ports.txt w]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts $ports [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach term [$block getBTerms] {
  puts $ports "port [$term getName] [$term getIoType] [$term getSigType]"
}
close $ports
