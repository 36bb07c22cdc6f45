set corner $::env(METAL_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
if {[llength $::env(METAL_CHECKS)] == 0} {
  puts "FAIL no checks named for $corner"
  exit 1
}

# libraries of the corner
foreach vt {R L SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner_tag}_nldm_*.lib*] 0]
  }
}
foreach memory {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x28} {
  read_liberty $lib_dir/$memory.lib
}

# routed slice with its parasitics, functional constraints behind the tree
read_verilog $::env(METAL_NETLIST)
link_design policer_slice
read_spef $::env(METAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
set_propagated_clock [all_clocks]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

set patched [expr {$::env(METAL_KIND) eq "eco"}]

# spare of each patch cell
set spare_of [dict create]
set table [open $::env(METAL_SPARES)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] patch_cell spare
  dict set spare_of $patch_cell $spare
}
close $table
foreach stage {3 4 5 6} {
  set key "s${stage}_yellow_drop\$_DFF_P_"
  if {!$patched} {
    set flop($stage) none
  } elseif {![dict exists $spare_of $key]} {
    fail "no spare flop for $key in $::env(METAL_SPARES)"
    set flop($stage) none
  } else {
    set flop($stage) [dict get $spare_of $key]
  }
}
set buffers {}
dict for {patch_cell spare} $spare_of {
  if {$patched && [string match buffer_* $patch_cell]} {
    lappend buffers $spare
  }
}

proc cells_on {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[lindex $cells end] ne $cell} {
      lappend cells $cell
    }
  }
  return $cells
}

# worst path of a group for each check; a group without a path fails
set worst [dict create]
proc group {name args} {
  global corner
  foreach check $::env(METAL_CHECKS) {
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "$name has no $check path"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack eq "" || ![string is double $slack]} {
      fail "$name $check path has no slack"
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%-6s %-5s %8.1f ps  %-26s %s -> %s" $corner $check $slack $name $start $end]
    puts "       through [join [cells_on $path] { }]"
    dict lappend ::worst $check $slack
    if {$slack < 0} {
      fail "$name $check slack $slack ps at $corner"
    }
  }
}

# the spare flops from S3 to S6, each link through one spare inverter
foreach {from to} {3 4 4 5 5 6} {
  if {$flop($from) eq "none" || $flop($to) eq "none"} {
    continue
  }
  group "link s$from-s$to" -from [get_pins $flop($from)/CLK] -to [get_pins $flop($to)/D]
  set paths [find_timing_paths -from [get_pins $flop($from)/CLK] -to [get_pins $flop($to)/D] -path_delay min]
  set cells [cells_on [lindex $paths 0]]
  set masters {}
  foreach cell $cells {
    lappend masters [get_property [get_cells $cell] ref_name]
  }
  if {[llength $cells] != 3 || ![string match spare_*_inv_* [lindex $cells 1]]} {
    fail "link s$from-s$to runs through $cells ($masters), not one spare inverter"
  }
}

# base nets into the patch through the spare buffers, and the patch into the action
if {$flop(3) ne "none"} {
  group "into s3" -to [get_pins $flop(3)/D]
}
foreach bit {0 1} {
  group "action $bit" -to [get_pins "u_meter.verdict_action\[$bit\]\$_DFF_P_/D"]
}
if {$flop(6) ne "none"} {
  group "from s6" -from [get_pins $flop(6)/CLK]
}
if {$patched && [llength $buffers] == 0} {
  fail "no spare buffer in $::env(METAL_SPARES)"
}
foreach buffer [lsort $buffers] {
  set source [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/A]] \
    -filter "direction == output"]]]
  group "buffer $buffer" -through [get_pins $buffer/Y]
  puts "       fed from $source"
}

# the whole slice for comparison
group "whole slice"

# base paths through the base pins that feed the patch, the patch's own
# endpoints left out, for comparison with the same run on the base
set map [open $::env(METAL_MAP)]
while {[gets $map line] >= 0} {
  lassign [split $line "\t"] port direction inst pin
  if {[string match "#*" $port] || $direction ne "in" || $pin eq "CLK" || $pin eq "D"} {
    continue
  }
  set name "[string map {[ \\[ ] \\]} $inst]/$pin"
  set tap [get_pins -quiet $name]
  if {$tap eq ""} {
    fail "no pin $inst/$pin"
    continue
  }
  foreach check $::env(METAL_CHECKS) {
    set delay [dict get {setup max hold min} $check]
    set found 0
    foreach path [find_timing_paths -through $tap -path_delay $delay -group_path_count 40 -endpoint_path_count 1 \
        -sort_by_slack] {
      set end [get_full_name [get_property $path endpoint]]
      if {[string match spare_* $end]} {
        continue
      }
      puts [format "%-6s %-5s %8.1f ps  tap %-44s -> %s" $corner $check [get_property $path slack] "$inst/$pin" $end]
      set found 1
      break
    }
    if {!$found} {
      puts [format "%-6s %-5s %8s     tap %-44s -> no base endpoint" $corner $check - "$inst/$pin"]
    }
  }
}
close $map

foreach check $::env(METAL_CHECKS) {
  if {$patched && [dict exists $worst $check]} {
    puts [format "%-6s worst %s slack of the named groups %7.1f ps" $corner $check \
      [tcl::mathfunc::min {*}[lrange [dict get $worst $check] 0 end-1]]]
  }
}
if {$failures} {
  puts "FAIL $failures timing checks at $corner"
  exit 1
}
puts "PASS spare paths at $corner"
exit 0
