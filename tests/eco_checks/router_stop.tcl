source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# The router used here finds its way into a pin under an obstruction and never
# stops on a pin without an access point, so a stand-in for detailed_route
# stops as the open router does. Its error is raised through the logger, so
# the Tcl error carries only the message's id. The pin is the D pin of a flop
# whose net the patch changed.
set stopped_pin {u_counters.g_pipe\[7\].g_counter\[5\].low\[21\]$_SDFF_PP0_/D}
proc detailed_route {args} {
  set master [[[[ord::get_db_block] findInst [file dirname $::stopped_pin]] getMaster] getName]
  utl::error DRT 1231 "No access point for $::stopped_pin ($master)."
}

source $::env(ECO_SCRIPT)
