source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set rounds 3
set rerouted 0

# fixed shapes are checked against each other too, as sign-off checks them
proc check_layout {round} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory ECO]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  drt::check_drc -output_file $::env(REPORTS_DIR)/5_4_eco_check_$round.rpt -marker_name ECO \
    -fixed_pairs on -fixed_pairs_spacing on
  return [markers_of [$block findMarkerCategory ECO]]
}

proc markers_of {category} {
  if {$category eq "NULL"} {
    return {}
  }
  set markers [$category getMarkers]
  foreach sub [$category getMarkerCategories] {
    lappend markers {*}[markers_of $sub]
  }
  return $markers
}

# macro pins of the net that lie within the wide spacing of the marker
proc macro_pins_near {marker net} {
  set box [$marker getBBox]
  set reach 100
  set pins {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - $reach <= [$box xMax] && [$box xMin] <= [$pin xMax] + $reach
        && [$pin yMin] - $reach <= [$box yMax] && [$box yMin] <= [$pin yMax] + $reach} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc describe {marker} {
  set box [$marker getBBox]
  set sources [lmap source [$marker getSources] {$source getName}]
  format "%s on %s at %.3f %.3f um: %s" [[$marker getCategory] getName] \
    [[$marker getTechLayer] getName] [expr {[$box xMin] / 1000.0}] \
    [expr {[$box yMin] / 1000.0}] [join $sources ", "]
}

set markers [check_layout 0]
utl::info FLW 951 "routed: [llength $markers] markers"

if {[llength $markers] == 0} {
  utl::info FLW 952 "no markers, the routed database passes unchanged"
}

for {set round 1} {$round <= $rounds && [llength $markers] > 0} {incr round} {
  set nets [dict create]
  set pins [dict create]
  foreach marker $markers {
    utl::info FLW 953 [describe $marker]
    foreach source [$marker getSources] {
      if {[$source getTypeName] eq "dbNet" && ![$source isSpecial]
          && [$source getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$source getName] $source
        foreach iterm [macro_pins_near $marker $source] {
          dict set pins [$iterm getId] [list $iterm [$marker getTechLayer]]
        }
      }
    }
  }
  if {[dict size $nets] == 0} {
    break
  }

  # wires of the marked nets are taken out and the nets routed again
  set rerouted 1
  utl::info FLW 954 "round $round: routing [dict size $nets] nets again: [join [dict keys $nets] {, }]"
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # A via dropped onto a macro pin from the layer above can end inside the
  # macro, and the router enters the pin the same way again. The layer above
  # is blocked over such pins while the nets are routed, so that they are
  # entered along the pin layer.
  set blockages {}
  dict for {id pin} $pins {
    lassign $pin iterm layer
    set above [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    set box [$iterm getBBox]
    lappend blockages [odb::dbObstruction_create $block $above \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    utl::info FLW 958 "[$above getName] blocked over [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  detailed_route -output_drc $reports/5_4_eco_drc_$round.rpt -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  set markers [check_layout $round]
  utl::info FLW 955 "round $round: [llength $markers] markers"
}

if {[llength $markers] > 0} {
  foreach marker $markers {
    utl::warn FLW 956 [describe $marker]
  }
  orfs_write_db $results/5_4_eco_failed.odb
  utl::error FLW 957 "[llength $markers] markers are left after the ECO"
}

if {!$rerouted} {
  file copy -force $results/5_route.odb $results/6_1_fill.odb
  file copy -force $results/5_route.sdc $results/6_1_fill.sdc
} else {
  orfs_write_db $results/6_1_fill.odb
  orfs_write_sdc $results/6_1_fill.sdc
}
