set results $::env(CHECK_RESULTS)
set failures 0

proc report {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# views and database
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $results/3_place.odb
set block [ord::get_db_block]

# constraints, whose unmatched objects the caller finds in this log
read_sdc $results/3_place.sdc

# unconstrained endpoints, unclocked registers, loops and the like
sta::redirect_string_begin
check_setup -verbose
set setup_findings [string trim [sta::redirect_string_end]]
report check_setup [expr {$setup_findings eq ""}] \
  [expr {$setup_findings eq "" ? "clean" : [join [lrange [split $setup_findings "\n"] 0 9] " | "]}]

# macros inside the core, on the grid, apart
set core [$block getCoreArea]
set bad {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] not fixed"
  }
  foreach other $boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps [lindex $other 4]"
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
report macros_legal [expr {[llength $boxes] > 0 && [llength $bad] == 0}] \
  "[llength $boxes] macros[expr {[llength $bad] ? ": [join $bad {; }]" : ""}]"

# every supply pin on a supply net
set floating 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr floating
    }
  }
}
report supplies_connected [expr {$floating == 0}] "$floating supply pins on no net"

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  report grid_$net $ok "check_power_grid on $net"
}

if {$failures} {
  puts "placed checks: $failures failed"
  exit 1
}
puts "placed checks: all passed"
