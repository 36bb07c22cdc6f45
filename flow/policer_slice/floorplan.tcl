set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc banks_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc size_of {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set child_state [banks_of $block fakeregfile_128x64]
set child_config [banks_of $block fakeram7_128x64]
set parent_state [banks_of $block fakeregfile_64x64]
set parent_config [banks_of $block fakeram7_64x28]
if {[llength $child_state] != 4 || [llength $child_config] != 4 ||
    [llength $parent_state] != 2 || [llength $parent_config] != 2} {
  utl::error FLW 901 "expected 4, 4, 2 and 2 banks, found [llength $child_state],\
    [llength $child_config], [llength $parent_state] and [llength $parent_config]"
}

# one column on each long edge, parent state at the south end
set left_column [list [lindex $parent_state 0] [lindex $child_config 1] [lindex $child_config 0] \
  [lindex $child_state 1] [lindex $child_state 0]]
set right_column [list [lindex $parent_state 1] [lindex $child_config 3] [lindex $child_config 2] \
  [lindex $child_state 3] [lindex $child_state 2]]

set column_height 0.0
foreach name $left_column {
  set column_height [expr {$column_height + [lindex [size_of $block $name] 1]}]
}

# spare height goes into the gaps between banks, less a band under the pin edge
set spare [expr {$core_top - $core_bottom - $column_height - 8.0}]
set gap [expr {max(1, floor($spare / 4.0 / $row_height)) * $row_height}]
set column_top [expr {$core_bottom + $column_height + 4 * $gap}]
if {$column_top > $core_top} {
  utl::error FLW 902 "macro column of [format %.1f $column_height] um does not fit a core\
    of [format %.1f [expr {$core_top - $core_bottom}]] um"
}

# Flush with the core edge, the mirrored west column left two pins of each
# child state bank on M4 tracks that gave the router no clean way in. The
# column is moved in until its M4 tracks mirror those at the east column.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridX]
set track_origin [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_origin}]
set shift [expr {(2 * $track_origin - [$core xMin] - [$core xMax]) % $track_pitch}]
set west_left [expr {$core_left + $shift / double($dbu)}]

# pins face the middle, so the west column is mirrored
set y $core_bottom
foreach west $left_column east $right_column {
  lassign [size_of $block $west] width height
  place_macro -macro_name $west -location [list $west_left $y] -orientation MY
  lassign [size_of $block $east] width height
  place_macro -macro_name $east -location [list [expr {$core_right - $width}] $y] -orientation R0
  set y [expr {$core_bottom + ceil(($y - $core_bottom + $height + $gap) / $row_height) * $row_height}]
}

# parent configuration back to back at the middle of the south edge
set middle [expr {$core_left + round(($core_right - $core_left) / 2.0 / $site_width) * $site_width}]
lassign [size_of $block [lindex $parent_config 0]] width height
place_macro -macro_name [lindex $parent_config 0] \
  -location [list [expr {$middle - $width}] $core_bottom] -orientation R0
place_macro -macro_name [lindex $parent_config 1] -location [list $middle $core_bottom] -orientation MY

# rows between a column and these banks need room for their own taps
lassign [size_of $block [lindex $parent_state 0]] state_width
set channel [expr {$middle - $width - $core_left - $state_width - 2 * $::env(MACRO_ROWS_HALO_X)}]
if {$channel < 14.0} {
  utl::warn FLW 903 "rows beside the parent configuration banks are [format %.1f $channel] um long"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
