read_db $::env(TREE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each net of the H-tree is drawn as straight legs from its driver to every
# load on M6 and M7, wide, and the roots of the top's trees with their delay
# chains narrow. The shapes stand for the topology only and exist in this
# picture alone.
proc draw {net horizontal vertical width} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    set bterm [lindex [$net getBTerms] 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  } else {
    set from [centre $driver]
  }
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  set half [expr {$width / 2}]
  foreach load $loads {
    lassign $from x0 y0
    lassign [centre $load] x1 y1
    odb::dbSBox_create $wire $horizontal [expr {min($x0, $x1) - $half}] [expr {$y0 - $half}] \
      [expr {max($x0, $x1) + $half}] [expr {$y0 + $half}] STRIPE
    odb::dbSBox_create $wire $vertical [expr {$x1 - $half}] [expr {min($y0, $y1) - $half}] \
      [expr {$x1 + $half}] [expr {max($y0, $y1) + $half}] STRIPE
  }
}

set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] == 0} {
    continue
  }
  if {[regexp {^clk(_htree_|_tap|$)} [$net getName]]} {
    draw $net $m6 $m7 1200
  } elseif {[regexp {^clk_(top|delay)_} [$net getName]]} {
    draw $net $m6 $m7 400
  }
}
write_def $::env(TREE_DEF)
