set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

# Contents of a group: kind, count, master. Three flops a group, with those
# of a neighbouring group, carry a bit down the four stages of the meter.
set group_contents {
  flop  3 SDFHx1_ASAP7_75t_R
  nand2 3 NAND2x1_ASAP7_75t_R
  nor2  3 NOR2x1_ASAP7_75t_R
  inv   3 INVx1_ASAP7_75t_R
  aoi22 2 AOI22x1_ASAP7_75t_R
  oai22 2 OAI22x1_ASAP7_75t_R
  xor2  2 XOR2x1_ASAP7_75t_R
  buf   1 BUFx2_ASAP7_75t_R
}
set tie_master_name TIELOx1_ASAP7_75t_R

# Every standard cell must lie within 20 um of a group centre on the routed
# slice. Groups are set out for 18 um on the global placement, which leaves
# 2 um for legalisation, the clock tree and repair. On the slice without
# spares the farthest cell moved by 0.1 um between the two.
set reach [expr {round(18.0 * $dbu)}]

# The pitches give 43 groups on the slice of release 1.2, of which a few are
# added for reach. A grid point within 12 um of a group adds little and is
# dropped.
set edge_pitch [expr {round(24.0 * $dbu)}]
set grid_pitch_x [expr {round(28.0 * $dbu)}]
set grid_pitch_y [expr {round(18.0 * $dbu)}]
set spacing [expr {round(12.0 * $dbu)}]
set lane_count 3

proc find_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    utl::error FLW 925 "no master $name"
  }
  return $master
}

# cluster template: cells dealt into lanes of one row each, widest first
set members {}
foreach {kind count master_name} $group_contents {
  set master [find_master $db $master_name]
  for {set k 0} {$k < $count} {incr k} {
    lappend members [list ${kind}_$k $master [$master getWidth]]
  }
}
set tie_master [find_master $db $tie_master_name]
lappend members [list tie $tie_master [$tie_master getWidth]]
set lane_widths [lrepeat $lane_count 0]
set template {}
foreach member [lsort -integer -decreasing -index 2 $members] {
  lassign $member suffix master width
  set lane 0
  for {set k 1} {$k < $lane_count} {incr k} {
    if {[lindex $lane_widths $k] < [lindex $lane_widths $lane]} {
      set lane $k
    }
  }
  lappend template [list $suffix $master $lane [lindex $lane_widths $lane]]
  lset lane_widths $lane [expr {[lindex $lane_widths $lane] + $width}]
}
set cluster_width [tcl::mathfunc::max {*}$lane_widths]
set cluster_width [expr {(($cluster_width + $site_width - 1) / $site_width) * $site_width}]
set cluster_height [expr {$lane_count * $row_height}]
set shape [list $cluster_width $cluster_height $site_width]

# row spans free for a whole cluster, by the index of its bottom row
set row_segments [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_segments]]

proc intersect {spans others} {
  set result {}
  foreach span $spans {
    foreach other $others {
      set low [expr {max([lindex $span 0], [lindex $other 0])}]
      set high [expr {min([lindex $span 1], [lindex $other 1])}]
      if {$high > $low} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

set cluster_spans {}
for {set r 0} {$r + $lane_count <= [llength $row_ys]} {incr r} {
  set bottom [lindex $row_ys $r]
  set spans [dict get $row_segments $bottom]
  for {set k 1} {$k < $lane_count} {incr k} {
    set y [lindex $row_ys [expr {$r + $k}]]
    if {$y != $bottom + $k * $row_height} {
      set spans {}
      break
    }
    set spans [intersect $spans [dict get $row_segments $y]]
  }
  foreach span $spans {
    if {[lindex $span 1] - [lindex $span 0] >= $cluster_width} {
      lappend cluster_spans [list $bottom {*}$span]
    }
  }
}

# nearest free cluster site to a point, as the cluster's lower left corner
proc nearest_site {x y spans sites shape} {
  lassign $shape cluster_width cluster_height site_width
  set best ""
  set best_distance 0
  foreach span $spans {
    lassign $span bottom low high
    set left [expr {$x - $cluster_width / 2}]
    set left [expr {max($low, min($high - $cluster_width, $left))}]
    set left [expr {$low + (($left - $low) / $site_width) * $site_width}]
    set distance [expr {abs($left + $cluster_width / 2 - $x) + abs($bottom + $cluster_height / 2 - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set clear 1
    foreach site $sites {
      lassign $site site_x site_y
      if {abs($site_x - $left) < $cluster_width && abs($site_y - $bottom) < $cluster_height} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best [list $left $bottom]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 926 "no free site for a spare group near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  return $best
}

proc cluster_centre {site shape} {
  lassign $shape cluster_width cluster_height
  return [list [expr {[lindex $site 0] + $cluster_width / 2}] [expr {[lindex $site 1] + $cluster_height / 2}]]
}

# standard cells to be reached, at their global placement
set targets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend targets [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM pin edges first, at even steps along each edge
set sites {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_box [$iterm getBBox]
      incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr pin_count
    }
  }
  if {$pin_x / $pin_count < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $cluster_width}]
  } else {
    set x [expr {[$box xMax] + $cluster_width}]
  }
  set steps [expr {max(1, int(ceil([$box dy] / double($edge_pitch))))}]
  for {set k 0} {$k < $steps} {incr k} {
    lappend sites [nearest_site $x [expr {[$box yMin] + (2 * $k + 1) * [$box dy] / (2 * $steps)}] \
      $cluster_spans $sites $shape]
  }
}
set edge_groups [llength $sites]

# Then a staggered grid between the outermost pin edge groups, over the
# height of the core. A point on a macro or its halo moves to the nearest free
# site, and one that lands near a group is dropped.
set edge_xs [lmap site $sites {lindex [cluster_centre $site $shape] 0}]
set x_low [tcl::mathfunc::min {*}$edge_xs]
set x_high [tcl::mathfunc::max {*}$edge_xs]
set columns [expr {max(1, int(round(($x_high - $x_low) / double($grid_pitch_x))))}]
set rows [expr {max(1, int(round([$core dy] / double($grid_pitch_y))))}]
for {set j 0} {$j < $rows} {incr j} {
  set y [expr {[$core yMin] + (2 * $j + 1) * [$core dy] / (2 * $rows)}]
  set shift [expr {$j % 2}]
  for {set i 0} {$i < $columns + $shift} {incr i} {
    set x [expr {$x_low + (2 * $i + 1 - $shift) * ($x_high - $x_low) / (2 * $columns)}]
    set x [expr {max($x_low, min($x_high, $x))}]
    set site [nearest_site $x $y $cluster_spans $sites $shape]
    lassign [cluster_centre $site $shape] centre_x centre_y
    set near 0
    foreach placed $sites {
      lassign [cluster_centre $placed $shape] placed_x placed_y
      if {abs($centre_x - $placed_x) + abs($centre_y - $placed_y) < $spacing} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend sites $site
    }
  }
}
set grid_groups [expr {[llength $sites] - $edge_groups}]

# farthest standard cell from every group, and a group for it while it is too far
set distances {}
foreach target $targets {
  lassign $target name x y
  set nearest ""
  foreach placed $sites {
    lassign [cluster_centre $placed $shape] centre_x centre_y
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  lappend distances $nearest
}
set filled 0
while 1 {
  set farthest 0
  set far_index 0
  set index 0
  foreach distance $distances {
    if {$distance > $farthest} {
      set farthest $distance
      set far_index $index
    }
    incr index
  }
  if {$farthest <= $reach} {
    break
  }
  lassign [lindex $targets $far_index] name x y
  set placed [nearest_site $x $y $cluster_spans $sites $shape]
  lappend sites $placed
  incr filled
  lassign [cluster_centre $placed $shape] centre_x centre_y
  set index 0
  foreach target $targets distance $distances {
    set to_new [expr {abs($centre_x - [lindex $target 1]) + abs($centre_y - [lindex $target 2])}]
    if {$to_new < $distance} {
      lset distances $index $to_new
    }
    incr index
  }
}

# groups numbered from south to north, and from west to east in a row
set sites [lsort -integer -index 0 $sites]
set sites [lsort -integer -index 1 $sites]

# nets that the spare flops share with the scan flops
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  utl::error FLW 927 "no clock net clk"
}
set enable_count [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict incr enable_count [$net getName]
    }
  }
}
if {[dict size $enable_count] == 0} {
  utl::error FLW 928 "no scan enable net on the scan flops"
}
set enable_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $enable_count] 0]]

# groups
set group 0
set spare_area 0
foreach placed $sites {
  lassign $placed left bottom
  set prefix [format spare_%02d $group]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach member $template {
    lassign $member suffix master lane offset
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    set y [expr {$bottom + $lane * $row_height}]
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation [expr {$left + $offset}] $y
    $inst setPlacementStatus PLACED
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]

    if {$suffix eq "tie"} {
      [$inst findITerm L] connect $tie_net
    } elseif {[string match flop_* $suffix]} {
      # The spare flops are left without dont_touch, because the tree
      # builder does not clock a dont_touch sink. The stitch after this
      # script puts them into the chains.
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $enable_net
      continue
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    $inst setDoNotTouch 1
  }
  # a dont_touch net takes no new connection, so the tie net is marked last
  $tie_net setDoNotTouch 1
  incr group
}

# new cells miss the supply connections that the power grid made
global_connect

set far_name [lindex $targets $far_index 0]
utl::info FLW 929 [format "%d spare groups of %d cells (%d on SRAM pin edges, %d on the grid, %d added for reach),\
  %.2f um2, farthest cell %.1f um from a group centre (%s)" $group [llength $template] $edge_groups $grid_groups $filled \
  [expr {$spare_area / double($dbu * $dbu)}] [expr {$farthest / double($dbu)}] $far_name]
