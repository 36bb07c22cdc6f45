set design $::env(CHECK_DESIGN)
set results $::env(CHECK_RESULTS)
set config_file $::env(CHECK_CONFIG)
set grade [expr {[info exists ::env(CHECK_GRADE)] ? $::env(CHECK_GRADE) : "fast"}]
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
  if {$grade eq "1024"} {
    report outline_setting [expr {$outline eq {{0 0 111.024 191.700} {0.54 0.54 110.484 191.160}}}] \
      "DIE_AREA [lindex $outline 0], CORE_AREA [lindex $outline 1], wanted the outline of the 1,024-child slice"
  } else {
    report outline_setting [expr {$outline eq {{0 0 97.586 169.000} {0.54 0.54 97.038 168.210}}}] \
      "DIE_AREA [lindex $outline 0], CORE_AREA [lindex $outline 1], wanted the outline of the release 1.4 RTL freeze"
  }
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
set inner_macros 0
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
  } elseif {$grade eq "1024"} {
    # the inner columns and the map copies stand back to back at the middle
    set back_to_back [expr {abs([$box xMax] - $core_middle_x) < $dbu || abs([$box xMin] - $core_middle_x) < $dbu}]
    if {$back_to_back} {
      set wanted [expr {$centre_x < $core_middle_x ? "west" : "east"}]
      incr inner_macros
    } else {
      set wanted [expr {$centre_x < $core_middle_x ? "east" : "west"}]
    }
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
set facing [expr {$design ne "policer_top" && $grade eq "1024" ?
  "pins of the outer columns towards the middle, of the back-to-back macros away from it" : "pins towards the middle"}]
report macro_orientation [expr {[llength $bad_orientation] == 0}] \
  "$facing[expr {[llength $bad_orientation] ? ", not: [join $bad_orientation {; }]" : ""}]"

if {$design ne "policer_top" && $grade eq "1024"} {
  # 22 macros: state banks on the long edges, the rest back to back
  report macro_columns [expr {[llength $macros] == 22 && $inner_macros == 12}] \
    "[llength $macros] macros, $inner_macros back to back at the middle (wanted 22 and 12)"

  # a free channel of rows in front of every pin edge
  set blocked {}
  set reach [expr {10.0 * $dbu}]
  foreach inst $macros {
    set box [$inst getBBox]
    set side [pin_side $inst]
    if {$side eq "east"} {
      set front [list [$box xMax] [expr {[$box xMax] + $reach}]]
    } elseif {$side eq "west"} {
      set front [list [expr {[$box xMin] - $reach}] [$box xMin]]
    } else {
      lappend blocked "[$inst getName] has pins $side"
      continue
    }
    lassign $front front_left front_right
    if {$front_left < [$core xMin] || $front_right > [$core xMax]} {
      lappend blocked "[$inst getName] faces the core edge"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && $front_left < [$other_box xMax] && [$other_box xMin] < $front_right
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend blocked "[$inst getName] faces [$other getName]"
      }
    }
  }
  report pin_channels [expr {[llength $blocked] == 0}] \
    "10 um free in front of every macro pin edge[expr {[llength $blocked] ? ", not: [join $blocked {; }]" : ""}]"

  # the lookup copy of the parent map next to the desc_child pins
  set lookup ""
  foreach inst $macros {
    if {[string match {u_parent_map.*u_lookup.*} [$inst getName]]} {
      set lookup $inst
    }
  }
  set pins_x {}
  foreach port [$block getBTerms] {
    if {[string match {desc_child*} [$port getName]]} {
      foreach bpin [$port getBPins] {
        lappend pins_x [expr {([[$bpin getBBox] xMin] + [[$bpin getBBox] xMax]) / 2.0}]
      }
    }
  }
  if {$lookup eq "" || [llength $pins_x] == 0} {
    report lookup_copy 0 "no lookup copy of the parent map or no desc_child pins"
  } else {
    set address_x {}
    set address_y {}
    foreach iterm [$lookup getITerms] {
      if {[string match {raddr_in*} [[$iterm getMTerm] getName]]} {
        set pin [$iterm getBBox]
        lappend address_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        lappend address_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
      }
    }
    set mean_pin_x [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
    set distance [microns [expr {abs([tcl::mathop::+ {*}$address_x] / [llength $address_x] - $mean_pin_x)
      + [$die yMax] - [tcl::mathop::+ {*}$address_y] / [llength $address_y]}]]
    report lookup_copy [expr {$distance <= 40.0}] \
      [format "read address of %s %.1f um from the desc_child pins (at most 40)" [$lookup getName] $distance]
  }
}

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
  if {$grade eq "1024"} {
    # die from the slice abstract: five slots and four 12 um channels across,
    # two rows and one channel up, 10 um margins, rounded up to 0.432 by 0.54 um
    set slice_master [[lindex $macros 0] getMaster]
    set slice_width [microns [$slice_master getWidth]]
    set slice_height [microns [$slice_master getHeight]]
    set wanted_width [expr {int((2 * 10 + 5 * $slice_width + 4 * 12) / 0.432 + 1) * 0.432}]
    set wanted_height [expr {int((2 * 10 + 2 * $slice_height + 12) / 0.54 + 1) * 0.54}]
    report die_derivation [expr {abs($die_width - $wanted_width) < 0.001 && abs($die_height - $wanted_height) < 0.001}] \
      [format "die %.3f x %.3f um, wanted %.3f x %.3f um from the slice of %.3f x %.3f um" \
        $die_width $die_height $wanted_width $wanted_height $slice_width $slice_height]
    set array_box [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]]
    foreach inst $macros {
      set box [$inst getBBox]
      set array_box [list [expr {min([lindex $array_box 0], [$box xMin])}] [expr {min([lindex $array_box 1], [$box yMin])}] \
        [expr {max([lindex $array_box 2], [$box xMax])}] [expr {max([lindex $array_box 3], [$box yMax])}]]
    }
    set margins [lmap value [list [expr {[lindex $array_box 0] - [$die xMin]}] [expr {[$die xMax] - [lindex $array_box 2]}] \
      [expr {[lindex $array_box 1] - [$die yMin]}] [expr {[$die yMax] - [lindex $array_box 3]}]] {microns $value}]
    report margins [expr {[tcl::mathfunc::min {*}$margins] >= 10.0 && [tcl::mathfunc::max {*}$margins] <= 11.0}] \
      [format "west, east, south and north margins %.3f, %.3f, %.3f and %.3f um (wanted 10 to 11)" {*}$margins]

    # the top region in the north slot of column 2, above slice 3
    set column_two [$block findInst u_slice3]
    set regions [$block getRegions]
    if {$column_two eq "NULL" || [llength $regions] != 1 || [llength [[lindex $regions 0] getBoundaries]] != 1} {
      report top_region 0 "[llength $regions] regions, wanted one box above u_slice3"
    } else {
      set region_box [lindex [[lindex $regions 0] getBoundaries] 0]
      set slot [$column_two getBBox]
      set inside [expr {[$region_box xMin] >= [$slot xMin] && [$region_box xMax] <= [$slot xMax]
        && [$region_box yMin] >= [$slot yMax] && [$region_box yMax] <= [$die yMax]}]
      report top_region [expr {$inside && [$region_box yMin] > $core_middle_y}] \
        [format "region %.1f x %.1f um at (%.1f, %.1f) um, wanted in the north slot above u_slice3" \
          [microns [$region_box dx]] [microns [$region_box dy]] [microns [$region_box xMin]] [microns [$region_box yMin]]]
    }
  }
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
    if {$grade eq "1024"} {
      # one slice wide, from the die edge up to the central channel
      set slice_box [[lindex $macros 0] getBBox]
      set south_top [$die yMin]
      foreach inst $macros {
        set box [$inst getBBox]
        if {[$box yMax] < $core_middle_y} {
          set south_top [expr {max($south_top, [$box yMax])}]
        }
      }
      report keepout_size [expr {abs([$keepout dx] - [$slice_box dx]) <= 1 && [$keepout yMin] == [$die yMin]
          && abs([$keepout yMax] - $south_top) <= 1}] \
        [format "keep-out %.3f um wide from y %.3f to %.3f um, wanted %.3f um wide from the die edge to %.3f um" \
          [microns [$keepout dx]] [microns [$keepout yMin]] [microns [$keepout yMax]] [microns [$slice_box dx]] [microns $south_top]]
    }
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
