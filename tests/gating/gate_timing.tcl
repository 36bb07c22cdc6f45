set corner $::env(GATING_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
set gate_count $::env(GATING_GATES)

# libraries of the corner
foreach vt {R L SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner_tag}_nldm_*.lib*] 0]
  }
}
foreach memory {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x28} {
  read_liberty $lib_dir/$memory.lib
}

# routed slice and the functional constraints behind the tree
read_verilog $::env(GATING_NETLIST)
link_design policer_slice
if {[info exists ::env(GATING_SPEF)] && $::env(GATING_SPEF) ne ""} {
  read_spef $::env(GATING_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(GATING_SDC)
set_propagated_clock [all_clocks]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# walk a net back through buffers and inverters to the cell or port that drives it
proc source_of {pin} {
  set inversions 0
  set buffers 0
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list none "" $buffers $inversions]
    }
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return [list port [get_full_name $port] $buffers $inversions]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [list none "" $buffers $inversions]
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB)} $master]} {
      incr buffers
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr buffers
      incr inversions
    } else {
      return [list cell [get_full_name $cell] $buffers $inversions $master]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# The gates of the SRAM clock pins, one for each pin. Those of the map's
# copies lie in u_parent_map.g_sram, while the map's flop banks at 512
# children have gates of their own that drive no macro.
set gates {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string match ICG* [get_property $cell ref_name]]
      && ([string match u_memory.* $name] || [string match u_parent_map.g_sram.* $name])} {
    lappend gates $cell
  }
}
if {[llength $gates] != $gate_count} {
  fail "[llength $gates] SRAM clock gates in the netlist, expected $gate_count"
}

set macro_pins {}
foreach cell [get_cells *] {
  if {[string match fake* [get_property $cell ref_name]]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[regexp {/(clk|rclk|wclk)$} [get_full_name $pin]]} {
        lappend macro_pins $pin
      }
    }
  }
}
if {[llength $macro_pins] != $gate_count} {
  fail "[llength $macro_pins] SRAM clock pins, expected $gate_count"
}

# every clock pin is driven by the gate of its own bank and port
set gate_of_pin {
  clk u_gate.u_gate
  rclk u_read_gate.u_gate
  wclk u_write_gate.u_gate
}
set driven {}
foreach pin $macro_pins {
  set name [get_full_name $pin]
  regexp {^(.*)\.u_macro/(\w+)$} $name -> bank port
  set expected "$bank.[dict get $gate_of_pin $port]"
  lassign [source_of $pin] kind source buffers inversions
  if {$kind ne "cell" || $source ne $expected || $inversions % 2} {
    fail "$name is driven by [string trim "$kind $source"] through $buffers buffers and $inversions inversions, expected $expected"
  }
  lappend driven $source
}
if {[llength [lsort -unique $driven]] != [llength $driven]} {
  fail "a gate drives more than one SRAM clock pin"
}

# test enable from the scan_en port, and the enable's setup and hold at the gate
set worst_setup 1e9
set worst_hold 1e9
foreach gate $gates {
  set name [get_full_name $gate]
  lassign [source_of [get_pins $name/SE]] kind source buffers inversions
  if {$kind ne "port" || $source ne "scan_en" || $inversions % 2} {
    fail "$name/SE is not driven by scan_en through buffers ([string trim "$kind $source"])"
  }

  set line [format "%-8s gate %-52s %-20s" $corner $name [get_property $gate ref_name]]
  foreach check $::env(GATING_CHECKS) {
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths -to [get_pins $name/ENA] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "$name/ENA has no $check check"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack eq "" || ![string is double $slack]} {
      fail "$name/ENA $check check has no slack"
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    append line [format " %s %7.1f ps from %s" $check $slack $start]
    if {$check eq "setup"} {
      set worst_setup [expr {min($worst_setup, $slack)}]
    } else {
      set worst_hold [expr {min($worst_hold, $slack)}]
    }
    if {$slack < 0} {
      fail "$name/ENA $check slack $slack ps at $corner"
    }
  }
  puts $line
}

foreach check $::env(GATING_CHECKS) {
  set worst [dict get [list setup $worst_setup hold $worst_hold] $check]
  puts [format "%-8s gates %4d  worst %s slack at an enable %7.1f ps" $corner [llength $gates] $check $worst]
}
foreach check $::env(GATING_CHECKS) {
  set delay [dict get {setup max hold min} $check]
  foreach gate [lrange $gates 0 0] {
    report_checks -to [get_pins [get_full_name $gate]/ENA] -path_delay $delay -format full_clock_expanded -digits 1
  }
}

if {$failures} {
  puts "FAIL $failures gating checks at $corner"
  exit 1
}
puts "PASS SRAM clock gates at $corner"
exit 0
