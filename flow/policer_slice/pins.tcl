set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# every signal pin on the north edge, the clock at its middle
set other_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_name $port] ne "clk"} {
    lappend other_ports [get_name $port]
  }
}

set_io_pin_constraint -pin_names clk \
  -region top:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]
set_io_pin_constraint -pin_names $other_ports -region top:*
