set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

set west {}
set east {}
set north {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {[regexp {^(desc|verdict)(\d)_} $name -> kind pipe]} {
    if {$pipe < 4} {
      lappend west $name
    } else {
      lappend east $name
    }
  } else {
    lappend north $name
  }
}

# pipes at the central channel, configuration, clock and scan at the middle of the north edge
set_io_pin_constraint -pin_names $west -region left:[expr {$middle_y - 40}]-[expr {$middle_y + 40}]
set_io_pin_constraint -pin_names $east -region right:[expr {$middle_y - 40}]-[expr {$middle_y + 40}]
set_io_pin_constraint -pin_names clk -region top:[expr {$middle_x - 1}]-[expr {$middle_x + 1}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not $north clk] \
  -region top:[expr {$middle_x - 40}]-[expr {$middle_x + 40}]
