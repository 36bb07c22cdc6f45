source $::env(SPARE_CELLS_TCL)
source $::env(SCAN_STITCH_TCL)

# Every port that switches meets a buffer of its own. The stitch joins each
# scan_out port straight to the last flop of its chain, and the repair after
# the tree took the input buffer of cfg_out_ready out on the first layout of
# this die, so a port without one gets it here. The port nets are then
# dont_touch, which keeps each buffer through every later repair while the
# buffer itself can still be sized.
set block [ord::get_db_block]
set port_buffer $::env(PORT_BUFFER_CELL)
set added {}
set held {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  set name [$port getName]
  if {$net eq "NULL" || $name eq "clk" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[$port getIoType] eq "OUTPUT"} {
    set buffered [expr {[llength $masters] == 1 && [regexp {^(BUF|TIE)} [lindex $masters 0]]}]
    if {!$buffered} {
      insert_buffer -load_pins [get_ports $name] -buffer_cell $port_buffer \
        -buffer_name port_buffer -net_name port_net
      lappend added $name
    }
  } else {
    set buffered [expr {[llength $masters] > 0 && [llength [lsearch -all -inline -not -regexp $masters {^BUF}]] == 0}]
    if {!$buffered} {
      insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $port_buffer \
        -buffer_name port_buffer -net_name port_net
      lappend added $name
    }
  }
  lappend held [get_nets -of_objects [get_ports $name]]
}
set_dont_touch $held
utl::info FLW 948 "[llength $added] ports buffered ([join $added {, }]), [llength $held] port nets held"
