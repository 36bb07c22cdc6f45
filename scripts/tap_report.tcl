source [file join [file dirname [info script]] .. flow policer_top clock_arrival.tcl]

set database $::env(TAP_DB)
set limit [expr {[info exists ::env(TAP_LIMIT)] ? $::env(TAP_LIMIT) : 20.0}]
set planned $::env(SLICE_CLOCK_LATENCY)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $database
read_sdc $::env(TAP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# parasitics from the furthest stage that the database holds
set block [ord::get_db_block]
set parasitics placement
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set parasitics extraction
    break
  }
  if {[llength [$net getGuides]] > 0} {
    set parasitics "global routes"
  }
}
switch $parasitics {
  extraction {
    # the extraction reaches the timer only through a SPEF
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file join [file dirname $::env(TAP_REPORT)] taps.spef]
    write_spef $spef
    read_spef $spef
  }
  "global routes" {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
    lappend taps [$inst getName]
  }
}
set taps [lsort -dictionary $taps]
set scenes {slow fast}
set corner_names {slow SS fast FF}

# taps
set failed 0
foreach scene $scenes {
  set times {}
  foreach tap $taps {
    set time [rise_arrival [get_pins $tap/clk] $scene]
    if {$time eq ""} {
      puts "no clock arrival at $tap/clk at [dict get $corner_names $scene]"
      set failed 1
      set time 0.0
    }
    dict set arrivals $tap $scene $time
    lappend times $time
  }
  dict set spreads $scene [spread_of $times]
  if {[spread_of $times] > $limit} {
    set failed 1
  }
}

# Slice registers sit behind their tap by the tree latency of the slice view.
# A placed view has no tree, and its clk pin carries the load of every
# register: the tap stage is then taken as long as the stage above it,
# and the planned latency is scaled to FF by the H-tree's own ratio.
set lib_files [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
foreach scene $scenes {
  set slice_times {}
  set latencies {}
  foreach tap $taps {
    set pin [get_pins $tap/clk]
    lassign [slice_tree_latency [dict get $lib_files $scene] [get_property $pin slew_max_rise] $planned] \
      latency from_view
    lappend latencies $latency
    if {$from_view} {
      lappend slice_times [expr {[dict get $arrivals $tap $scene] + $latency}]
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set tap_input [rise_arrival [get_pins [get_name [$driver instance]]/A] $scene]
    set leaf [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [get_name [$driver instance]]/A]] -filter "direction == output"] 0]
    set leaf_input [rise_arrival [get_pins [get_name [$leaf instance]]/A] $scene]
    dict lappend tap_inputs $scene $tap_input
    lappend slice_times [expr {2 * $tap_input - $leaf_input}]
  }
  dict set slice_registers $scene $slice_times
  dict set slice_latency $scene [mean_of $latencies]
}
if {!$from_view} {
  set ratio [expr {[mean_of [dict get $tap_inputs fast]] / [mean_of [dict get $tap_inputs slow]]}]
  dict set slice_latency slow $planned
  dict set slice_latency fast [expr {$planned * $ratio}]
  foreach scene $scenes {
    dict set slice_registers $scene [lmap time [dict get $slice_registers $scene] {expr {$time + [dict get $slice_latency $scene]}}]
  }
}

# top registers
set top_pins [top_register_pins]
foreach scene $scenes {
  dict set top_registers $scene [lmap pin $top_pins {rise_arrival $pin $scene}]
}

set lines {}
lappend lines "H-tree taps of [$block getName], [file tail $database], parasitics from $parasitics, times in ps"
lappend lines ""
lappend lines [format "%-10s %-12s %9s %9s" slice net SS FF]
foreach tap $taps {
  set net [[[[$block findInst $tap] findITerm clk] getNet] getName]
  lappend lines [format "%-10s %-12s %9.1f %9.1f" $tap $net \
    [dict get $arrivals $tap slow] [dict get $arrivals $tap fast]]
}
lappend lines [format "%-23s %9.1f %9.1f" spread [dict get $spreads slow] [dict get $spreads fast]]
lappend lines [format "%-23s %9.1f %9.1f" limit $limit $limit]
lappend lines ""
lappend lines [format "%-30s %9s %9s" "register clock arrival" SS FF]
lappend lines [format "%-30s %9.1f %9.1f" "slice tree latency" [dict get $slice_latency slow] [dict get $slice_latency fast]]
foreach {name values} [list "slice means" $slice_registers "top registers ([llength $top_pins])" $top_registers] {
  foreach {label function} {earliest min mean mean_of latest max} {
    set row {}
    foreach scene $scenes {
      set list [dict get $values $scene]
      lappend row [expr {$function eq "mean_of" ? [mean_of $list] : [tcl::mathfunc::$function {*}$list]}]
    }
    lappend lines [format "%-30s %9.1f %9.1f" "$name, $label" {*}$row]
  }
}
set row_insertion {}
set row_skew {}
foreach scene $scenes {
  set all [concat [dict get $slice_registers $scene] [dict get $top_registers $scene]]
  lappend row_insertion [tcl::mathfunc::max {*}$all]
  lappend row_skew [spread_of $all]
}
lappend lines [format "%-30s %9.1f %9.1f" "insertion delay" {*}$row_insertion]
lappend lines [format "%-30s %9.1f %9.1f" "skew across both levels" {*}$row_skew]
if {!$from_view} {
  lappend lines ""
  lappend lines "The slice view has no clock tree: slice registers are estimated with the planned latency."
}
lappend lines ""
lappend lines [expr {$failed ? "FAIL: tap spread over $limit ps" : "PASS: tap spread within $limit ps"}]

set text [join $lines "\n"]
puts $text
if {[info exists ::env(TAP_REPORT)]} {
  set handle [open $::env(TAP_REPORT) w]
  puts $handle $text
  close $handle
}
exit $failed
