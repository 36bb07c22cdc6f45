# The connection edits of a metal-only change on the routed base. No cell is
# added, removed, moved or resized: the edits only join pins of spare cells
# and of the base to nets. Every net that gains or loses a pin loses its
# wires, and is routed again in a scratch session.

read_db $::env(METAL_BASE_ODB)
set block [ord::get_db_block]
set metal_changed [dict create]

proc metal_net_of {inst_name pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "metal-only change: the base has no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 951 "metal-only change: $inst_name/$pin is on no net"
  }
  return [[$iterm getNet] getName]
}

proc metal_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] eq "NULL"} {
    odb::dbNet_create $block $name
  }
  return $name
}

proc metal_connect {inst_name pin net_name} {
  global metal_changed
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "metal-only change: the base has no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    utl::error FLW 952 "metal-only change: cannot join $inst_name/$pin to $net_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    return
  }

  # spares, their tie nets and the base's cells keep dont_touch, which is
  # lifted only for the edit itself
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set metal_changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set metal_changed $net_name 1
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# the patch, as connection edits
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
source $::env(METAL_SPLICE)

foreach inst [$block getInsts] {
  set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  if {![dict exists $placed_before [$inst getName]] || [dict get $placed_before [$inst getName]] ne $now} {
    utl::error FLW 953 "metal-only change: [$inst getName] was added, moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $placed_before]} {
  utl::error FLW 953 "metal-only change: cells were removed"
}

# a net left with no pin at all goes, and the others lose their wires
set list [open $::env(METAL_NETS) w]
foreach name [lsort [dict keys $metal_changed]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list $name
}
close $list
utl::info FLW 954 "metal-only change: [dict size $metal_changed] nets changed"

write_def $::env(METAL_DEF_OUT)
