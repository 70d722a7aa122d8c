# =============================================================================
# clock_gates.tcl
# Clock gate copies, one per leaf cluster
# =============================================================================

# A gate of the RTL drives all its registers, up to several hundred, from
# wherever the placer put it. Each leaf cluster of them gets a copy of its own
# instead, so that the tree builder can take the copy as one sink.

set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]
set ::gate_regions {}

set cluster_size 20
set cluster_span [ord::microns_to_dbu 20.0]

# Net at the head of a chain of buffers, or NULL for an open input
proc buffered_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc diameter {pins} {
  return [expr {max([spread [lmap pin $pins {expr {[lindex $pin 1] + [lindex $pin 2]}}]],
                    [spread [lmap pin $pins {expr {[lindex $pin 1] - [lindex $pin 2]}}]])}]
}

# Clusters of at most size pins, no two of them further apart than span,
# split at the median of the longer side of their box. The largest distance
# between two pins is the larger spread of x + y and x - y.
proc split_pins {pins size span} {
  set width    [spread [lmap pin $pins {lindex $pin 1}]]
  set height   [spread [lmap pin $pins {lindex $pin 2}]]
  if {[llength $pins] <= $size && [diameter $pins] <= $span} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 $half-1] $size $span] \
                 [split_pins [lrange $sorted $half end] $size $span]]
}

proc box_centre {pins} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

# A copy that drives a few registers switches some 8 ps before a leaf buffer
# with twenty: in the tree stage of run B22 the publish gate drove
# u_wr_ctrl.pub_flush alone in 15.9 ps, against 22.8 ps for the leaf buffer
# beside it, and that register launched 430 of the 718 cross-ratio pairs
# over 80 ps. A cluster of fewer than min_size registers joins the nearest
# cluster of its gate and region that stays within the cluster size and 1.5
# times the span.
set min_size 4

proc merge_small {clusters size span min_size} {
  set changed 1
  while {$changed} {
    set changed 0
    set count [llength $clusters]
    for {set i 0} {$i < $count} {incr i} {
      set small [lindex $clusters $i]
      if {[llength $small] >= $min_size} continue
      lassign [box_centre $small] x y
      set best     -1
      set distance inf
      for {set j 0} {$j < $count} {incr j} {
        if {$j == $i} continue
        set other [lindex $clusters $j]
        set merged [concat $other $small]
        if {[llength $merged] > $size || [diameter $merged] > 1.5 * $span} continue
        lassign [box_centre $other] ox oy
        set d [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$d < $distance} {
          set distance $d
          set best     $j
        }
      }
      if {$best < 0} continue
      lset clusters $best [concat [lindex $clusters $best] $small]
      set clusters [lreplace $clusters $i $i]
      set changed 1
      break
    }
  }
  return $clusters
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# -----------------------------------------------------------------------------
# Enable and test enable
# -----------------------------------------------------------------------------

# A gate whose enable is tied would be removed by a stock flow with its
# registers left on a free clock, or, with the enable held high, leave those
# registers untimed in OpenSTA. Either way the netlist is wrong, so the flow
# stops on it.
foreach gate $gates {
  set name   [$gate getName]
  set enable [buffered_source [[$gate findITerm ENA] getNet]]
  if {$enable eq "NULL"} {
    utl::error FLW 930 "Clock gate $name has its enable unconnected."
  }
  if {[$enable getSigType] in {POWER GROUND}} {
    utl::error FLW 931 "Clock gate $name has its enable on the supply net [$enable getName]."
  }
  set driver [$enable getFirstOutput]
  set inputs [lmap bterm [$enable getBTerms] {
    expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}
  }]
  if {$driver eq "NULL" && [llength $inputs] == 0} {
    utl::error FLW 932 "Clock gate $name has no driver on its enable net [$enable getName]."
  }
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 933 "Clock gate $name has its enable tied by [[$driver getInst] getName]."
  }
  if {[buffered_source [[$gate findITerm SE] getNet]] ne $scan_en} {
    utl::error FLW 934 "Clock gate $name does not take its test enable from scan_en."
  }
  set clock [[$gate findITerm CLK] getNet]
  if {$clock eq "NULL" || [$clock getName] ni $tree_roots} {
    utl::error FLW 935 "Clock gate $name is not clocked from a tree root ($tree_roots)."
  }
}

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------

set total_registers 0
set total_copies    0
foreach gate $gates {
  set name   [$gate getName]
  set master [$gate getMaster]
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    utl::error FLW 936 "Clock gate $name drives nothing."
  }

  set regions {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set load_master [[$load getMaster] getName]
    if {[$load isBlock] || [string match BUF* $load_master] || [string match ICG* $load_master]} {
      utl::error FLW 937 "Clock gate $name drives [$load getName] ($load_master), not a register."
    }
    lassign [$iterm getAvgXY] -> x y
    dict lappend regions [sink_region $x $y $geometry] [list $iterm $x $y]
  }
  if {[dict size $regions] == 0} {
    utl::error FLW 936 "Clock gate $name drives nothing."
  }

  set clusters {}
  dict for {region pins} $regions {
    foreach cluster [merge_small [split_pins $pins $cluster_size $cluster_span] $cluster_size $cluster_span $min_size] {
      lappend clusters [list $region $cluster]
    }
  }

  # The original keeps the cluster nearest to it and its own output net
  lassign [$gate getLocation] gate_x gate_y
  set kept     0
  set distance inf
  set index    0
  foreach cluster $clusters {
    lassign [box_centre [lindex $cluster 1]] x y
    set d [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$d < $distance} {
      set distance $d
      set kept     $index
    }
    incr index
  }

  set half_width  [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  set index 0
  foreach cluster $clusters {
    lassign $cluster region pins
    if {$index == $kept} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master ${name}_copy_$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_copy_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach pin $pins {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [box_centre $pins] x y
    $copy setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
    $copy setPlacementStatus PLACED
    dict set ::gate_regions [$copy getName] $region
    incr index
  }
  $output setSigType CLOCK

  set all [concat {*}[dict values $regions]]
  set registers [llength $all]
  incr total_registers $registers
  incr total_copies    [llength $clusters]
  puts [format "Gate %-58s %4d registers in %d regions, %5.1f x %5.1f um, %3d copies" $name $registers \
      [dict size $regions] [ord::dbu_to_microns [spread [lmap pin $all {lindex $pin 1}]]] \
      [ord::dbu_to_microns [spread [lmap pin $all {lindex $pin 2}]]] [llength $clusters]]
}
global_connect
puts [format "Clock gates: %d in the netlist, %d registers, %d copies" [llength $gates] \
    $total_registers $total_copies]
