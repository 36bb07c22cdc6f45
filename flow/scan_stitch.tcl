set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set port_offset $::env(SCAN_PORT_OFFSET)

proc net_of_output {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [[$iterm getInst] getName]_scan_out]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 921 "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# remove the constant logic that drove a scan output before stitching
proc drop_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getName] ne [$net getName]} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_dead_drivers $input
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine over bands, walking south when down is 1
proc band_order {flops band down} {
  set bands [dict create]
  foreach item $flops {
    dict lappend bands [expr {[lindex $item 2] / $band}] $item
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$down} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    set order [concat $order $row]
    set forward [expr {!$forward}]
  }
  return $order
}

# scan flops with their centres, rising-edge ones first
set rising {}
set falling {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  lassign [centre $inst] x y
  if {[string match SDFL* $master_name]} {
    lappend falling [list $inst $x $y]
  } else {
    lappend rising [list $inst $x $y]
  }
}
set flop_count [expr {[llength $rising] + [llength $falling]}]
if {$flop_count < $chain_count} {
  utl::error FLW 922 "only $flop_count scan flops for $chain_count chains"
}

# equal strips from west to east, each walked down its west half and up its east half
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(5.4 * $dbu)}]
set sorted [lsort -integer -index 1 $rising]
set strips {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * [llength $sorted] / $chain_count}]
  set last [expr {($k + 1) * [llength $sorted] / $chain_count - 1}]
  set strip [lrange $sorted $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [band_order [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [band_order [lrange $strip $half end] $band 0]]
  lappend strips $order
}
set index 0
foreach item $falling {
  set k [expr {$index % $chain_count}]
  lset strips $k [concat [lindex $strips $k] [list $item]]
  incr index
}

# strips go to the chains in the order of their scan_in pins
set ports {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [expr {$port_offset + $k}]
  set pin_x 0
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port ne "NULL"} {
    foreach bpin [$port getBPins] {
      set pin_x [[$bpin getBBox] xMin]
    }
  }
  lappend ports [list $chain $pin_x]
}
set ports [lsort -integer -index 1 $ports]

set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance"
set lengths {}
foreach port $ports strip $strips {
  set chain [lindex $port 0]
  set previous [port_net $block scan_in\[$chain\]]
  set position 0
  foreach item $strip {
    set inst [lindex $item 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [net_of_output $block [$inst findITerm QN]]
    puts $record "$chain\t$position\t[$inst getName]"
    incr position
  }

  set out_port [$block findBTerm scan_out\[$chain\]]
  if {$out_port eq "NULL"} {
    utl::error FLW 923 "no port scan_out\[$chain\]"
  }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    drop_dead_drivers $old_net
  }
  $out_port connect $previous

  # the tie or driver that the port leaves keeps the port's name, and a netlist
  # written from the layout would join it to the port again
  set stale [$block findNet [$out_port getName]]
  if {$stale ne "NULL" && $stale ne $previous} {
    $stale rename "[string map {\[ _ \] _} [$out_port getName]]_inner"
  }
  lappend lengths "$chain:$position"
}
close $record

utl::info FLW 924 "scan chains stitched (chain:length) $lengths"
