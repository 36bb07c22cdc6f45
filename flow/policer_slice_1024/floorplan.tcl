set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# macros by master, and the parent map's copies by instance name
proc banks_of {block master_name {pattern *}} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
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

set map_copies [banks_of $block fakeregfile_128x64 {u_parent_map.*}]
set child_state {}
foreach name [banks_of $block fakeregfile_128x64] {
  if {$name ni $map_copies} {
    lappend child_state $name
  }
}
set child_config [banks_of $block fakeram7_128x64]
set parent_state [banks_of $block fakeregfile_64x64]
set parent_config [banks_of $block fakeram7_64x28]
set lookup_copy [lsearch -all -inline $map_copies {*.u_lookup.*}]
set read_copy [lsearch -all -inline $map_copies {*.u_copy.*}]
if {[llength $child_state] != 8 || [llength $child_config] != 8 || [llength $parent_state] != 2 ||
    [llength $parent_config] != 2 || [llength $lookup_copy] != 1 || [llength $read_copy] != 1} {
  utl::error FLW 901 "expected 8, 8, 2 and 2 banks and the lookup and read copies of the parent map, found\
    [llength $child_state], [llength $child_config], [llength $parent_state] and [llength $parent_config]\
    banks and map copies [join $map_copies {, }]"
}

# Banks 0 to 3 stand west of the middle and 4 to 7 east. The state banks and
# the parent state bank make a column on each long edge, with their pins
# towards the middle. The configuration banks of each side form an inner
# column, and the two inner columns stand back to back at the middle from the
# south edge, with their pins towards the outer columns, so that every child
# bank faces the channel that holds its side's read logic. The parent
# configuration banks close the inner columns, and the two map copies stand
# back to back at the middle under the pin edge, the lookup copy on the side
# of the desc_child pins.
set band 8.0
set west_outer [concat [lrange $child_state 0 3] [lindex $parent_state 0]]
set east_outer [concat [lrange $child_state 4 7] [lindex $parent_state 1]]
set west_inner [concat [lrange $child_config 0 3] [lindex $parent_config 0]]
set east_inner [concat [lrange $child_config 4 7] [lindex $parent_config 1]]

proc column_height {block names} {
  set height 0.0
  foreach name $names {
    set height [expr {$height + [lindex [size_of $block $name] 1]}]
  }
  return $height
}

# spare height of the outer columns goes into their gaps, less the band under
# the pin edge, and the inner columns keep the same gaps
set outer_height [column_height $block $west_outer]
set spare [expr {$core_top - $core_bottom - $outer_height - $band}]
set gap [expr {max(1, floor($spare / ([llength $west_outer] - 1) / $row_height)) * $row_height}]
if {$core_bottom + $outer_height + ([llength $west_outer] - 1) * $gap > $core_top - $band + 1e-6} {
  utl::error FLW 902 "macro column of [format %.1f $outer_height] um does not fit a core\
    of [format %.1f [expr {$core_top - $core_bottom}]] um"
}

# The mirrored west column is set on the M4 tracks as the mirror image of the
# east one, so both pin edges see the same track phase. Macros back to back
# abut exactly, because a sliver between their M4 obstructions breaks the
# spacing rule.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridX]
set track_origin [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_origin}]
set shift [expr {(2 * $track_origin - [$core xMin] - [$core xMax]) % $track_pitch}]
set west_left [expr {$core_left + $shift / double($dbu)}]
set middle [expr {$core_left + round(($core_right - $core_left) / 2.0 / $site_width) * $site_width}]

# a column from the south edge, its macros aligned on the given x edge, with
# the given gap above each
proc place_column {block names edge align orientation bottom gaps row_height} {
  set y $bottom
  foreach name $names gap $gaps {
    lassign [size_of $block $name] width height
    set x [expr {$align eq "left" ? $edge : $edge - $width}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {$bottom + ceil(($y - $bottom + $height + $gap) / $row_height) * $row_height}]
  }
}

# outer columns flush with the core edges
set outer_gaps [lrepeat [llength $west_outer] $gap]
place_column $block $west_outer $west_left left MY $core_bottom $outer_gaps $row_height
place_column $block $east_outer $core_right right R0 $core_bottom $outer_gaps $row_height

# map copies back to back at the middle under the pin edge
lassign [size_of $block $read_copy] width height
set map_bottom [expr {$core_bottom + floor(($core_top - $band - $height - $core_bottom) / $row_height) * $row_height}]
place_macro -macro_name $read_copy -location [list [expr {$middle - $width}] $map_bottom] -orientation R0
place_macro -macro_name $lookup_copy -location [list $middle $map_bottom] -orientation MY

# The inner columns block the channels' wires from crossing, and the meter,
# which reads every child bank, is placed near the middle of the banks. The
# height that the inner columns leave below the map copies is therefore split
# into a corridor across them above the second bank of each side and a space
# under the map copies, with the column gap elsewhere.
set inner_height [column_height $block $west_inner]
set inner_free [expr {$map_bottom - $core_bottom - $inner_height - ([llength $west_inner] - 2) * $gap}]
set corridor [expr {floor($inner_free / 2.0 / $row_height) * $row_height}]
set inner_gaps [lreplace [lrepeat [llength $west_inner] $gap] 1 1 $corridor]
place_column $block $west_inner $middle right R0 $core_bottom $inner_gaps $row_height
place_column $block $east_inner $middle left MY $core_bottom $inner_gaps $row_height
utl::info FLW 904 [format "column gaps %.2f um, corridor across the inner columns %.2f um" $gap $corridor]

# The other gaps between the inner columns' macros carry wires across too.
# Cells are kept out of them by soft blockages, which repair buffers may still
# use, so that their tracks stay free for those wires.
set wall_left [expr {round(($middle - [lindex [size_of $block [lindex $west_inner 0]] 0]) * $dbu)}]
set wall_right [expr {round(($middle + [lindex [size_of $block [lindex $east_inner 0]] 0]) * $dbu)}]
foreach lower [lrange $west_inner 0 end-1] upper [lrange $west_inner 1 end] space [lrange $inner_gaps 0 end-1] {
  if {$space == $gap} {
    set blockage [odb::dbBlockage_create $block $wall_left [[[$block findInst $lower] getBBox] yMax] \
      $wall_right [[[$block findInst $upper] getBBox] yMin]]
    $blockage setSoft
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows between two macros need room for their own taps
set halo_x $::env(MACRO_ROWS_HALO_X)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {![[$other getMaster] isBlock] || [$other_box xMin] < [$box xMax]
        || [$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} {
      continue
    }
    set length [expr {([$other_box xMin] - [$box xMax]) / double($dbu) - 2 * $halo_x}]
    if {$length > 0 && $length < 14.0} {
      utl::warn FLW 903 [format "rows between %s and %s are %.1f um long" [$inst getName] [$other getName] $length]
    }
  }
}
