source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# The wire of the first net that the patch changed is taken out just before
# the router's check, as if the route had left that net open.
rename drt::check_drc drt::check_drc_routed
proc drt::check_drc {args} {
  set net [[ord::get_db_block] findNet [lindex [dict keys $::eco_touched] 0]]
  puts "bad input: the wire of [$net getName] is removed"
  odb::dbWire_destroy [$net getWire]
  drt::check_drc_routed {*}$args
}

source $::env(ECO_SCRIPT)
