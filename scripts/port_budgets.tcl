set side $::env(BUDGET_SIDE)
set mode $::env(BUDGET_MODE)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  exit [expr {$::failures ? 1 : 0}]
}

# Slice port groups of each mode, with the direction of their pins and the
# share of the period outside the slice. The ring's hop takes 360 ps inside
# for the inputs and 520 ps outside for the outputs at 800 ps, and 380 ps
# inside and 580 ps outside at the derivative's 889 ps.
set ring_in_share $::env(BUDGET_RING_IN_PCT)
set ring_out_share $::env(BUDGET_RING_OUT_PCT)
set groups(func) [subst {
  descriptor_in input {desc_valid desc_child* desc_length* desc_color*} 60
  ready_verdict_out output {desc_ready verdict_*} 60
  ring_in input {ring_in_*} $ring_in_share
  ring_out output {ring_out_*} $ring_out_share
  time_base input {time_now*} 60
  reset input {rst_n} 60
  slice_id input {slice_id*} 60
  init_done output {init_done} 60
}]
set groups(shift) {
  scan_in input {scan_in*} 60
  scan_out output {scan_out*} 60
}
if {![info exists groups($mode)]} {
  fail "mode: no port groups for mode $mode"
  finish
}

set inputs [list BUDGET_SLICE_NETLIST BUDGET_SLICE_SPEF BUDGET_SDC]
if {$side eq "outside"} {
  lappend inputs BUDGET_TOP_NETLIST BUDGET_TOP_SPEF
}
foreach variable $inputs {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail "input: $variable does not name a readable file"
  }
}
if {$failures} {
  finish
}

# libraries of the corner, SRAMs last
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}

# the slice alone, or both levels linked flat with each slice's own parasitics
if {[catch {
  read_verilog $::env(BUDGET_SLICE_NETLIST)
  if {$side eq "inside"} {
    link_design policer_slice
    read_spef $::env(BUDGET_SLICE_SPEF)
  } else {
    read_verilog $::env(BUDGET_TOP_NETLIST)
    link_design policer_top
    read_spef $::env(BUDGET_TOP_SPEF)
    foreach slice [get_cells -filter "ref_name == policer_slice" u_slice*] {
      read_spef -path [get_full_name $slice] $::env(BUDGET_SLICE_SPEF)
    }
  }
} message]} {
  fail "read: $message"
  finish
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(BUDGET_SDC)} message]} {
  fail "constraints: $message"
  finish
}
set_propagated_clock [all_clocks]

# The top's constraints derate each slice by 10% as an abstract with a typical
# view. The slices are timed here from their own cells, which take 5% again,
# while their SRAMs keep the 10% of the slice constraints.
if {$side eq "outside"} {
  set slices [get_cells -filter "ref_name == policer_slice" u_slice*]
  set_timing_derate -early -cell_delay 0.95 $slices
  set_timing_derate -late -cell_delay 1.05 $slices
  set srams [get_cells -hierarchical -filter "ref_name =~ fake*" *]
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# A spare cell's open output drives no net, and an SRAM output bit that
# nothing reads (bits 63:56 of a parent map word) drives a net without loads,
# so neither has anything to annotate.
proc open_output {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return 1
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net]
  return [expr {[llength $loads] == 0 && [llength $ports] == 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "annotation: report not understood"
} else {
  set missing 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {![open_output $name]} {
      incr missing
    }
  }
  if {$missing > 0} {
    fail "annotation: $missing drivers without parasitics"
  }
}

set clocks [get_clocks clk]
if {[llength $clocks] != 1} {
  fail "clock: no clock clk in $::env(BUDGET_SDC)"
  finish
}
set period [get_property $clocks period]

# worst late arrival and earliest late required time over both edges, or
# nothing where no constrained path reaches the pin
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc latest_arrival {pin} {
  set latest ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {[finite $arrival] && [finite $slack] && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

proc earliest_required {pin} {
  set earliest ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {[finite $arrival] && [finite $slack]} {
      set required [expr {$arrival + $slack}]
      if {$earliest eq "" || $required < $earliest} {
        set earliest $required
      }
    }
  }
  return $earliest
}

# Budgets count from the mean clock arrival at the slice's registers. The late
# arrival is taken, as setup times the reference pin of the slice constraints.
proc mean_arrival {prefix} {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$prefix ne "" && ![string match $prefix/* $name]} {
      continue
    }
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[finite $arrival]} {
      lappend times $arrival
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

if {$side eq "inside"} {
  set instances {""}
} else {
  set instances [lsort -dictionary [lmap slice [get_cells -filter "ref_name == policer_slice" u_slice*] {get_full_name $slice}]]
  if {[llength $instances] != 8} {
    fail "slices: [llength $instances] slice instances found, 8 expected"
  }
}
foreach instance $instances {
  set measured [mean_arrival $instance]
  if {$measured eq ""} {
    fail "clock: no register clock pin of [expr {$instance eq "" ? "the slice" : $instance}] has an arrival"
    continue
  }
  lassign $measured mean count
  set means($instance) $mean
  puts [format "mean clock arrival %s: %.1f ps over %d registers" \
    [expr {$instance eq "" ? "policer_slice" : $instance}] $mean $count]
}
if {$failures} {
  finish
}

# leaf pins on the inside and the outside of a slice pin in the flat netlist
proc leaf_pins {instance slice_pin} {
  set inner {}
  set outer {}
  set pins [$slice_pin connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf]} {
      continue
    }
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend inner $pin
    } else {
      lappend outer $pin
    }
  }
  $pins finish
  return [list $inner $outer]
}

proc leaves_that {test pins} {
  set kept {}
  foreach pin $pins {
    if {[$pin $test]} {
      lappend kept $pin
    }
  }
  return $kept
}

# An input charges the setup, uncertainty and clock offset of its first
# register to the inside, and an output those of the capturing register to the
# outside, so that each path across the pin counts them once.
foreach {group direction patterns outside_pct} $groups($mode) {
  set outside_budget [expr {round($period * $outside_pct / 100.0)}]
  set inside_budget [expr {$period - $outside_budget}]
  set worst ""
  set worst_pin ""
  set total 0
  set tied 0
  set unloaded 0
  set untimed {}
  foreach instance $instances {
    if {$instance eq ""} {
      set pins [get_ports -quiet $patterns]
    } else {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $instance/ $pattern}]]
    }
    set mean $means($instance)
    foreach pin $pins {
      if {[get_property $pin direction] ne $direction} {
        continue
      }
      incr total
      set figures {}
      if {$instance eq "" && $direction eq "input"} {
        set required [earliest_required $pin]
        if {$required ne ""} {
          lappend figures [expr {$period + $mean - $required}]
        }
      } elseif {$instance eq ""} {
        set arrival [latest_arrival $pin]
        if {$arrival ne ""} {
          lappend figures [expr {$arrival - $mean}]
        }
      } else {
        lassign [leaf_pins $instance $pin] inner outer
        set drivers [leaves_that is_driver $outer]
        if {$direction eq "input"} {
          if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            incr tied
            continue
          }
          foreach leaf [leaves_that is_load $inner] {
            set arrival [latest_arrival $leaf]
            if {$arrival ne ""} {
              lappend figures [expr {$arrival - $mean}]
            }
          }
        } else {
          if {![llength [leaves_that is_load $outer]]} {
            incr unloaded
            continue
          }
          foreach leaf [leaves_that is_driver $inner] {
            set required [earliest_required $leaf]
            if {$required ne ""} {
              lappend figures [expr {$period + $mean - $required}]
            }
          }
        }
      }
      if {![llength $figures]} {
        lappend untimed [get_full_name $pin]
        continue
      }
      set figure [tcl::mathfunc::max {*}$figures]
      if {$worst eq "" || $figure > $worst} {
        set worst $figure
        set worst_pin [get_full_name $pin]
      }
    }
  }

  set budget [expr {$side eq "inside" ? $inside_budget : $outside_budget}]
  set timed [expr {$total - $tied - $unloaded - [llength $untimed]}]
  set counts "$timed of $total pins timed, $tied tied to a constant, $unloaded without a load"
  if {$total == 0} {
    fail "$side $group: no $direction pin matches $patterns"
    continue
  }
  if {[llength $untimed]} {
    fail "$side $group: [llength $untimed] pins without a constrained path, [join [lrange $untimed 0 3] ", "]"
  }
  if {$timed == 0 && $tied == $total} {
    puts [format "PASS %s %s: budget %.1f ps, every pin tied to a constant (%d pins)" $side $group $budget $total]
  } elseif {$timed == 0} {
    fail "$side $group: budget $budget ps, no path found ($counts)"
  } else {
    set margin [expr {$budget - $worst}]
    set verdict [expr {$margin >= 0 ? "PASS" : "FAIL"}]
    if {$margin < 0} {
      incr failures
    }
    puts [format "%s %s %s: budget %.1f ps, reached %.1f ps, margin %.1f ps at %s (%s)" \
      $verdict $side $group $budget $worst $margin $worst_pin $counts]
  }
}

finish
