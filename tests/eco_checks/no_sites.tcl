source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# a hard placement blockage over the whole core, so that no free site is left
set block [ord::get_db_block]
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [$core yMax]
puts "bad input: the core is blocked for placement"

source $::env(ECO_SCRIPT)
