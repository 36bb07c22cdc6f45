# Rising-edge arrival at a pin, midway between the early and late derated
# times, so that the 5% derates cancel.
proc rise_arrival {pin scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread_of {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc numbers {text} {
  lmap value [split $text ,] {string trim $value}
}

proc interpolate {index values x} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 1}]
  for {set k 0} {$k < $last - 1 && $x > [lindex $index $k+1]} {incr k} {}
  set x0 [lindex $index $k]
  set x1 [lindex $index $k+1]
  set y0 [lindex $values $k]
  set y1 [lindex $values $k+1]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}
}

# Clock pin to register latency of the slice at a given slew on its clk pin,
# midway between the min and max clock tree paths of its timing view. A view
# of the placed slice has no tree and gives 0, and then the planned figure is
# returned, with 0 as the second item.
proc slice_tree_latency {lib_files slew planned} {
  foreach file $lib_files {
    if {[file extension $file] eq ".gz"} {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set times {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind OPEN {\x7b}] \
        {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) OPEN\s*values\("([^"]+)"\)}]
      if {![regexp $pattern $text -> template values]} {
        continue
      }
      set index 0
      if {$template ne "scalar"} {
        set pattern [string map [list NAME $template OPEN {\x7b} CLOSE {\x7d}] \
          {lu_table_template\(NAME\) OPEN[^CLOSE]*index_1\("([^"]+)"\)}]
        regexp $pattern $text -> index
      }
      lappend times [interpolate [numbers $index] [numbers $values] $slew]
    }
    if {[llength $times] == 2 && [mean_of $times] > 0} {
      return [list [mean_of $times] 1]
    }
  }
  return [list $planned 0]
}

proc top_register_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}
