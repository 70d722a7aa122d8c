# =============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of the placed block
# =============================================================================

# Run from the project root:
#   FLOORPLAN_ODB=... PLACED_ODB=... openroad -no_init -exit scripts/check_floorplan.tcl

set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

proc pass {message} {
  puts "pass  $message"
}

proc setting {name} {
  set file [open flow/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s+:?=\\s*(.*)$" $text -> value]} {
    error "flow/config.mk does not set $name"
  }
  return [string trim $value]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_tap {inst} {
  return [string match TAPCELL* [[$inst getMaster] getName]]
}

# -----------------------------------------------------------------------------
# Utilization at the floorplan
# -----------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set dbu [[$floorplan_db getTech] getDbUnitsPerMicron]
set floorplan [[$floorplan_db getChip] getBlock]
set core [$floorplan getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$floorplan getInsts] {
  if {![is_tap $inst]} {
    set used [expr {$used + [area_of $inst]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]

# The outline of section 9.1 was sized at 56% from the netlist of the RTL
# freeze and is fixed since then, so a netlist of another size keeps it and
# only has to fit in it, at most five points above that sizing.
if {$utilization <= 61.0} {
  pass [format "floorplan utilization %.1f%%, at most 61%% in the fixed outline" $utilization]
} else {
  fail [format "floorplan utilization %.1f%% is over 61%% in the fixed outline" $utilization]
}

set frozen_die  {206.187 130.367}
set frozen_core {2.052 2.160 204.174 128.250}
set die_box  [$floorplan getDieArea]
set die_size [list [microns [$die_box dx]] [microns [$die_box dy]]]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set outline_ok [expr {[microns [$die_box xMin]] == 0 && [microns [$die_box yMin]] == 0}]
foreach value $die_size frozen $frozen_die {
  if {abs($value - $frozen) > 0.0005} { set outline_ok 0 }
}
foreach value $core_box frozen $frozen_core {
  if {abs($value - $frozen) > 0.0005} { set outline_ok 0 }
}
if {$outline_ok} {
  pass [format "die %.3f x %.3f um and core (%.3f, %.3f) to (%.3f, %.3f) um, the outline of section 9.1" \
      {*}$die_size {*}$core_box]
} else {
  fail [format "die %.3f x %.3f um and core (%.3f, %.3f) to (%.3f, %.3f) um, not the outline of section 9.1 (die %s um, core %s um)" \
      {*}$die_size {*}$core_box [join $frozen_die " x "] $frozen_core]
}

# -----------------------------------------------------------------------------
# Placed database
# -----------------------------------------------------------------------------

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]

puts [format "die   %.3f x %.3f um" $die_width $die_height]
puts [format "core  %.3f x %.3f um" $core_width $core_height]

set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area_of $inst]}]
}
puts [format "placed utilization %.1f%% with taps" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set aspect [expr {$core_width / $core_height}]
if {[near $aspect 1.6 0.02]} {
  pass [format "core aspect %.3f:1, wider than tall" $aspect]
} else {
  fail [format "core aspect %.3f:1, planned 1.6:1" $aspect]
}

# -----------------------------------------------------------------------------
# Register file clusters
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    regexp {u_ram_(\d+)} [$inst getName] -> index
    dict set macros $index $inst
  }
}
if {[dict size $macros] != 16} {
  fail "[dict size $macros] register files, planned 16"
}

set before $failures
set macro_width  0.0
set macro_height 0.0
set cluster_east {}
dict for {index inst} $macros {
  set box [$inst getBBox]
  set macro_width  [microns [$box getDX]]
  set macro_height [microns [$box getDY]]
  set group [expr {$index / 4}]
  set lane  [expr {$index % 4}]
  set name  [$inst getName]
  set x [microns [$box xMin]]
  set y [microns [$box yMin]]

  set orientation [expr {$lane < 2 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], planned $orientation so that its pins face the channel"
  }

  set planned_y [expr {$core_bottom + ($lane % 2) * $macro_height}]
  if {![near $y $planned_y 0.005]} {
    fail [format "%s stands at y %.3f, planned %.3f on the south core edge" $name $y $planned_y]
  }

  if {$lane == 0} {
    set partner [dict get $macros [expr {$index + 2}]]
    set channel [expr {[microns [[$partner getBBox] xMin]] - ($x + $macro_width)}]
    if {![near $channel 12.0 0.005]} {
      fail [format "group %d channel is %.3f um wide, planned 12" $group $channel]
    }
    if {$group == 0 && ![near [expr {$x - $core_left}] 45.0 0.5]} {
      fail [format "macro band starts %.3f um from the west core edge, planned 45" [expr {$x - $core_left}]]
    }
    if {$group > 0} {
      set gap [expr {$x - [dict get $cluster_east [expr {$group - 1}]]}]
      if {![near $gap 2.0 0.005]} {
        fail [format "groups %d and %d stand %.3f um apart, planned 2" [expr {$group - 1}] $group $gap]
      }
    }
  }
  if {$lane == 2} {
    dict set cluster_east $group [expr {$x + $macro_width}]
  }

  set halo [$inst getHalo]
  if {$halo eq "NULL" || [microns [$halo xMin]] < 2.0 || [microns [$halo yMin]] < 2.0 ||
      [microns [$halo xMax]] < 2.0 || [microns [$halo yMax]] < 2.0} {
    fail "$name has no 2 um halo"
  }
}
if {$failures == $before} {
  pass "register files in four clusters on the south edge, 12 um channels, MY and R0, 2 um halos"
}

# Keep-out: no standard cell within 2 um of a register file.
set intruders 0
dict for {index inst} $macros {
  set box [$inst getBBox]
  set margin [expr {2 * $dbu}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set other [$cell getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders standard cells inside the 2 um keep-out of a register file"
} else {
  pass "keep-out of 2 um around every register file is empty"
}

# Soft blockages over the channel mouths.
set band_top [expr {$core_bottom + 2 * $macro_height}]
for {set group 0} {$group < 4 && [dict size $macros] == 16} {incr group} {
  set west [microns [[[dict get $macros [expr {4 * $group}]] getBBox] xMax]]
  set east [microns [[[dict get $macros [expr {4 * $group + 2}]] getBBox] xMin]]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [microns [$box xMin]] >= $west && [microns [$box xMax]] <= $east &&
        [microns [$box yMin]] < $band_top && [microns [$box yMax]] > $band_top} {
      set found 1
    }
  }
  if {!$found} {
    fail "group $group has no soft blockage over its channel mouth"
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Each entry: pattern, edge, and the stretch of that edge as fractions.
set plan {
  cli_*          west  0.35 1.00
  scan_in*       west  0.00 0.50
  scan_out*      west  0.00 0.50
  pkt_*          north 0.00 1.00
  axi_*          north 0.00 1.00
  clk_core       north 0.40 0.60
  scan_clk       north 0.40 0.60
  clk_align      north 0.40 0.60
  rst_*          north 0.40 0.60
  scan_mode      north 0.40 0.60
  scan_en        north 0.40 0.60
  odu_*          east  0.00 1.00
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 / [$die dy]}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 / [$die dy]}]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]
  } else {
    set edge south
    set along 0
  }
  set matched 0
  foreach {pattern side low high} $plan {
    if {[string match $pattern $name]} {
      set matched 1
      if {$edge ne $side || $along < $low || $along > $high} {
        incr misplaced
        if {$misplaced <= 10} {
          fail [format "%s is on the %s edge at %.2f, planned %s %.2f to %.2f" $name $edge $along $side $low $high]
        }
      }
      break
    }
  }
  if {!$matched} {
    fail "$name has no planned edge"
  }

  set layers [lsort -unique [lmap pin [$bterm getBPins] {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
  if {[string match odu_* $name]} {
    if {[microns [$box yMin]] < $band_top} {
      incr misplaced
      fail "$name lies beside the macro band, planned above it"
    }
    if {[lsearch -not -inline -all -regexp $layers {^M[46]$}] ne ""} {
      fail "$name is on $layers, planned M4 or M6"
    }
  }
  foreach layer $layers {
    if {![regexp {^M[1-7]$} $layer]} {
      fail "$name has a pin on $layer, above the signal layers"
    }
  }
}
if {!$misplaced} {
  pass "every pin on its planned edge"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
if {[regexp {^M[1-7]$} $min_layer] && $max_layer eq "M7"} {
  pass "signals routed on $min_layer to $max_layer"
} else {
  fail "signal layers $min_layer to $max_layer, planned M1 to M7"
}

set before $failures
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $layers} {
      fail "$net_name has no straps on $layer"
    }
  }
}
if {$failures == $before} {
  pass "supply straps on M8 and M9"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [glob $libraries/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*] {
  if {![string match *DFFHQN*X* $library]} {
    read_liberty $library
  }
}
read_liberty $libraries/fakeregfile_128x64.lib
read_sdc constraints/gfpm_func.sdc

set clock_of {}
foreach clock {clk_core clk_half clk_quarter} {
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

# The next flop on a chain, through any buffers that repair put on the net.
proc chain_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [chain_successor [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port $bterm]
    }
  }
  return ""
}

set chain_clocks {}
foreach {clock count} [setting SCAN_CHAINS] {
  lappend chain_clocks {*}[lrepeat $count $clock]
}

set on_chain {}
for {set chain 0} {$chain < 16} {incr chain} {
  set expected [lindex $chain_clocks $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set mixed 0
  set end ""
  while {$net ne "NULL" && $length < 100000} {
    set next [chain_successor $net]
    if {$next eq ""} break
    lassign $next kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      fail "$name sits on two chains"
      break
    }
    dict set on_chain $name $chain
    if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $expected} {
      incr mixed
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  set timed ""
  foreach path [find_timing_paths -to [get_ports "scan_out\[$chain\]"] -path_delay max] {
    set timed [get_name [get_property $path endpoint_clock]]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends at '$end' after $length flops"
  } elseif {$mixed} {
    fail "chain $chain has $mixed of $length flops off its clock $expected"
  } elseif {$timed ne $expected} {
    fail "chain $chain runs on $expected, but the constraints time scan_out\[$chain\] on '$timed'"
  } else {
    pass "chain $chain: $length flops on $expected"
  }
}

set scan_flops 0
set unchained 0
set non_scan [setting NON_SCAN_FLOPS]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set excluded 0
  foreach pattern $non_scan {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {$excluded} {
      fail "$name is a divider or synchronizer flop but has a scan flop"
    }
    if {![dict exists $on_chain $name]} {
      incr unchained
    }
  } elseif {[string match DFF* $master] && !$excluded} {
    fail "$name is a functional flop left out of scan"
  }
}
if {$unchained} {
  fail "$unchained of $scan_flops scan flops are on no chain"
} else {
  pass "all $scan_flops scan flops on a chain"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all targets met"
