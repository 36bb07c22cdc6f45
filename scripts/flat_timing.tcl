set corner $::env(FLAT_CORNER)
set failures 0

# libraries of the corner, SRAMs last
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# both levels, linked flat
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design policer_top

# the top's parasitics, then each slice's at its instance
if {[file exists $::env(FLAT_TOP_SPEF)]} {
  read_spef $::env(FLAT_TOP_SPEF)
} else {
  puts "FAIL parasitics: no top SPEF at $::env(FLAT_TOP_SPEF)"
  incr failures
}
foreach slice [get_cells -filter "ref_name == policer_slice" u_slice*] {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# the top's constraints of the mode; clocks propagate through both trees, and
# the port budgets count from the mean register arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints derate each slice by 10% because its abstract counts as
# a typical view. Here the slices' own cells are timed from their corner's
# Liberty, so they take the specification's 5% again, and only their SRAMs,
# which have a typical view alone, keep 10% as the slice constraints give it.
set slices [get_cells -filter "ref_name == policer_slice" u_slice*]
set_timing_derate -early -cell_delay 0.95 $slices
set_timing_derate -late -cell_delay 1.05 $slices
set srams [get_cells -hierarchical -filter "ref_name =~ fake*" *]
if {[llength $srams] != $::env(FLAT_SRAMS)} {
  puts "FAIL srams: [llength $srams] SRAM instances found, $::env(FLAT_SRAMS) expected"
  incr failures
}
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# unannotated nets would be timed as ideal wires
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
  puts "FAIL annotation: report not understood"
  incr failures
} else {
  set missing 0
  set open 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {[open_output $name]} {
      incr open
    } else {
      incr missing
    }
  }
  puts "annotation: $unannotated unannotated drivers, $open of them open outputs"
  if {$missing > 0} {
    puts "FAIL annotation: $missing drivers without parasitics"
    incr failures
  }
}

# clock insertion and skew over every register and macro of both levels
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] == 0} {
  puts "FAIL clock_arrivals: no register clock pin has an arrival"
  incr failures
} else {
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set skew [expr {$latest - $earliest}]
  set insertion_limit $::env(FLAT_MAX_INSERTION)
  set skew_limit $::env(FLAT_MAX_SKEW)
  set verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
  puts [format "%s clock_insertion_%s: %.1f ps at most, %.1f ps at least, over %d clock pins (limit %s)" \
    $verdict $corner $latest $earliest [llength $arrivals] $insertion_limit]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts [format "%s clock_skew_%s: %.1f ps (limit %s)" $verdict $corner $skew $skew_limit]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# slack of the corner
foreach check $::env(FLAT_CHECKS) {
  if {$check eq "setup"} {
    set slack [worst_slack -max]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
  } else {
    set slack [worst_slack -min]
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
  }
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  puts [format "%s flat_%s_%s: worst slack %.1f ps" $verdict $check $corner $slack]
  if {$slack < 0} {
    incr failures
  }
}

# named paths: a ring hop between the two halves of the tree, the hop across
# the keep-out, and the descriptor inputs of the slices beside the keep-out
set named {
  ring_hop_slice3_to_slice5 {u_slice3/ring_out_* u_slice5/ring_in_*}
  ring_hop_slice1_to_slice3 {u_slice1/ring_out_* u_slice3/ring_in_*}
  descriptor_into_slice1 {u_slice1/desc_*}
  descriptor_into_slice3 {u_slice3/desc_*}
}
foreach {name pins} $named {
  set through {}
  foreach pattern $pins {
    set found [get_pins -quiet $pattern]
    if {[llength $found] == 0} {
      puts "FAIL named_$name: no pin matches $pattern"
      incr failures
    }
    lappend through -through $found
  }
  foreach check $::env(FLAT_CHECKS) {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -path_delay $delay {*}$through]
    if {[llength $paths] == 0} {
      puts "FAIL named_${name}_$check: no path"
      incr failures
      continue
    }
    puts [format "path %s %s_%s: slack %.1f ps" $name $check $corner [get_property [lindex $paths 0] slack]]
    report_checks -path_delay $delay {*}$through -format full_clock_expanded -digits 1
  }
}

if {$failures} {
  exit 1
}
