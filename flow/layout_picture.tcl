set platform $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The image covers the die and nothing else, so that the scripts drawing over
# it can place a point from its die coordinates alone.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# The trunk view keeps the clock nets named by PICTURE_TRUNK and turns the
# other clock nets into signals, which it hides. The database is not written.
if {$::env(PICTURE_VIEW) in {clock trunk}} {
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    if {$::env(PICTURE_VIEW) eq "trunk" && ![regexp $::env(PICTURE_TRUNK) [$net getName]]} {
      $net setSigType SIGNAL
    } else {
      incr kept
    }
  }
  if {$kept == 0} {
    error "no clock net to draw in the $::env(PICTURE_VIEW) view"
  }
  puts "$kept clock nets in the $::env(PICTURE_VIEW) view"
}

# every view starts without nets, fill cells and instance names
set options {
  {Nets/* false}
  {Instances/Physical/* false}
  {Misc/Instances/Names false}
}

switch $::env(PICTURE_VIEW) {
  cells {
    lappend options {Blockages/Placement true}
  }
  clock -
  trunk {
    # clock wires alone on black, to be drawn over the cells view
    lappend options {Nets/Clock true} {Instances/* false} {Rows/* false} \
      {Misc/Regions false} {Blockages/* false} {{Shape Types/Pins} false}
  }
  grid {
    lappend options {Nets/Power true} {Nets/Ground true} {Layers/* false} \
      {Layers/M8 true} {Layers/M9 true} {Instances/StdCells/* false} \
      {Misc/Regions false} {Blockages/* false} {{Shape Types/Pins} false}
  }
  default {
    error "PICTURE_VIEW must be cells, clock, trunk or grid, not $::env(PICTURE_VIEW)"
  }
}

set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$arguments $::env(PICTURE_IMAGE)
