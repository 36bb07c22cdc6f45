# Routes the nets of a metal-only change in a scratch session. Every other
# net is turned into special wiring with its own shapes, so that the router
# takes it as fixed metal and cannot move it, as its incremental mode moves
# neighbouring wires and clock trunks.

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF_IN)
set block [ord::get_db_block]

set changed [dict create]
set list [open $::env(METAL_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  dict set changed $name 1
}
close $list
if {[dict size $changed] == 0} {
  utl::error FLW 960 "metal-only route: the list of changed nets is empty"
}

# held nets as special wiring
set held 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name]} {
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 961 "metal-only route: changed net $name still has wires"
    }
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  set shape [odb::dbShape]
  while {[$itr next $shape]} {
    incr shapes
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
utl::info FLW 962 "metal-only route: $held nets held as special wiring with $shapes shapes, [dict size $changed] nets to route"

foreach name [dict keys $changed] {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 963 "metal-only route: no net $name in the patched layout"
  }
}

# the base's routing layers and the router's settings
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(METAL_DRC_REPORT) -verbose 1

set open 0
dict for {name _} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    utl::warn FLW 964 "metal-only route: $name has no wires"
    incr open
  }
}
set markers 0
if {[file exists $::env(METAL_DRC_REPORT)]} {
  set report [open $::env(METAL_DRC_REPORT)]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$open > 0 || $markers > 0} {
  utl::error FLW 965 "metal-only route: $markers router markers and $open nets without wires are left"
}

write_def $::env(METAL_DEF_OUT)
