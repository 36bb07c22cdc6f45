set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

# contents of a group: kind, count, master, as in the slice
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

# Every standard cell of the top must lie within 20 um of a group centre on the
# routed top. Groups are set out for 18 um on the global placement, as in the
# slice, which leaves 2 um for legalisation and for the cells that the clock
# tree and repair add beside the placed ones.
set reach [expr {round(18.0 * $dbu)}]
set grid_pitch_x [expr {round(28.0 * $dbu)}]
set grid_pitch_y [expr {round(18.0 * $dbu)}]
set spacing [expr {round(12.0 * $dbu)}]
set lane_count 3

proc find_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    utl::error FLW 934 "no master $name"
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

# The parser's region is a fence to the detailed placement, which moves every
# other cell out of it. A group inside the region joins the region's group, so
# spans are cut at its edges and no group straddles one.
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}
foreach fence $fences {
  lassign $fence fence_left fence_bottom fence_right fence_top
  set cut {}
  foreach span $cluster_spans {
    lassign $span bottom low high
    set top [expr {$bottom + $cluster_height}]
    if {$bottom >= $fence_bottom && $top <= $fence_top} {
      set pieces [list [list $low [expr {min($high, $fence_left)}]] \
        [list [expr {max($low, $fence_left)}] [expr {min($high, $fence_right)}]] \
        [list [expr {max($low, $fence_right)}] $high]]
    } elseif {$bottom < $fence_top && $top > $fence_bottom} {
      set pieces [list [list $low [expr {min($high, $fence_left)}]] [list [expr {max($low, $fence_right)}] $high]]
    } else {
      set pieces [list [list $low $high]]
    }
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      if {$piece_high - $piece_low >= $cluster_width} {
        lappend cut [list $bottom $piece_low $piece_high]
      }
    }
  }
  set cluster_spans $cut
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
    utl::error FLW 935 "no free site for a spare group near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  return $best
}

proc cluster_centre {site shape} {
  lassign $shape cluster_width cluster_height
  return [list [expr {[lindex $site 0] + $cluster_width / 2}] [expr {[lindex $site 1] + $cluster_height / 2}]]
}

# The top's own standard cells, at their global placement. The placement
# leaves about 170 port and repair buffers over the slices, which legalisation
# then moves into the nearest rows, so those are taken at the nearest point of
# a row.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc nearest_row_point {x y row_segments row_height} {
  set best ""
  dict for {bottom segments} $row_segments {
    set row_y [expr {$bottom + $row_height / 2}]
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    foreach segment $segments {
      lassign $segment low high
      set point_x [expr {max($low, min($high, $x))}]
      set distance [expr {abs($point_x - $x) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $point_x $row_y]
      }
    }
  }
  return [lrange $best 1 2]
}

set targets {}
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $blocks {
    lassign $macro macro_left macro_bottom macro_right macro_top
    if {$x > $macro_left && $x < $macro_right && $y > $macro_bottom && $y < $macro_top} {
      lassign [nearest_row_point $x $y $row_segments $row_height] x y
      incr moved
      break
    }
  }
  lappend targets [list [$inst getName] $x $y]
}
set cell_count [llength $targets]

# The clock tree, repair and hold buffers come after the groups, anywhere along
# their nets. Every row inside the box of a signal net, widened by a channel
# for the buffers that legalisation moves off the slices, is therefore to be
# reached too, on a grid of four rows by the same width.
set widen [expr {round(12.0 * $dbu)}]
set step [expr {4 * $row_height}]
set band_spans [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low [expr {[tcl::mathfunc::min {*}$xs] - $widen}]
  set high [expr {[tcl::mathfunc::max {*}$xs] + $widen}]
  set first [expr {([tcl::mathfunc::min {*}$ys] - $widen - [$core yMin]) / $step}]
  set last [expr {([tcl::mathfunc::max {*}$ys] + $widen - [$core yMin]) / $step}]
  for {set band [expr {max(0, $first)}]} {$band <= $last} {incr band} {
    dict lappend band_spans $band [list $low $high]
  }
}
set point_count 0
set covered [dict create]
dict for {bottom segments} $row_segments {
  if {($bottom - [$core yMin]) % $step != 0 || ![dict exists $band_spans [expr {($bottom - [$core yMin]) / $step}]]} {
    continue
  }
  set spans [lsort -integer -index 0 [dict get $band_spans [expr {($bottom - [$core yMin]) / $step}]]]
  set merged {}
  foreach span $spans {
    if {[llength $merged] > 0 && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  set y [expr {$bottom + $step / 2}]
  set covered_spans [intersect $segments $merged]
  dict set covered [expr {($bottom - [$core yMin]) / $step}] $covered_spans
  foreach span $covered_spans {
    lassign $span low high
    for {set x [expr {$low + $step / 2}]} {$x < $high} {incr x $step} {
      lappend targets [list "row point" $x $y]
      incr point_count
    }
  }
}

# central channel, between the pin edges of the two rows of slices
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set south_edge [$die yMin]
set north_edge [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < $middle_y} {
      set south_edge [expr {max($south_edge, [$box yMax])}]
    } else {
      set north_edge [expr {min($north_edge, [$box yMin])}]
    }
  }
}

# A line of groups along the channel from one die edge to the other, at a
# step that leaves every row of the channel within reach of a group.
set band_bottom $north_edge
set band_top $south_edge
foreach bottom $row_ys {
  if {$bottom >= $south_edge && $bottom + $row_height <= $north_edge} {
    set band_bottom [expr {min($band_bottom, $bottom)}]
    set band_top [expr {max($band_top, $bottom + $row_height)}]
  }
}
if {$band_top <= $band_bottom} {
  utl::error FLW 936 "no rows in the channel between the rows of slices"
}
set channel_y [expr {($band_bottom + $band_top) / 2}]
set channel_reach [expr {$reach - ($band_top - $band_bottom) / 2}]
set sites {}
set channel_count [expr {max(1, int(ceil([$core dx] / (2.0 * $channel_reach))))}]
for {set i 0} {$i < $channel_count} {incr i} {
  set x [expr {[$core xMin] + (2 * $i + 1) * [$core dx] / (2 * $channel_count)}]
  lappend sites [nearest_site $x $channel_y $cluster_spans $sites $shape]
}
set channel_groups [llength $sites]

proc add_site {x y spans sites_name shape spacing} {
  upvar $sites_name sites
  set site [nearest_site $x $y $spans $sites $shape]
  lassign [cluster_centre $site $shape] centre_x centre_y
  foreach placed $sites {
    lassign [cluster_centre $placed $shape] placed_x placed_y
    if {abs($centre_x - $placed_x) + abs($centre_y - $placed_y) < $spacing} {
      return
    }
  }
  lappend sites $site
}

proc is_covered {x y covered core step} {
  set band [expr {($y - [$core yMin]) / $step}]
  if {[dict exists $covered $band]} {
    foreach span [dict get $covered $band] {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        return 1
      }
    }
  }
  return 0
}

# a staggered grid over the parser's region, at the slice's pitches
foreach fence $fences {
  lassign $fence fence_left fence_bottom fence_right fence_top
  set width [expr {$fence_right - $fence_left}]
  set height [expr {$fence_top - $fence_bottom}]
  set columns [expr {max(1, int(round($width / double($grid_pitch_x))))}]
  set rows [expr {max(1, int(round($height / double($grid_pitch_y))))}]
  for {set j 0} {$j < $rows} {incr j} {
    set y [expr {$fence_bottom + (2 * $j + 1) * $height / (2 * $rows)}]
    set shift [expr {$j % 2}]
    for {set i 0} {$i < $columns + $shift} {incr i} {
      set x [expr {$fence_left + (2 * $i + 1 - $shift) * $width / (2 * $columns)}]
      add_site [expr {max($fence_left, min($fence_right, $x))}] $y $cluster_spans sites $shape $spacing
    }
  }
}
set region_groups [expr {[llength $sites] - $channel_groups}]

# Lines of groups along the other channels and the margins, where they hold rows
# to be reached, at the step that the channel's width leaves.
set slice_columns [lsort -unique -index 0 -integer [lmap macro $blocks {list [lindex $macro 0] [lindex $macro 2]}]]
set south_bottom [tcl::mathfunc::min {*}[lmap macro $blocks {lindex $macro 1}]]
set north_top [tcl::mathfunc::max {*}[lmap macro $blocks {lindex $macro 3}]]
set gaps {}
set left [$core xMin]
foreach column $slice_columns {
  lappend gaps [list $left [lindex $column 0]]
  set left [lindex $column 1]
}
lappend gaps [list $left [$core xMax]]
set strips {}
foreach gap $gaps {
  lassign $gap low high
  lappend strips [list $low $south_bottom $high $south_edge] [list $low $north_edge $high $north_top]
}
lappend strips [list [$core xMin] [$core yMin] [$core xMax] $south_bottom] \
  [list [$core xMin] $north_top [$core xMax] [$core yMax]]
foreach strip $strips {
  lassign $strip x0 y0 x1 y1
  set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
  set length [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
  set width [expr {$along_x ? $y1 - $y0 : $x1 - $x0}]
  if {$width <= 0 || $reach <= $width / 2} {
    continue
  }
  set count [expr {max(1, int(ceil($length / (2.0 * ($reach - $width / 2)))))}]
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {(2 * $k + 1) * $length / (2 * $count)}]
    set x [expr {$along_x ? $x0 + $along : ($x0 + $x1) / 2}]
    set y [expr {$along_x ? ($y0 + $y1) / 2 : $y0 + $along}]
    if {[is_covered $x $y $covered $core $step]} {
      add_site $x $y $cluster_spans sites $shape $spacing
    }
  }
}
set line_groups [expr {[llength $sites] - $channel_groups - $region_groups}]

# a staggered lattice over the open slots, 16 um apart in Manhattan distance
# to leave room for the snap to a free site
set lattice_pitch [expr {round(16.0 * $dbu)}]
foreach column $slice_columns {
  foreach band [list [list $south_bottom $south_edge] [list $north_edge $north_top]] {
    lassign $column x0 x1
    lassign $band y0 y1
    set open 1
    foreach macro $blocks {
      if {[lindex $macro 0] < $x1 && [lindex $macro 2] > $x0 && [lindex $macro 1] < $y1 && [lindex $macro 3] > $y0} {
        set open 0
      }
    }
    if {!$open} {
      continue
    }
    for {set j 0} {$y0 + $j * $lattice_pitch < $y1} {incr j} {
      set y [expr {$y0 + $j * $lattice_pitch + $lattice_pitch / 2}]
      for {set i 0} {$x0 + (2 * $i + $j % 2) * $lattice_pitch < $x1} {incr i} {
        set x [expr {$x0 + (2 * $i + $j % 2) * $lattice_pitch + $lattice_pitch / 2}]
        if {[is_covered $x $y $covered $core $step]} {
          add_site $x $y $cluster_spans sites $shape $spacing
        }
      }
    }
  }
}
set lattice_groups [expr {[llength $sites] - $channel_groups - $region_groups - $line_groups}]

# then a group at the farthest cell or row point while it is too far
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
  lassign [cluster_centre $placed $shape] centre_x centre_y
  if {abs($centre_x - $x) + abs($centre_y - $y) > $reach} {
    utl::error FLW 940 "no free site for a spare group within reach of $name"
  }
  lappend sites $placed
  incr filled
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

# The spare flops go on the clock port's net with the top's registers, which
# the H-tree later hands to the tree of the nearest leaf.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 937 "no clock net on port clk"
}
set clock_net [$clock_port getNet]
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
  utl::error FLW 938 "no scan enable net on the scan flops"
}
set enable_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $enable_count] 0]]

# groups
set group 0
set spare_area 0
set fenced 0
foreach placed $sites {
  lassign $placed left bottom
  set prefix [format top_spare_%02d $group]
  set fence_group ""
  foreach fence $fences {
    lassign $fence fence_left fence_bottom fence_right fence_top region_group
    if {$left >= $fence_left && $left + $cluster_width <= $fence_right &&
        $bottom >= $fence_bottom && $bottom + $cluster_height <= $fence_top} {
      set fence_group $region_group
      incr fenced
    }
  }
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach member $template {
    lassign $member suffix master lane offset
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    set y [expr {$bottom + $lane * $row_height}]
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation [expr {$left + $offset}] $y
    $inst setPlacementStatus PLACED
    if {$fence_group ne ""} {
      $fence_group addInst $inst
    }
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]

    if {$suffix eq "tie"} {
      [$inst findITerm L] connect $tie_net
    } elseif {[string match flop_* $suffix]} {
      # the tree builder clocks no dont_touch sink, so the flops stay free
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
utl::info FLW 939 [format "%d spare groups of %d cells (%d along the channel, %d in the region, %d along the\
  other channels and margins, %d in open slots, %d added for reach, %d of them inside the region), %.2f um2, for %d cells (%d over the slices, taken at the nearest row) and %d row\
  points; farthest %.1f um from a group centre (%s)" $group [llength $template] $channel_groups $region_groups \
  $line_groups $lattice_groups $filled $fenced [expr {$spare_area / double($dbu * $dbu)}] $cell_count $moved $point_count \
  [expr {$farthest / double($dbu)}] $far_name]
