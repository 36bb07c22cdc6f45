foreach variable {SLICE_LOAD_BUDGETS SLICE_LOAD_MARGIN SLICE_LOAD_BUFFER} {
  if {![info exists ::env($variable)]} {
    utl::error FLW 981 "$variable is not set"
  }
}

proc slice_load_budget {port} {
  foreach entry $::env(SLICE_LOAD_BUDGETS) {
    lassign [split $entry :] load patterns
    foreach pattern [split $patterns ,] {
      if {[string match $pattern $port]} {
        return $load
      }
    }
  }
  utl::error FLW 982 "slice output $port has no load budget"
}

# wire and load pins of a net at SS, in fF, and the number of loads
proc slice_net_load {net} {
  sta::with_output_to_variable text {report_net -scene slow -digits 3 $net}
  set wire ""
  set pins 0.0
  set loads 0
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^\s*Wire capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $line -> low high]} {
      set wire [expr {$high eq "" ? $low : $high}]
    } elseif {[regexp {^\s*(Driver|Load) pins} $line -> section]} {
      continue
    } elseif {$section eq "Load" && [regexp {^\s*\S+ \S+ \([^)]*\) ([0-9.]+)(?:-([0-9.]+))?} $line -> low high]} {
      set pins [expr {$pins + ($high eq "" ? $low : $high)}]
      incr loads
    }
  }
  if {$wire eq ""} {
    utl::error FLW 983 "no wire capacitance in the report of net [get_full_name $net]"
  }
  return [list [expr {$wire + $pins}] $loads]
}

proc estimate_slice_nets {} {
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# loaded slice outputs: pin, net and budget
proc slice_outputs {} {
  set outputs {}
  foreach slice [get_cells -filter "ref_name == policer_slice" *] {
    foreach pin [get_pins -of_objects $slice -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        continue
      }
      lappend outputs [list $pin $net [slice_load_budget [get_property $pin name]]]
    }
  }
  return $outputs
}

# point outside the slice edge nearest to the pin, in um
proc slice_pin_outside {pin offset} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set slice [[$iterm getInst] getBBox]
  set shape [$iterm getBBox]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2000.0}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2000.0}]
  lassign [lmap edge {xMin yMin xMax yMax} {expr {[$slice $edge] / 1000.0}}] left bottom right top
  set sides [list \
    [list [expr {$y - $bottom}] $x [expr {$bottom - $offset}]] \
    [list [expr {$top - $y}] $x [expr {$top + $offset}]] \
    [list [expr {$x - $left}] [expr {$left - $offset}] $y] \
    [list [expr {$right - $x}] [expr {$right + $offset}] $y]]
  return [lrange [lindex [lsort -real -index 0 $sides] 0] 1 2]
}

# The slice is signed off with each output group at its budget, and a gate
# that placement puts far off hangs a long wire on the slice pin. Such a net
# gets a buffer at the pin, which takes over every load. The stub is
# dont-touch, so that later repairs neither buffer it nor take the buffer out.
proc hold_slice_loads {} {
  estimate_slice_nets
  set buffered {}
  foreach output [slice_outputs] {
    lassign $output pin net budget
    lassign [slice_net_load $net] load loads
    if {$load <= $budget - $::env(SLICE_LOAD_MARGIN)} {
      continue
    }
    set buffer [insert_buffer -net $net -buffer_cell $::env(SLICE_LOAD_BUFFER) \
      -location [slice_pin_outside $pin 1.5] -buffer_name slice_load -net_name slice_load]
    set_dont_touch [get_nets -of_objects $pin]
    lappend buffered [list $pin $load $budget $loads $buffer]
  }

  estimate_slice_nets
  foreach entry $buffered {
    lassign $entry pin load budget loads buffer
    set now [lindex [slice_net_load [get_nets -of_objects $pin]] 0]
    utl::info FLW 984 [format "%s: %.1f fF on %d loads within %s fF of its %s fF, buffered by %s, now %.1f fF" \
      [get_full_name $pin] $load $loads $::env(SLICE_LOAD_MARGIN) $budget [get_full_name $buffer] $now]
  }
  set worst 0.0
  set worst_pin ""
  foreach output [slice_outputs] {
    lassign $output pin net budget
    set share [expr {[lindex [slice_net_load $net] 0] / $budget}]
    if {$share > $worst} {
      set worst $share
      set worst_pin [get_full_name $pin]
    }
  }
  utl::info FLW 985 [format "slice output loads: %d buffered, the highest now %.0f%% of its budget (%s)" \
    [llength $buffered] [expr {100 * $worst}] $worst_pin]
}

hold_slice_loads
