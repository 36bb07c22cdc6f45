source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set started [clock seconds]

proc constrain {} {
  set ::clock_tree_built 1
  source $::env(TOP_CONSTRAINTS)
  set_propagated_clock [all_clocks]

  # Sign-off extracts the wires itself and has read a slew a few ps above the
  # flow's, so the routed top is held to 90% of the 320 ps limit.
  set_max_transition 288 [current_design]
}

define_process_corner -ext_model_index 0 X
proc time_layout {} {
  # A route that does not close can leave shorts, which the extractor refuses.
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)}]} {
    fail "the routed layout cannot be extracted"
  }
  write_spef $::env(OBJECTS_DIR)/5_4_eco_patch.spef
  read_spef $::env(OBJECTS_DIR)/5_4_eco_patch.spef
  constrain
}

proc worst {kind} {
  set slacks {}
  foreach scene {slow fast} {
    sta::with_output_to_variable text {report_checks -path_delay $kind -scene $scene -format end -endpoint_count 1}
    regexp {([-0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack
    lappend slacks $slack
  }
  return $slacks
}

proc fail {message} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_patch_failed.odb
  utl::error FLW 989 $message
}

# cells and nets of the frozen layout
set before [dict create]
set held_cells {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[$inst isDoNotTouch]} {
    lappend held_cells $inst
  }
}
set frozen_nets [dict create]
set held_nets {}
foreach net [$block getNets] {
  dict set frozen_nets [$net getName] 1
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
  }
}

# the patch
global_route -start_incremental
source $::env(ECO_SPLICE)
utl::info FLW 981 "patch: [llength $eco_cells] cells, [llength $eco_nets] new nets,\
  [llength $eco_moved] pins moved, [dict size $eco_touched] nets changed"

# Every other cell and net of the frozen layout is dont-touch, so that repairs
# only size the new cells and buffer the nets that the patch made or changed.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![[$inst getMaster] isFiller]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $frozen_nets [$net getName]] && ![dict exists $eco_touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

# Free sites are those under fill cells or under nothing. Each new cell takes
# the run of free sites nearest to its target, and only the fill cells under
# that run are removed.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_ys [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set row_base [lindex $row_ys 0]
set row_count [expr {([lindex $row_ys end] - $row_base) / $row_height + 1}]

proc free_sites {moving} {
  global block row_height row_base free fills orients
  array unset free
  array unset fills
  set taken [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set orients($y) [$row getOrient]
    lappend free($y) [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [dict exists $moving $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isFiller]} {
      lappend fills([$box yMin]) [list [$box xMin] [$box xMax] $inst]
    } else {
      lappend boxes $box
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    set first [expr {int(ceil(double([$box yMin] - $row_base) / $row_height))}]
    for {set y [expr {$row_base + $first * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  foreach y [array names free] {
    set spans {}
    set cuts [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    foreach segment [lsort -integer -index 0 $free($y)] {
      lassign $segment start end
      foreach cut $cuts {
        lassign $cut low high
        if {$high <= $start || $low >= $end} {
          continue
        }
        if {$low > $start} {
          lappend spans $start $low
        }
        set start [expr {max($start, $high)}]
      }
      if {$end > $start} {
        lappend spans $start $end
      }
    }
    set free($y) $spans
  }
}

# nearest run of free sites, as {cost y x}
proc find_slot {width x y} {
  global site_width row_height row_base row_count free
  set best {}
  set cost Inf
  set center [expr {int(round(double($y - $row_base - $row_height / 2) / $row_height))}]
  for {set step 0} {1} {incr step} {
    set reached 0
    foreach row [lsort -unique [list [expr {$center - $step}] [expr {$center + $step}]]] {
      set row_y [expr {$row_base + $row * $row_height}]
      set dy [expr {abs($row_y + $row_height / 2 - $y)}]
      if {$dy >= $cost || ![info exists free($row_y)]} {
        continue
      }
      set reached 1
      set spans $free($row_y)
      set count [expr {[llength $spans] / 2}]
      set starts [lmap {start end} $spans {set start}]
      set first [expr {max(0, [lsearch -integer -sorted -bisect $starts $x])}]
      foreach direction {-1 1} {
        for {set index [expr {$direction < 0 ? $first : $first + 1}]} {$index >= 0 && $index < $count} {incr index $direction} {
          set start [lindex $spans [expr {2 * $index}]]
          set end [lindex $spans [expr {2 * $index + 1}]]
          set gap [expr {$x < $start ? $start - $x : ($x > $end ? $x - $end : 0)}]
          if {$gap + $dy >= $cost} {
            break
          }
          if {$end - $start < $width} {
            continue
          }
          set left [expr {$start + int(round(double($x - $width / 2 - $start) / $site_width)) * $site_width}]
          set left [expr {min(max($left, $start), $end - $width)}]
          set here [expr {abs($left + $width / 2 - $x) + $dy}]
          if {$here < $cost} {
            set cost $here
            set best [list $cost $row_y $left]
          }
        }
      }
    }
    if {(!$reached && $step * $row_height > $cost) || ($center - $step < 0 && $center + $step >= $row_count)} {
      break
    }
  }
  return $best
}

# the cell takes its run, and the fill cells under it go
proc take_slot {inst y x} {
  global free fills orients
  set width [[$inst getMaster] getWidth]
  set spans {}
  foreach {start end} $free($y) {
    if {$x >= $start && $x + $width <= $end} {
      if {$x > $start} {
        lappend spans $start $x
      }
      if {$end > $x + $width} {
        lappend spans [expr {$x + $width}] $end
      }
    } else {
      lappend spans $start $end
    }
  }
  set free($y) $spans
  set kept {}
  if {[info exists fills($y)]} {
    foreach fill $fills($y) {
      lassign $fill low high cell
      if {$high > $x && $low < $x + $width} {
        lappend ::fill_removed [list [$cell getName] [[$cell getMaster] getName] $low $y [$cell getOrient]]
        odb::dbInst_destroy $cell
      } else {
        lappend kept $fill
      }
    }
    set fills($y) $kept
  }
  $inst setOrient $orients($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A cell that drives a single pin of an existing cell goes beside that pin,
# any other to the middle of its placed drivers and loads.
proc target_of {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      if {[$iterm isOutputSignal] != [$other isOutputSignal]} {
        lassign [$other getAvgXY] ok x y
        lappend points [list $x $y [dict exists $::before [$cell getName]] [$iterm isOutputSignal]]
      }
    }
  }
  set loads [lsearch -all -inline -index 3 $points 1]
  if {[llength $loads] == 1 && [lindex $loads 0 2]} {
    return [lrange [lindex $loads 0] 0 1]
  }
  if {[llength $points] == 0} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc place_cells {cells keep} {
  set moving [dict create]
  foreach inst $cells {
    dict set moving $inst 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  free_sites $moving
  set total 0.0
  set farthest 0.0
  foreach inst $cells {
    if {$keep && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
      set box [$inst getBBox]
      set target [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set target [target_of $inst]
    }
    lassign $target x y
    set slot [find_slot [[$inst getMaster] getWidth] $x $y]
    if {$slot eq ""} {
      fail "no free sites for [$inst getName]"
    }
    lassign $slot cost row_y left
    take_slot $inst $row_y $left
    dict set ::slots [$inst getName] [list $left $row_y [[$inst getMaster] getName]]
    set total [expr {$total + $cost}]
    set farthest [expr {max($farthest, $cost)}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  if {[llength $cells] > 0} {
    utl::info FLW 982 [format "placed %d cells, %.2f um from their targets on average, %.2f um at most" \
      [llength $cells] [expr {$total / [llength $cells] / 1000.0}] [expr {$farthest / 1000.0}]]
  }
}

# new cells, and those that a repair sized, that are not where they were put
proc unplaced {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $::slots $name] || [dict get $::slots $name] ne [list $x $y [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The placement is checked with the new cells where they were put, since the
# legalizer takes the locked fill cells for the whole free area.
proc check_cells {} {
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement fails after the new cells are placed: $message"
  }
}

set fill_removed {}
set slots [dict create]
set single {}
set others {}
foreach inst $eco_cells {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm} {
          lappend loads [[$other getInst] getName]
        }
      }
    }
  }
  if {[llength $loads] == 1 && [dict exists $before [lindex $loads 0]]} {
    lappend single $inst
  } else {
    lappend others $inst
  }
}

# Cells in front of a single existing pin go first, since they need the sites
# next to it. The decode cells then take the middle of what they drive.
place_cells $single 0
place_cells $others 0
check_cells

# New nets with large fanout are buffered, and the new logic sized for setup,
# on estimated wires. Hold waits for the extracted layout.
constrain
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
place_cells [unplaced] 1
check_cells

# wires of the changed nets, and of every net at a new or changed new cell,
# are routed again
set routed [dict create]
proc route_again {nets} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name]} {
      continue
    }
    set state [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $::routed $name] && [dict get $::routed $name] eq $state} {
      continue
    }
    dict set ::routed $name $state
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set current [dict create]
  foreach name [dict keys $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      dict set current $name $net
    }
  }
  set nets $current
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::rerouted $name 1
  }
  global_route -end_incremental
  utl::info FLW 983 "[dict size $nets] nets to route again"

  # A pin without an access point can stop the router on a net that was not
  # touched. The wires of the nets that the message names are taken out too,
  # and the route is run again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set stopped [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_patch_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$stopped} {
      break
    }

    # The Tcl error of a logged message holds only its id, so the names are
    # read from the error lines that the router wrote.
    set logged [regexp -all -inline -line {^\[ERROR .*$} $route_log]
    if {[llength $logged] > 0} {
      set message [join $logged "; "]
    }
    if {$attempt == 3} {
      fail "detailed route: $message"
    }
    set blocked [dict create]
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
      set net [[ord::get_db_block] findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> name pin]} {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
          set net [[$inst findITerm $pin] getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set blocked [$net getName] $net
      }
    }
    if {[dict size $blocked] == 0} {
      fail "detailed route: no net found in $message"
    }
    utl::warn FLW 984 "routing [join [dict keys $blocked] {, }] again after: $message"
    global_route -start_incremental
    dict for {name net} $blocked {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::rerouted $name 1
    }
    global_route -end_incremental
  }
}

set rerouted [dict create]
route_again $eco_touched

# timing of the extracted layout, repaired with new cells only
set round 0
while 1 {
  time_layout
  lassign [worst max] setup_slow setup_fast
  lassign [worst min] hold_slow hold_fast
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  utl::info FLW 985 "round $round: setup $setup_slow ps at SS and $setup_fast ps at FF,\
    hold $hold_slow ps at SS and $hold_fast ps at FF, $electrical slew and capacitance violations"
  set met [expr {min($setup_slow, $setup_fast) >= 0 && min($hold_slow, $hold_fast) >= $hold_margin && $electrical == 0}]
  if {$met || $round == 2} {
    break
  }
  incr round
  report_checks -path_delay min -scene fast -format end -endpoint_count 20
  report_checks -path_delay max -scene slow -format end -endpoint_count 20

  # Coupling to the new wires can take an untouched path under the hold margin.
  # The net at such an end is released, so that a hold buffer can go in front
  # of it, and the path's cells stay as they are.
  foreach scene {slow fast} {
    sta::with_output_to_variable text {
      report_checks -path_delay min -scene $scene -format end -group_path_count 1000 -slack_max $hold_margin
    }
    foreach line [split $text \n] {
      if {[regexp {^(\S+/\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ } $line -> pin]} {
        unset_dont_touch [get_nets -of_objects [get_pins $pin]]
      }
    }
  }
  global_route -start_incremental
  repair_timing -setup_margin 0 -hold_margin $hold_margin -verbose
  estimate_parasitics -placement
  repair_design
  place_cells [unplaced] 1
  check_cells
  route_again [dict create]
}
if {!$met} {
  fail "timing is still violated after $round repairs"
}

# router markers, with fixed shapes checked as sign-off checks them, and open nets
drt::check_drc -output_file $::env(REPORTS_DIR)/5_4_eco_patch_check.rpt -marker_name ECO \
  -fixed_pairs on -fixed_pairs_spacing on
set category [$block findMarkerCategory ECO]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
utl::info FLW 986 "$markers router markers, $open nets without wires"
if {$markers > 0 || $open > 0} {
  fail "$markers router markers and $open nets without wires are left after the ECO"
}

# Fill cells under runs that a sized cell has left again are put back as they
# were, and the gaps beside the new cells are filled anew.
free_sites [dict create]
set restored 0
foreach fill $fill_removed {
  lassign $fill name fill_master x y orient
  set width [[[ord::get_db] findMaster $fill_master] getWidth]
  foreach {start end} $free($y) {
    if {$start <= $x && $x + $width <= $end} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $fill_master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
      break
    }
  }
}
check_cells
set fill_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isFiller}] 1]]
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
global_connect
set fill_added [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isFiller}] 1]] - $fill_before}]

# counts, and the frozen cells where they stood
set added 0
set moved 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![[$inst getMaster] isFiller]} {
      incr added
    }
  } elseif {[dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr moved
  }
}
dict for {name place} $before {
  if {[$block findInst $name] eq "NULL" && ![[[ord::get_db] findMaster [lindex $place 2]] isFiller]} {
    incr removed
  }
}
utl::info FLW 987 "cells added $added, fill cells removed [expr {[llength $fill_removed] - $restored}] and added $fill_added,\
  existing cells moved $moved and removed $removed, nets rerouted [dict size $rerouted],\
  [expr {[clock seconds] - $started}] s"

# the dont-touch marks of the frozen layout stay, and no others
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
if {$moved > 0 || $removed > 0} {
  fail "$moved existing cells moved and $removed removed"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
