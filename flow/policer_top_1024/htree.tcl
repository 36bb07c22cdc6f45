set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer [$db findMaster $::env(HTREE_BUFFER)]
if {$buffer eq "NULL"} {
  utl::error FLW 941 "no master $::env(HTREE_BUFFER)"
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# slice clock pins
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(\d+)$} [$inst getName] -> number]} {
    set pin [$inst findITerm clk]
    dict set slices $number [list $inst {*}[centre [$pin getBBox]]]
  }
}
if {[dict size $slices] != 8} {
  utl::error FLW 942 "expected 8 slices, found [dict size $slices]"
}

# the central channel lies between the pin edges of the two rows
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set south_edge [$die yMin]
set north_edge [$die yMax]
dict for {number slice} $slices {
  set box [[lindex $slice 0] getBBox]
  if {[$box yMin] < $middle_y} {
    set south_edge [expr {max($south_edge, [$box yMax])}]
  } else {
    set north_edge [expr {min($north_edge, [$box yMin])}]
  }
}
set channel_y [expr {($south_edge + $north_edge) / 2}]

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
lassign [centre $port_box] port_x port_y

# Every root-to-tap path has the same six buffers and, stage by stage, the same
# wire: the trunk in two halves, one pitch of slice columns, and two half
# pitches. The leaf that would have served the keep-out slot sits halfway
# between slices 2 and 3, so the leaves of the outer pairs are set half a pitch
# in from their pins to match it. The last half pitch ends in a buffer at the
# slice pin, so that it is a trunk and stays on M6 and M7.
set columns [lsort -unique -integer [lmap {number slice} $slices {lindex $slice 1}]]
set half_pitch [expr {([lindex $columns end] - [lindex $columns 0]) / (2.0 * ([llength $columns] - 1))}]

set leaves {
  west_outer {0 1}
  west_inner {2 3}
  east_inner {4 5}
  east_outer {6 7}
}
set branches {
  west {west_outer west_inner}
  east {east_inner east_outer}
}

set leaf_x [dict create]
dict for {leaf members} $leaves {
  set xs [lsort -unique -integer [lmap number $members {lindex [dict get $slices $number] 1}]]
  if {[llength $xs] > 1} {
    dict set leaf_x $leaf [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  } elseif {[lindex $xs 0] < $port_x} {
    dict set leaf_x $leaf [expr {[lindex $xs 0] + $half_pitch}]
  } else {
    dict set leaf_x $leaf [expr {[lindex $xs 0] - $half_pitch}]
  }
}
set branch_x [dict create]
dict for {branch pair} $branches {
  dict set branch_x $branch [expr {([dict get $leaf_x [lindex $pair 0]] + [dict get $leaf_x [lindex $pair 1]]) / 2.0}]
}

# fixed cells near the tree; hooks run inside a proc, so the shared state
# lives in a namespace
namespace eval htree {}
set htree::block $block
set htree::taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend htree::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free_site {row x width} {
  set box [$row getBBox]
  foreach item $::htree::taken {
    lassign $item x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 0
    }
  }
  return [expr {$x >= [$box xMin] && $x + $width <= [$box xMax]}]
}

# Place a buffer on the nearest free site to a point, searching outwards along
# the rows within reach of it in y, and fix it there so that later
# legalization moves the other cells.
proc place_buffer {name master x y {reach 3000}} {
  set block $::htree::block
  set width [$master getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set start [expr {$origin_x + round(($x - $width / 2 - $origin_x) / double($step)) * $step}]
    for {set k 0} {$k < 400} {incr k} {
      set candidate [expr {$start + (($k % 2) ? ($k + 1) / 2 : -$k / 2) * $step}]
      if {[free_site $row $candidate $width]} {
        set cost [expr {abs($candidate + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $candidate $origin_y [$row getOrient]]
        }
        break
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 943 "no free site for $name near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  lassign $best cost site_x site_y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::htree::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::htree::block $name]
  $net setSigType CLOCK
  return $net
}

# The stacks from the M8 straps down to the M5 straps block M6 under every M8
# strap at each M5 strap. A double-width run along the channel on a row under
# an M8 strap was routed globally in steps down to M4 and back at each stack,
# which made its branch 10 ps slower than the other and spread the taps by
# 22.6 ps after global routing. Every buffer of the channel therefore stands
# on the row nearest the middle of the channel that lies between two M8
# straps.
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M8"} {
        lappend straps [list [$shape yMin] [$shape yMax]]
      }
    }
  }
}
set run_y ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $south_edge || [$box yMax] > $north_edge} {
    continue
  }
  set covered 0
  foreach strap $straps {
    lassign $strap low high
    set covered [expr {$covered + max(0, min($high, [$box yMax]) - max($low, [$box yMin]))}]
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($centre - $channel_y)}]
  if {$run_y eq "" || $covered < [lindex $best 0] ||
      ($covered == [lindex $best 0] && $distance < [lindex $best 1])} {
    set run_y $centre
    set best [list $covered $distance]
  }
}
if {$run_y eq ""} {
  utl::error FLW 947 "no row in the channel between the rows of slices"
}

# sinks off the port net
set registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    lappend registers [list $iterm [lindex [centre [$inst getBBox]] 0]]
  }
  $iterm disconnect
}

# Root at the port and the trunk down the top region to the channel. The
# trunk is cut in half by a repeater, because over its full length the edge at
# the channel was 120 ps at SS.
set row_height 270
set root [place_buffer htree_root $buffer $port_x [expr {$port_y - 2 * $row_height}]]
[$root findITerm A] connect $clock_net
set upper [new_net clk_htree_root]
[$root findITerm Y] connect $upper
set repeater [place_buffer htree_trunk $buffer $port_x [expr {($port_y + $channel_y) / 2}]]
[$repeater findITerm A] connect $upper
set trunk [new_net clk_htree_trunk]
[$repeater findITerm Y] connect $trunk
set tree_nets [list $clock_net $upper $trunk]

dict for {branch pair} $branches {
  set inst [place_buffer htree_$branch $buffer $port_x $run_y 0]
  [$inst findITerm A] connect $trunk
  set branch_net [new_net clk_htree_$branch]
  [$inst findITerm Y] connect $branch_net
  lappend tree_nets $branch_net

  foreach leaf $pair {
    set inst [place_buffer htree_$leaf $buffer [dict get $branch_x $branch] $run_y 0]
    [$inst findITerm A] connect $branch_net
    set leaf_net [new_net clk_htree_$leaf]
    [$inst findITerm Y] connect $leaf_net
    lappend tree_nets $leaf_net

    set x [dict get $leaf_x $leaf]
    foreach number [dict get $leaves $leaf] {
      set pin_y [lindex [dict get $slices $number] 2]
      set side [expr {$pin_y > $channel_y ? 1 : -1}]
      set feed [place_buffer htree_slice$number $buffer $x $run_y 0]
      [$feed findITerm A] connect $leaf_net
      set feed_net [new_net clk_htree_slice$number]
      [$feed findITerm Y] connect $feed_net
      lappend tree_nets $feed_net

      set pin_x [lindex [dict get $slices $number] 1]
      set tap [place_buffer htree_tap$number $buffer $pin_x [expr {$pin_y - $side * 4 * $row_height}]]
      [$tap findITerm A] connect $feed_net
      set tap_net [new_net clk_tap$number]
      [$tap findITerm Y] connect $tap_net
      [[lindex [dict get $slices $number] 0] findITerm clk] connect $tap_net
      lappend tree_nets $tap_net
    }

    set top [place_buffer htree_top_$leaf $buffer $x $run_y 0]
    [$top findITerm A] connect $leaf_net
    [$top findITerm Y] connect [new_net clk_top_$leaf]
  }
}

# top registers to the nearest leaf, by x
set counts [dict create]
foreach item $registers {
  lassign $item iterm x
  set nearest ""
  dict for {leaf position} $leaf_x {
    if {$nearest eq "" || abs($x - $position) < $distance} {
      set nearest $leaf
      set distance [expr {abs($x - $position)}]
    }
  }
  $iterm connect [$block findNet clk_top_$nearest]
  dict incr counts $nearest
}

# double width and spacing on M6 and M7, and nothing may resize or buffer the tree
create_ndr -name htree -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $tree_nets {
  assign_ndr -ndr htree -net [$net getName]
  $net setDoNotTouch 1
}
# the top taps stay free until their delay chains are in
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]] && ![string match htree_top_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

global_connect
detailed_placement

dict for {leaf position} $leaf_x {
  utl::info FLW 944 [format "leaf %s at x %.2f um drives slices %s and %d top registers" \
    $leaf [expr {$position / double($dbu)}] [dict get $leaves $leaf] [dict get $counts $leaf]]
}
dict for {branch position} $branch_x {
  utl::info FLW 945 [format "branch %s at x %.2f um, %.2f um from the centre" \
    $branch [expr {$position / double($dbu)}] [expr {abs($position - $port_x) / double($dbu)}]]
}
utl::info FLW 946 [format "H-tree of %d nets, channel at y %.2f um, its buffers on the row at y %.2f um, half pitch %.2f um" \
  [llength $tree_nets] [expr {$channel_y / double($dbu)}] [expr {$run_y / double($dbu)}] [expr {$half_pitch / double($dbu)}]]
