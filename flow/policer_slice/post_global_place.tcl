# The parent map holds half of the registers behind four clock gates. Placed
# in the lower half of the core, far from the clk pin on the top edge, it
# makes the clock tree one level deeper (runs/2026-12-26-slice-tree-1.rst), so
# its place is reported before the tree is built.
set parent_map_x 0
set parent_map_y 0
set parent_map_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_parent_map.*} [$inst getName]]} {
    set box [$inst getBBox]
    set parent_map_x [expr {$parent_map_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set parent_map_y [expr {$parent_map_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr parent_map_cells
  }
}
if {$parent_map_cells > 0} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  utl::info FLW 994 [format "parent map: %d cells centred at (%.1f, %.1f) um, core height %.1f um" \
    $parent_map_cells [expr {$parent_map_x / $parent_map_cells / $dbu}] \
    [expr {$parent_map_y / $parent_map_cells / $dbu}] [expr {[$core dy] / double($dbu)}]]
}

source $::env(SPARE_CELLS_TCL)
source $::env(SCAN_STITCH_TCL)
