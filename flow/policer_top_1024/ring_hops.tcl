# ring hops: from a slice's ring output pin through the top's buffers to the
# next slice's input pin
proc ring_hops {} {
  set hops {}
  foreach slice [get_cells -filter "ref_name == policer_slice" u_slice*] {
    foreach start [get_pins [get_name $slice]/ring_out_*] {
      set buffers {}
      set nets [get_nets -quiet -of_objects $start]
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set inst [$pin instance]
          set cell [get_lib_cells -of_objects $inst]
          if {[get_property $cell is_buffer]} {
            lappend buffers $inst
            lappend nets {*}[get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
          } elseif {[get_property $inst ref_name] eq "policer_slice"} {
            lappend hops [list $start $pin $buffers]
          }
        }
      }
    }
  }
  return $hops
}

proc latest_arrival {pin} {
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
      lappend arrivals $value
    }
  }
  return [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] : ""}]
}

proc hop_delay {hop} {
  lassign $hop start end
  set from [latest_arrival $start]
  set to [latest_arrival $end]
  if {$from eq "" || $to eq ""} {
    return ""
  }
  return [expr {$to - $from}]
}

# The buffers of a hop over its budget are resized up, with a margin for the
# detailed route, until every hop fits.
proc fit_ring_hops {sizes rounds budget margin} {
  set budget [expr {$budget - $margin}]
  for {set round 0} {$round <= $rounds} {incr round} {
    set over {}
    set worst 0.0
    foreach hop [ring_hops] {
      set delay [hop_delay $hop]
      if {$delay eq ""} {
        continue
      }
      set worst [expr {max($worst, $delay)}]
      if {$delay > $budget} {
        lappend over $hop
      }
    }
    utl::info FLW 963 [format "ring hops, round %d: %d over %.1f ps, the longest %.1f ps" \
      $round [llength $over] $budget $worst]
    if {[llength $over] == 0 || $round == $rounds} {
      return [llength $over]
    }
    set resized 0
    foreach hop $over {
      foreach inst [lindex $hop 2] {
        set master [get_property $inst ref_name]
        set index [lsearch -exact $sizes $master]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
          replace_cell [get_name $inst] [lindex $sizes [expr {$index + 1}]]
          incr resized
        } elseif {$index < 0} {
          replace_cell [get_name $inst] [lindex $sizes 0]
          incr resized
        }
      }
    }
    if {$resized == 0} {
      return [llength $over]
    }
    estimate_parasitics -global_routing
  }
}
