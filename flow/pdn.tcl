# =============================================================================
# pdn.tcl
# Power grid with M8 and M9 straps
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Feed columns
# -----------------------------------------------------------------------------

# The supply is fed at points on M9 in columns that follow from the die width,
# VDD and VSS alternating 25 um apart. The M9 straps are 2 um wide, the largest
# width that the deck allows (M9.W.5). Each net has one every 50/7 um, the
# densest pitch at which 25 um is an odd number of half pitches, so that every
# feed column lies on the centre of a strap of its own net and the space of
# 1.57 um stays above the deck's 1 um for wide M9.
set block      [ord::get_db_block]
set micron     [$block getDbUnitsPerMicron]
set die_width  [expr {[[$block getDieArea] dx] / double($micron)}]
set core_x     [expr {[[$block getCoreArea] xMin] / double($micron)}]

set m9_width   2.0
set m9_pitch   [expr {50.0 / 7}]
set vdd_column [expr {$die_width / 2 + 25 * (0.5 - floor($die_width / 50))}]
set m9_step    [expr {$m9_pitch / 2}]
set m9_skip    [expr {int(floor(($vdd_column - $core_x - $m9_width / 2) / $m9_step))}]
set m9_offset  [expr {$vdd_column - $m9_step * $m9_skip - $core_x}]
set m9_first   [expr {$m9_skip % 2 ? "GROUND" : "POWER"}]

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.48 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.56  -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.2
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset $m9_offset -starts_with $m9_first

# Default via arrays between M6 and M7, and between M8 and M9, break the cut
# spacing rules, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Register file grid
# -----------------------------------------------------------------------------

# The register files have their supply rails on M4 and draw most of the
# current, so each gets its own M5, M6 and M7 straps joined to the M8 mesh.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.56  -pitch 4.32 -offset 0.6

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}
