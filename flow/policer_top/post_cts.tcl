source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival at the slices' registers at SS. While the slice view is that of
# the placed slice, its clk pin carries the load of every register and no tree,
# so the tap stage is taken as long as the stage above it.
set slice_arrivals {}
set latencies {}
foreach tap [get_cells htree_tap*] {
  set number [string range [get_name $tap] 9 end]
  set pin [get_pins u_slice$number/clk]
  lassign [slice_tree_latency $::env(SLOW_LIB_FILES) [get_property $pin slew_max_rise] \
    $::env(SLICE_CLOCK_LATENCY)] latency from_view
  lappend latencies $latency
  if {$from_view} {
    lappend slice_arrivals [expr {[rise_arrival $pin slow] + $latency}]
  } else {
    set tap_input [rise_arrival [get_pins htree_tap$number/A] slow]
    set leaf_pin [get_pins -of_objects [get_nets -of_objects [get_pins htree_tap$number/A]] -filter "direction == output"]
    set leaf_input [rise_arrival [get_pins [get_name [$leaf_pin instance]]/A] slow]
    lappend slice_arrivals [expr {2 * $tap_input - $leaf_input + $latency}]
  }
}
set target [mean_of $slice_arrivals]
utl::info FLW 951 [format "slice registers at %.1f ps at SS, with %.1f ps inside the slice (%s)" \
  $target [mean_of $latencies] [expr {$from_view ? "timing view" : "planned"}]]

# registers behind a top tree, through its buffers
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach pin [get_pins -of_objects $current -filter "direction == input"] {
      set inst [$pin instance]
      set cell [get_lib_cells -of_objects $inst]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Each top tree gets a chain of buffers ahead of its root buffer until its
# registers are at the slices' mean. The root keeps driving the tree, and a
# delay there shifts every register of the tree alike, so the chain is judged
# at the root's output.
set delay_buffer $::env(HTREE_DELAY_BUFFER)
set held {}
foreach root [get_cells htree_top_*] {
  set name [get_name $root]
  set leaf [string range $name 10 end]
  set sinks [tree_sinks [get_nets clk_top_$leaf]]
  set registers [mean_of [lmap pin $sinks {rise_arrival $pin slow}]]
  set box [[$block findInst $name] getBBox]
  set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  set start [rise_arrival [get_pins $name/Y] slow]
  set end $start
  set step 0.0
  set count 0
  set leaf_net [get_nets -of_objects [get_pins $name/A]]
  unset_dont_touch $leaf_net
  while {$registers + $end - $start + $step / 2 < $target} {
    lappend held [insert_buffer -load_pins [get_pins $name/A] -buffer_cell $delay_buffer \
      -location $location -buffer_name htree_delay_$leaf -net_name clk_delay_$leaf]
    incr count
    estimate_parasitics -placement
    set previous $end
    set end [rise_arrival [get_pins $name/Y] slow]
    set step [expr {$end - $previous}]
  }
  lappend held $root $leaf_net
  set balanced [mean_of [lmap pin $sinks {rise_arrival $pin slow}]]
  utl::info FLW 952 [format "top tree %s: %d registers at %.1f ps at SS, %d delay buffers, now %.1f ps" \
    $leaf [llength $sinks] $registers $count $balanced]
}
set_dont_touch $held

# port budgets follow the tree, so the constraints are read again
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] slice_loads.tcl]
detailed_placement
