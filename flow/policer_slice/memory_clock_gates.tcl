set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]

# Each macro clock pin has a clock gate of its own. The synthesized gate is
# the smallest, which cannot drive the pin, so it gets the strong gate.
set gate_master_name ICGx8DC_ASAP7_75t_L
set gate_master [[ord::get_db] findMaster $gate_master_name]
if {$gate_master eq "NULL"} {
  utl::error FLW 941 "no master $gate_master_name"
}

set gates {}
foreach macro [$block getInsts] {
  if {![string match fake* [[$macro getMaster] getName]]} {
    continue
  }
  foreach pin [$macro getITerms] {
    if {[[$pin getMTerm] getSigType] ne "CLOCK" && ![regexp {clk$} [[$pin getMTerm] getName]]} {
      continue
    }
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
      utl::error FLW 942 "[$macro getName]/[[$pin getMTerm] getName] is not driven by a clock gate of its own"
    }
    lappend gates [list $driver $macro $pin]
  }
}
utl::info FLW 943 "[llength $gates] macro clock pins with a gate each"

# Each gate goes to the row nearest its pin, beside the macro edge that holds
# the pin and clear of the macro halo, so that its output wire stays short.
set halo [expr {round(2.2 * $dbu)}]
foreach entry $gates {
  lassign $entry gate macro pin
  $gate swapMaster $gate_master

  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set macro_box [$macro getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + $halo}]
  } else {
    set x [expr {[$macro_box xMin] - $halo - [$gate_master getWidth]}]
  }
  set x [expr {max([$core xMin], min([$core xMax] - [$gate_master getWidth], $x))}]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
  set y [expr {[$core yMin] + round(($pin_y - [$core yMin]) / double($row_height)) * $row_height}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

detailed_placement
check_placement -verbose

foreach entry $gates {
  lassign $entry gate macro pin
  set gate_box [$gate getBBox]
  set pin_box [$pin getBBox]
  set distance [expr {(abs([$gate_box xMin] - [$pin_box xMin]) + abs([$gate_box yMin] - [$pin_box yMin])) / double($dbu)}]
  utl::info FLW 944 [format "%s at %.1f um from %s/%s" [$gate getName] $distance [$macro getName] [[$pin getMTerm] getName]]
}
