# A via from M5 onto an M4 macro pin reaches 23 nm to each side of its track,
# so it can end inside the macro beyond the pin, closer to the M4 obstruction
# and supply rails than their wide spacing (72 nm). The router does not avoid
# that reliably, so M5 is blocked over every M4 macro pin for the detailed
# route and every pin is entered along M4. post_detail_route.tcl removes the
# blockages again.
set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer M4]
set above [[ord::get_db_tech] findLayer M5]
set ::pin_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set layers [concat {*}[lmap mpin [$mterm getMPins] {
      lmap box [$mpin getGeometry] { $box getTechLayer }
    }]]
    if {$pin_layer ni $layers} {
      continue
    }
    set pin [$iterm getBBox]
    lappend ::pin_blockages [odb::dbObstruction_create $block $above \
      [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
  }
}
utl::info FLW 941 "M5 blocked over [llength $::pin_blockages] macro pins"
