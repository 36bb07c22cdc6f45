# worst setup paths of a placed or routed database at SS, grouped by class
# (the start and end registers with their bit indices taken off)
set results $::env(PATHS_RESULTS)
set stage $::env(PATHS_STAGE)
set limit [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20000}]
set slack_max [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 0}]

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $results/$stage.odb
read_sdc $results/$stage.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(PATHS_WIRE_RC)] && $::env(PATHS_WIRE_RC) ne ""} {
  source $::env(PATHS_WIRE_RC)
}
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}

proc path_class {pin} {
  set name [regsub {/[A-Za-z0-9]+$} $pin ""]
  set name [regsub -all {\$_[A-Za-z0-9_]+} $name ""]
  set name [regsub -all {\[[0-9]+\]} $name {[]}]
  set name [regsub -all {_[0-9]+_$} $name {_*_}]
  return $name
}

set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $slack_max]
array set worst {}
array set count {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[path_class $start] -> [path_class $end]"
  incr count($key)
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
  }
}
report_worst_slack -max -digits 1
report_tns -digits 1
puts "endpoints under $slack_max ps: [llength $paths]"
set rows {}
foreach key [array names worst] {
  lappend rows [list $worst($key) $count($key) $key]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 59] {
  puts [format "%8.1f %6d  %s" {*}$row]
}
