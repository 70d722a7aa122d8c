# =============================================================================
# views_design.tcl
# Final database at one corner for the view scripts
# =============================================================================

set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF (got '$corner')"
}

suppress_message STA 1212
read_db $::env(ODB_FILE)

# Liberty of the flavours that the database uses. The register file has one
# typical view, which every corner reads.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict set flavours $vt 1
  }
}
foreach vt [dict keys $flavours] {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib

set missing {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $inst]] > 0} {
    lappend missing [get_property $inst ref_name]
  }
}
if {[llength $missing] > 0} {
  error "no $corner Liberty view for [lsort -unique $missing]"
}

# The SPEF comes first, so that the constraints' port budgets are measured on
# the extracted tree.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
