set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set level $::env(MIX_DESIGN)

# slow libraries, for the cell areas
foreach vt {R L SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*] 0]
  }
}
foreach memory {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x28} {
  read_liberty $lib_dir/$memory.lib
}
# hardened blocks of the level, by their own views
if {[info exists ::env(MIX_BLOCK_LIBS)]} {
  foreach lib $::env(MIX_BLOCK_LIBS) {
    read_liberty $lib
  }
}
read_verilog $::env(MIX_NETLIST)
link_design $level

# standard cells by threshold, and the buffers that hold repair added
set cells 0
set area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fake* $master] || $master eq "policer_slice"} {
    continue
  }
  set cell_area [get_property [get_lib_cells */$master] area]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[string match hold* [get_name $cell]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}

puts [format "cells %d, area %.1f um2" $cells $area]
puts [format "slvt cells %d, %.1f%% of cells (limit 25%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "hold buffers %d, %.1f um2, %.1f%% of cell area (limit 10%%)" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]

set failed 0
if {$slvt > 0.25 * $cells} {
  puts "FAIL slvt share"
  set failed 1
}
if {$hold_area >= 0.10 * $area} {
  puts "FAIL hold buffer share"
  set failed 1
}
exit $failed
