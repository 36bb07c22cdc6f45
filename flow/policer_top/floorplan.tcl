set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set channel $::env(TOP_CHANNEL)

set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "policer_slice" && [regexp {(\d+)$} [$inst getName] -> number]} {
    dict set slices $number [$inst getName]
    set master [$inst getMaster]
  }
}
if {[dict size $slices] != 8} {
  utl::error FLW 931 "expected 8 slices, found [dict size $slices]"
}
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Slot positions are stepped from the slice width and snapped down, so that no
# channel comes out wider than the target however the width falls on the grid.
# The target is 0.1 um under the 12 um limit to leave room for rounding.
set target [expr {$channel - 0.1}]
set pitch 0.048
set margin_x [expr {($die_width - 5 * $width - 4 * $target) / 2.0}]
set margin_y [expr {($die_height - 2 * $height - $target) / 2.0}]

# the slice pins on M5 land on the top's M5 tracks, also on a copy mirrored about y
proc snap_x {x east} {
  upvar width width pitch pitch
  set offset [expr {$east ? fmod(0.024 - $width + 100 * $pitch, $pitch) : 0.0}]
  return [expr {floor(($x - $offset) / $pitch) * $pitch + $offset}]
}

set columns [list [snap_x $margin_x 0]]
for {set column 1} {$column < 5} {incr column} {
  lappend columns [snap_x [expr {[lindex $columns end] + $width + $target}] [expr {$column >= 3}]]
}

proc slot_x {column} {
  upvar columns columns
  return [lindex $columns $column]
}

# slot of each slice: column, row
set slots {
  0 {0 north} 2 {1 north} 4 {3 north} 6 {4 north}
  1 {0 south} 3 {2 south} 5 {3 south} 7 {4 south}
}
set south_y [expr {round($margin_y / 0.27) * 0.27}]
set north_y [expr {floor(($south_y + $height + $target) / 0.27) * 0.27}]

# north slices mirrored about x and east ones about y, so every slice pin edge
# faces the central channel
dict for {number slot} $slots {
  lassign $slot column row
  set east [expr {$column >= 3}]
  if {$row eq "north"} {
    set y $north_y
    set orientation [expr {$east ? "R180" : "MX"}]
  } else {
    set y $south_y
    set orientation [expr {$east ? "MY" : "R0"}]
  }
  set x [slot_x $column]
  place_macro -macro_name [dict get $slices $number] -location [list $x $y] \
    -orientation $orientation -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-out in the south slot of column 1, from the die edge up to the channel,
# blocked for cells and for routing below M8
set keepout_left [expr {round([slot_x 1] * $dbu)}]
set keepout_right [expr {round(([slot_x 1] + $width) * $dbu)}]
set keepout_top [expr {round(($south_y + $height) * $dbu)}]
set keepout_bottom [$die yMin]
odb::dbBlockage_create $block $keepout_left $keepout_bottom $keepout_right $keepout_top
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $keepout_left $keepout_bottom $keepout_right $keepout_top
}
# Rows under the keep-out are cut, so that no tap or rail lands there. The
# cut reaches a row halo above it, because the rail of the first row there sat
# too close to the obstruction for a via up to M5 and drew its current along
# 97 um of M1.
set row_halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box yMin] >= $keepout_top + $row_halo ||
      [$box xMax] <= $keepout_left || [$box xMin] >= $keepout_right} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set spacing [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set row_right [$box xMax]
  odb::dbRow_destroy $row
  set left_sites [expr {($keepout_left - $origin_x) / $spacing}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $spacing
  }
  set right_origin [expr {$origin_x + (($keepout_right - $origin_x + $spacing - 1) / $spacing) * $spacing}]
  set right_sites [expr {($row_right - $right_origin) / $spacing}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_origin $origin_y $orient HORIZONTAL $right_sites $spacing
  }
}

utl::info FLW 932 [format "keep-out %.1f x %.1f um centred at %.3f of the die width" \
  [expr {($keepout_right - $keepout_left) / double($dbu)}] \
  [expr {($keepout_top - $keepout_bottom) / double($dbu)}] \
  [expr {($keepout_left + $keepout_right) / 2.0 / [$die dx]}]]

# parser, time base and counters in the top region, north of column 2; the region
# is sized for half density along the central channel, since a region of the whole
# slot let the counter read multiplexer spread round its edges
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_(config|time|counters)\.} [$inst getName]]} {
    lappend members $inst
    set member_area [expr {$member_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
  }
}
set region_height [expr {min($height, max(30.0, ceil($member_area / 0.5 / $width / 0.27) * 0.27))}]
set region [odb::dbRegion_create $block top_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round([slot_x 2] * $dbu)}] [expr {round($north_y * $dbu)}] \
  [expr {round(([slot_x 2] + $width) * $dbu)}] [expr {round(($north_y + $region_height) * $dbu)}]
set group [odb::dbGroup_create $region top_region]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 933 [format "%d cells of the parser, time base and counters (%.0f um2) in a region of %.1f x %.1f um" \
  [llength $members] $member_area $width $region_height]
