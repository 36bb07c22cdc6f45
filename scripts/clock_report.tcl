set corner $::env(CLOCK_CORNER)
set level $::env(CLOCK_DESIGN)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# libraries of the corner
foreach vt {R L SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner_tag}_nldm_*.lib*] 0]
  }
}
foreach memory {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x28} {
  read_liberty $lib_dir/$memory.lib
}

# routed netlist, parasitics and the committed constraints behind the tree
read_verilog $::env(CLOCK_NETLIST)
link_design $level
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# walk the tree from the clock port through buffers, inverters and gates
set registers {}
set macros {}
set tree_pins {}
set nets [get_nets clk]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lappend tree_pins $pin
      set cell [get_cells -of_objects $pin]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      set master [get_property $cell ref_name]
      if {[string match fake* $master]} {
        lappend macros $pin
      } elseif {[get_property $pin is_register_clock]} {
        lappend registers $pin
      } elseif {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
        foreach output $outputs {
          lappend tree_pins $output
          lappend next {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  set nets $next
}

proc spread {pins} {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

lassign [spread $registers] low mean high skew
puts [format "%-8s registers %5d  insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
  $corner [llength $registers] $low $high $mean $skew]
lassign [spread $registers] register_low register_mean register_high register_skew
if {[llength $macros]} {
  lassign [spread $macros] low mean high skew
  puts [format "%-8s macros    %5d  insertion %6.1f to %6.1f ps, mean %6.1f" \
    $corner [llength $macros] $low $high $mean]
}

# Every macro clock pin sits behind a gate of its own. Its arrival is held to
# the mean register arrival, and its slew to the clock limit.
set macro_failures 0
set offsets {}
set slews {}
if {[info exists ::env(CLOCK_MACRO_OFFSET)]} {
  set offset_limit $::env(CLOCK_MACRO_OFFSET)
  if {[llength $macros] != $::env(CLOCK_MACRO_PINS)} {
    puts "FAIL [llength $macros] macro clock pins in the tree, expected $::env(CLOCK_MACRO_PINS)"
    exit 1
  }
  foreach pin $macros {
    set arrival [get_property $pin arrival_max_rise]
    set offset [expr {$arrival - $register_mean}]
    set slew [get_property $pin slew_max]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    puts [format "%-8s macro pin %-50s from %-6s arrival %6.1f ps, offset %+6.1f ps, slew %5.1f ps" \
      $corner [get_full_name $pin] [string range [get_property $driver ref_name] 0 5] $arrival $offset $slew]
    if {abs($offset) > $offset_limit || $slew > $::env(CLOCK_SLEW_LIMIT)} {
      incr macro_failures
    }
    lappend offsets $offset
    lappend slews $slew
  }
  puts [format "%-8s macro pins %4d  offset %+6.1f to %+6.1f ps from the register mean, worst slew %5.1f ps" \
    $corner [llength $macros] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [tcl::mathfunc::max {*}$slews]]
}

# slew at every pin of the tree, and at the register pins alone
set worst_pin ""
set worst 0.0
set worst_sink 0.0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {[get_property $pin is_register_clock] && $slew > $worst_sink} {
    set worst_sink $slew
  }
}
puts [format "%-8s slew      %5d pins, worst %5.1f ps at %s, worst at a clock pin %5.1f ps" \
  $corner [llength $tree_pins] $worst $worst_pin $worst_sink]

set failed 0
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $worst > $::env(CLOCK_SLEW_LIMIT)} {
  puts "FAIL clock slew $worst ps over $::env(CLOCK_SLEW_LIMIT) ps at $corner"
  set failed 1
}
if {$macro_failures} {
  puts "FAIL $macro_failures macro clock pins more than $offset_limit ps from the mean register arrival or over the slew limit at $corner"
  set failed 1
}
exit $failed
