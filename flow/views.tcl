# =============================================================================
# views.tcl
# Liberty timing model at one corner
# =============================================================================

set views_dir $::env(VIEWS_DIR)
set work_dir  $::env(WORK_DIR)

source flow/views_design.tcl

# -----------------------------------------------------------------------------
# Model constraints
# -----------------------------------------------------------------------------

# The written functional SDC without driving cell or transition on the clock
# ports. write_timing_model adds a port's driver into every arc that starts
# at it, and the top supplies its own clock driver.
set input [open $views_dir/gfpm_func.sdc]
set text [string map [list "\\\n" " "] [read $input]]
close $input

set clock_ports {}
foreach {match ports} [regexp -all -inline {\ncreate_clock [^\n]*\[get_ports \{([^\}]*)\}\]} $text] {
  lappend clock_ports {*}$ports
}
if {[llength $clock_ports] == 0} {
  error "no clock port in $views_dir/gfpm_func.sdc"
}

# write_sdc gives each port its own command, and a mixed one stops the run.
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^(?:set_driving_cell|set_input_transition) .*\[get_ports \{([^\}]*)\}\]\s*$} $line -> ports]} {
    set clocked [lmap port $ports { expr {$port in $clock_ports ? $port : [continue]} }]
    if {[llength $clocked] == [llength $ports]} {
      incr dropped
      continue
    }
    if {[llength $clocked] > 0} {
      error "clock and data ports share one command: $line"
    }
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "no driving cell or transition on a clock port found to drop"
}

set model_sdc $work_dir/gfpm_func_model.sdc
set output [open $model_sdc w]
puts $output [join $kept "\n"]
close $output
puts "views: model constraints without the drive of clock ports $clock_ports ($dropped commands)"

read_sdc $model_sdc

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

write_timing_model -library_name gfpm_$corner $views_dir/gfpm_$corner.lib
