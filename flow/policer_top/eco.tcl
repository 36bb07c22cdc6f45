source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set hold_margin $::env(HOLD_SLACK_MARGIN)

# Timing is read as sign-off reads it: extracted wires, then the committed
# constraints, whose port budgets follow the mean register arrival. The
# extraction reaches the timer through a SPEF file.
define_process_corner -ext_model_index 0 X
proc time_layout {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/5_4_eco.spef
  read_spef $::env(OBJECTS_DIR)/5_4_eco.spef
  set ::clock_tree_built 1
  source $::env(TOP_CONSTRAINTS)
  set_propagated_clock [all_clocks]

  # Sign-off extracts the wires itself and has read a slew a few ps above the
  # flow's, so the routed top is held to 90% of the 320 ps limit.
  set_max_transition 288 [current_design]
}

proc worst {kind} {
  set slacks {}
  foreach scene {slow fast} {
    sta::with_output_to_variable text {report_checks -path_delay $kind -scene $scene -format end -endpoint_count 1}
    regexp {([-0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack
    lappend slacks $slack
  }
  return $slacks
}

# A round repairs what the extracted layout shows and routes the touched nets
# again. Hold buffers that a round inserts can cost setup on the same path
# once extracted, so up to three rounds are made.
proc repair_round {} {
  global block hold_margin
  report_checks -path_delay min -scene fast -format end -endpoint_count 20
  remove_fillers

  # only new and resized cells may move
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_timing -setup_margin 0 -hold_margin $hold_margin -verbose

  # A hold buffer can end up driving a long wire, so slew and capacitance are
  # repaired too, on estimated wires.
  estimate_parasitics -placement
  repair_design
  source [file join $::env(LAYOUT_ROOT) flow policer_top slice_loads.tcl]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # wires of every net at a new, resized or moved cell are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  utl::info FLW 973 "[dict size $touched] nets to route again"
  global_route -start_incremental
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

}

time_layout
lassign [worst max] setup_slow setup_fast
lassign [worst min] hold_slow hold_fast
utl::info FLW 971 "routed: setup $setup_slow ps at SS, hold $hold_slow ps at SS and $hold_fast ps at FF"
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 976 "routed: $electrical slew and capacitance violations"

for {set round 1} {$round <= 3} {incr round} {
  if {min($setup_slow, $setup_fast) >= 0 && min($hold_slow, $hold_fast) >= $hold_margin && $electrical == 0} {
    break
  }
  repair_round
  time_layout
  lassign [worst max] setup_slow setup_fast
  lassign [worst min] hold_slow hold_fast
  utl::info FLW 974 "after repair round $round: setup $setup_slow ps at SS, hold $hold_slow ps at SS and $hold_fast ps at FF"
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  utl::info FLW 977 "after repair round $round: $electrical slew and capacitance violations"
}
if {$round == 1} {
  utl::info FLW 972 "no repair needed"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if {min($setup_slow, $setup_fast, $hold_slow, $hold_fast) < 0} {
  utl::error FLW 975 "timing is still violated after the repair"
}
