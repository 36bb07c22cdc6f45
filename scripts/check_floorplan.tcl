set design $::env(CHECK_DESIGN)
set results $::env(CHECK_RESULTS)
set config_file $::env(CHECK_CONFIG)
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

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

# flow settings as written in the design's config.mk
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

proc setting {name} {
  global settings
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  return ""
}

set database $results/3_place.odb
if {![file exists $database]} {
  report database 0 "$database is missing"
  finish
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# edge of the die that a port's pins lie on
proc port_edge {port} {
  global die
  set edges {}
  foreach bpin [$port getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] >= [$die yMax]} {
      lappend edges north
    } elseif {[$box yMin] <= [$die yMin]} {
      lappend edges south
    } elseif {[$box xMin] <= [$die xMin]} {
      lappend edges west
    } elseif {[$box xMax] >= [$die xMax]} {
      lappend edges east
    } else {
      lappend edges inside
    }
  }
  if {[llength $edges] == 0} {
    return unplaced
  }
  return [lindex [lsort -unique $edges] 0]
}

# side of a block that its signal pins face, in die coordinates
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return none
  }
  set dx [expr {$x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) * [$box dy] > abs($dy) * [$box dx]} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# routing layers
set top_layer [setting MAX_ROUTING_LAYER]
set wanted_layer [expr {$design eq "policer_top" ? "M7" : "M5"}]
report routing_layers [expr {$top_layer eq $wanted_layer && [setting MIN_ROUTING_LAYER] eq "M2"}] \
  "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER], MAX_ROUTING_LAYER $top_layer, wanted M2 to $wanted_layer"

set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend grid_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
if {$design eq "policer_top"} {
  set ok [expr {"M8" in $grid_layers && "M9" in $grid_layers}]
  report grid_layers $ok "supply wires on [join $grid_layers {, }], straps wanted on M8 and M9"
} else {
  set ok [expr {[llength $grid_layers] > 0}]
  foreach layer $grid_layers {
    if {$layer ni {M1 M2 M3 M4 M5}} {
      set ok 0
    }
  }
  report grid_layers $ok "supply wires on [join $grid_layers {, }], wanted within M1 to M5"
}

# utilization, with scan flops counted as the flops that they replaced
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[is_physical $master]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^SDF([HL])x([1-4])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set plain [expr {$drive == 4 ? "DFF${edge}Qx4_ASAP7_75t_$vt" : "DFF${edge}QNx${drive}_ASAP7_75t_$vt"}]
    set twin [$db findMaster $plain]
    if {$twin ne "NULL"} {
      set scan_growth [expr {$scan_growth + $area - [microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set before_scan [expr {100.0 * ($cell_area - $scan_growth + $macro_area) / $core_area}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$design eq "policer_top"} {
  report utilization [expr {$placed < 70.0}] [format "%.1f%% of the core after placement" $placed]
} else {
  set outline [list [setting DIE_AREA] [setting CORE_AREA]]
  report outline_setting [expr {$outline eq {{0 0 97.586 169.000} {0.54 0.54 97.038 168.210}}}] \
    "DIE_AREA [lindex $outline 0], CORE_AREA [lindex $outline 1], wanted the outline of the release 1.4 RTL freeze"
  report utilization [expr {abs($before_scan - 52.0) <= 4.0}] \
    [format "%.1f%% before scan (wanted 48 to 56), %.1f%% placed" $before_scan $placed]
}

# macros inside the core, apart, and with their pins towards the middle
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set bad_placement {}
set bad_orientation {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]
      || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    lappend bad_placement [$inst getName]
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      lappend bad_placement [$inst getName]
    }
  }
  set side [pin_side $inst]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$design eq "policer_top"} {
    # slice pins face the central channel
    set wanted [expr {$centre_y > $core_middle_y ? "south" : "north"}]
  } elseif {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    # the two parent configuration banks stand back to back
    set wanted [expr {$centre_x < $core_middle_x ? "west" : "east"}]
  } else {
    set wanted [expr {$centre_x < $core_middle_x ? "east" : "west"}]
  }
  if {$side ne $wanted} {
    lappend bad_orientation "[$inst getName] [$inst getOrient] faces $side"
  }
}
report macro_placement [expr {[llength $macros] > 0 && [llength $bad_placement] == 0}] \
  "[llength $macros] blocks placed, fixed, inside the die and apart[expr {[llength $bad_placement] ? ", not: [lsort -unique $bad_placement]" : ""}]"
report macro_orientation [expr {[llength $bad_orientation] == 0}] \
  "pins towards the middle[expr {[llength $bad_orientation] ? ", not: [join $bad_orientation {; }]" : ""}]"

# pin sides
set wrong_pins {}
set pin_count 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set edge [port_edge $port]
  incr pin_count
  if {$design ne "policer_top"} {
    set wanted north
  } elseif {[regexp {^(desc|verdict)(\d)_} $name -> kind pipe]} {
    set wanted [expr {$pipe < 4 ? "west" : "east"}]
  } else {
    set wanted north
  }
  if {$edge ne $wanted} {
    lappend wrong_pins "$name on $edge"
  }
}
report pin_sides [expr {$pin_count > 0 && [llength $wrong_pins] == 0}] \
  "$pin_count signal pins[expr {[llength $wrong_pins] ? ", misplaced: [lrange $wrong_pins 0 9]" : " on their edges"}]"

if {$design eq "policer_top"} {
  # north pins near the middle of the edge
  set far {}
  foreach port [$block getBTerms] {
    if {[port_edge $port] ne "north"} {
      continue
    }
    foreach bpin [$port getBPins] {
      set x [microns [expr {([[$bpin getBBox] xMin] - [$die xMin])}]]
      if {$x < 0.3 * $die_width || $x > 0.7 * $die_width} {
        lappend far [$port getName]
      }
    }
  }
  report north_pins_middle [expr {[llength $far] == 0}] \
    "north pins within the middle 40% of the edge[expr {[llength $far] ? ", not: [lrange $far 0 9]" : ""}]"

  # outline and channels
  set ratio [expr {$die_width / $die_height}]
  report outline [expr {$ratio >= 1.45 && $ratio <= 1.55}] \
    [format "die %.1f x %.1f um, ratio %.2f (wanted 1.45 to 1.55)" $die_width $die_height $ratio]
  set widest 0.0
  foreach a $macros {
    set box_a [$a getBBox]
    set east ""
    set north ""
    foreach b $macros {
      set box_b [$b getBBox]
      if {[$box_b xMin] >= [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        set gap [microns [expr {[$box_b xMin] - [$box_a xMax]}]]
        if {$east eq "" || $gap < $east} {
          set east $gap
        }
      }
      if {[$box_b yMin] >= [$box_a yMax] && [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]} {
        set gap [microns [expr {[$box_b yMin] - [$box_a yMax]}]]
        if {$north eq "" || $gap < $north} {
          set north $gap
        }
      }
    }
    # a gap wider than a slot is the keep-out or the top region, not a channel
    foreach gap [list $east $north] {
      if {$gap ne "" && $gap < 40.0 && $gap > $widest} {
        set widest $gap
      }
    }
  }
  report channels [expr {$widest <= 12.0}] [format "widest channel between slices %.1f um (at most 12)" $widest]

  # keep-out: placement blockage, obstructions on M1 to M7, no cells
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$keepout eq "" || [$box dx] * [$box dy] > [$keepout dx] * [$keepout dy]} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    report keepout_blockage 0 "no placement blockage"
  } else {
    set centre [expr {([$keepout xMin] + [$keepout xMax]) / 2.0 / [$die dx]}]
    set on_south [expr {[microns [expr {[$keepout yMin] - [$die yMin]}]] < 20.0}]
    report keepout_blockage [expr {abs($centre - 0.3) < 0.02 && $on_south}] \
      [format "placement blockage %.1f x %.1f um centred at %.3f of the die width, %s" \
        [microns [$keepout dx]] [microns [$keepout dy]] $centre [expr {$on_south ? "on the south edge" : "away from the south edge"}]]
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$keepout xMin] && [$box xMax] >= [$keepout xMax]
          && [$box yMin] <= [$keepout yMin] && [$box yMax] >= [$keepout yMax]} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $covered} {
        lappend missing $layer
      }
    }
    report keepout_routing [expr {[llength $missing] == 0}] \
      "obstructions over the keep-out on [join [lsort -unique $covered] {, }][expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
    set intruders {}
    foreach inst [$block getInsts] {
      if {[overlap [$inst getBBox] $keepout]} {
        lappend intruders [$inst getName]
      }
    }
    report keepout_cells [expr {[llength $intruders] == 0}] \
      "[llength $intruders] instances in the keep-out[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"
  }
}

# scan chains: follow each one from its input port to its output port
set chain_count [setting SCAN_CHAIN_COUNT]
set port_offset [setting SCAN_PORT_OFFSET]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# buffers and inverters that repair adds may stand between two flops of a chain
proc next_scan_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc reaches_net {net target depth} {
  if {[$net getName] eq $target} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_net [[$inst findITerm Y] getNet] $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set lengths {}
set broken {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [expr {$port_offset + $k}]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    lappend broken "$chain has no ports"
    continue
  }
  set out_net [[$out_port getNet] getName]
  set net [$in_port getNet]
  set length 0
  set complete 0
  while {$length <= $scan_flops} {
    set flop [next_scan_flop $net 4]
    if {$flop eq ""} {
      break
    }
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[reaches_net $net $out_net 4]} {
      set complete 1
      break
    }
  }
  if {!$complete} {
    lappend broken "$chain stops after $length flops"
  }
  lappend lengths $length
}
if {[llength $lengths] == $chain_count && $chain_count > 0} {
  set total [expr [join $lengths +]]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set bound [expr {($scan_flops + $chain_count - 1) / $chain_count + 1}]
  report scan_chains [expr {[llength $broken] == 0 && $total == $scan_flops}] \
    "$chain_count chains of $lengths flops hold $total of $scan_flops scan flops[expr {[llength $broken] ? ", broken: [join $broken {; }]" : ""}]"
  report scan_balance [expr {$longest <= $bound && $longest - $shortest <= 2}] \
    "longest chain $longest, shortest $shortest, bound $bound"
} else {
  report scan_chains 0 "[llength $lengths] of $chain_count chains traced[expr {[llength $broken] ? ", broken: [join $broken {; }]" : ""}]"
}

set record $results/scan_chains.tsv
report scan_record [file exists $record] "chain order in $record"

# scan_en reaches its loads through a buffer tree
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  report scan_enable_tree 0 "no scan_en net"
} else {
  set widest_fanout 0
  set reached 0
  set nets [list [$enable_port getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr reached
      }
    }
    set widest_fanout [expr {max($widest_fanout, $fanout)}]
  }
  report scan_enable_tree [expr {$reached > 0 && $widest_fanout <= 64}] \
    "$reached scan enables, largest fanout $widest_fanout (at most 64)"
}

finish
