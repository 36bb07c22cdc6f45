source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# obstructions on M1 to M3 over a flop whose D pin the patch moved, 0.3 um
# round its cell
set block [ord::get_db_block]
set inst [$block findInst {u_counters.g_pipe\[7\].g_counter\[5\].low\[21\]$_SDFF_PP0_}]
set box [$inst getBBox]
set margin 300
foreach layer {M1 V1 M2 V2 M3} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
puts "bad input: [$inst getName] is shut in on M1 to M3"

source $::env(ECO_SCRIPT)
