# A net that lost its port to a scan chain still has the port's name, and a
# netlist written from the layout would join it to the port again. It is
# renamed.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && $net ne [$port getNet]} {
    $net rename "[string map {\[ _ \] _} [$port getName]]_inner"
    utl::info FLW 932 "renamed net [$port getName] to [$net getName]"
  }
}

# Every switching output gets a buffer of its own. A scan chain is stitched
# after the ports were buffered and can end on a flop whose output also feeds
# logic, which would then reach the port directly.
set port_buffer $::env(PORT_BUFFER_CELL)
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  set masters [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]
  if {[llength $iterms] == 1 && [regexp {^(BUF|TIE)} [lindex $masters 0]]} {
    continue
  }
  insert_buffer -load_pins [get_ports [$port getName]] -buffer_cell $port_buffer \
    -buffer_name port_buffer -net_name port_net
  utl::info FLW 931 "buffered output [$port getName]"
}
