set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set corner [expr {[info exists ::env(TREE_CORNER)] ? $::env(TREE_CORNER) : "slow"}]
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# libraries of the corner
foreach vt {R L SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner_tag}_nldm_*.lib*] 0]
  }
}
foreach memory {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x28} {
  read_liberty $lib_dir/$memory.lib
}

# the stage's database and constraints, with the extracted parasitics where
# the layout is routed and placement estimates otherwise
read_db $::env(TREE_DB)
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(TREE_RC)]} {
  source $::env(TREE_RC)
}
if {[info exists ::env(TREE_SPEF)]} {
  read_spef $::env(TREE_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL no clk port with a net"
  exit 1
}

proc arrival {iterm} {
  set time [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    return -code error "no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $time
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc span {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc counts {names} {
  set tally [dict create]
  foreach name $names {
    dict incr tally $name
  }
  set words {}
  foreach name [lsort [dict keys $tally]] {
    lappend words "[dict get $tally $name] [string map {_ASAP7_75t_L "" _ASAP7_75t_R "" _ASAP7_75t_SL ""} $name]"
  }
  return [join $words ", "]
}

# walk the tree from the clock port, one level of tree cells at a time
set cells {}
set sinks {}
set others 0
set frontier [list [list [$port getNet] 0 "" [get_property [get_ports clk] arrival_max_rise]]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net level parent source_time
    set loads {}
    set points [list]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lappend points [center $iterm]
      if {[string match fake* $master]} {
        lappend sinks [list $iterm macro $level $parent]
        lappend loads macro
      } elseif {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
        lappend sinks [list $iterm register $level $parent]
        lappend loads register
      } elseif {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
        set output ""
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            set output $candidate
          }
        }
        if {$output eq ""} {
          lappend loads other
          incr others
          continue
        }
        set in_time [arrival $iterm]
        set out_time [arrival $output]
        set wire [$output getNet]
        dict set cells [$inst getName] [dict create inst $inst master $master level [expr {$level + 1}] \
          parent $parent input $in_time output $out_time wire_delay [expr {$in_time - $source_time}] \
          net $wire registers 0 macros 0 loads {} depths {}]
        lappend next [list $wire [expr {$level + 1}] [$inst getName] $out_time]
        lappend loads cell
      } else {
        lappend loads other
        incr others
      }
    }
    if {$parent ne ""} {
      set length 0.0
      if {[$net getWire] ne "NULL"} {
        set length [expr {[[$net getWire] getLength] / double($dbu)}]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [center $iterm]
        }
      }
      dict set cells $parent loads $loads
      dict set cells $parent hpwl [expr {[span $points] / $dbu}]
      dict set cells $parent routed $length
    }
  }
  set frontier $next
}

set untreed [llength [lsearch -all -index 2 $sinks 0]]
if {![dict size $cells] || ![llength $sinks] || $untreed} {
  puts "FAIL no clock tree on clk: [dict size $cells] tree cells, [llength $sinks] sinks, $untreed of them on the port's own net"
  exit 1
}

# sinks counted into every cell above them
foreach sink $sinks {
  lassign $sink iterm kind level parent
  set key [expr {$kind eq "macro" ? "macros" : "registers"}]
  while {$parent ne ""} {
    dict set cells $parent $key [expr {[dict get $cells $parent $key] + 1}]
    dict set cells $parent depths [concat [dict get $cells $parent depths] $level]
    set parent [dict get $cells $parent parent]
  }
}

set max_level [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]]
puts [format "tree     %s at %s: %d tree cells, %d sinks (%d registers, %d macro pins), %d other loads, deepest sink at level %d" \
  [file tail $::env(TREE_DB)] $corner [dict size $cells] [llength $sinks] \
  [llength [lsearch -all -index 1 $sinks register]] [llength [lsearch -all -index 1 $sinks macro]] $others $max_level]

# per level: cells, masters, fanout, wire and delay
puts "level  cells  fanout min/mean/max  loads cells/regs/macros  hpwl um  routed um  wire ps  cell ps  output ps mean (min-max)  masters"
for {set level 1} {$level <= $max_level} {incr level} {
  set names [dict keys [dict filter $cells script {name cell} { expr {[dict get $cell level] == $level} }]]
  if {![llength $names]} {
    continue
  }
  set fanouts {}
  set tally [dict create cell 0 register 0 macro 0 other 0]
  foreach name $names {
    set loads [dict get $cells $name loads]
    lappend fanouts [llength $loads]
    foreach load $loads {
      dict incr tally $load
    }
  }
  set outputs [lmap name $names { dict get $cells $name output }]
  puts [format "level %2d %5d  %4d %6.1f %4d        %5d %5d %3d       %7.1f  %8.1f  %6.1f  %6.1f   %6.1f (%6.1f-%6.1f)  %s" \
    $level [llength $names] [tcl::mathfunc::min {*}$fanouts] [mean $fanouts] [tcl::mathfunc::max {*}$fanouts] \
    [dict get $tally cell] [dict get $tally register] [dict get $tally macro] \
    [mean [lmap name $names { dict get $cells $name hpwl }]] \
    [mean [lmap name $names { dict get $cells $name routed }]] \
    [mean [lmap name $names { dict get $cells $name wire_delay }]] \
    [mean [lmap name $names { expr {[dict get $cells $name output] - [dict get $cells $name input]} }]] \
    [mean $outputs] [tcl::mathfunc::min {*}$outputs] [tcl::mathfunc::max {*}$outputs] \
    [counts [lmap name $names { dict get $cells $name master }]]]
}

# every cell of the upper levels, with what it drives
set detail [expr {[info exists ::env(TREE_DETAIL_LEVEL)] ? $::env(TREE_DETAIL_LEVEL) : 4}]
dict for {name cell} $cells {
  if {[dict get $cell level] > $detail} {
    continue
  }
  set location [[dict get $cell inst] getLocation]
  set loads [dict get $cell loads]
  puts [format "cell     level %d %-44s %-8s at (%5.1f, %5.1f)  fanout %2d (%d cells)  %4d registers %2d macros  wire %5.1f um  in %6.1f out %6.1f ps" \
    [dict get $cell level] $name [string map {_ASAP7_75t_L ""} [dict get $cell master]] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
    [llength $loads] [llength [lsearch -all $loads cell]] [dict get $cell registers] [dict get $cell macros] \
    [dict get $cell hpwl] [dict get $cell input] [dict get $cell output]]
}

# depth and arrival of the sinks
foreach kind {register macro} {
  set chosen [lsearch -all -inline -index 1 $sinks $kind]
  for {set level 1} {$level <= $max_level} {incr level} {
    set at [lsearch -all -inline -index 2 $chosen $level]
    if {![llength $at]} {
      continue
    }
    set times [lmap sink $at { arrival [lindex $sink 0] }]
    puts [format "depth    %-8s level %2d %5d  arrival mean %6.1f (%6.1f-%6.1f) ps" $kind $level [llength $at] \
      [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
set register_times [lmap sink [lsearch -all -inline -index 1 $sinks register] { arrival [lindex $sink 0] }]
puts [format "insertion registers %d mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" [llength $register_times] \
  [mean $register_times] [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] \
  [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]]

# register depth and arrival by top module
set modules [dict create]
foreach sink [lsearch -all -inline -index 1 $sinks register] {
  set name [[[lindex $sink 0] getInst] getName]
  regexp {^([^.\\$]+)} $name module
  if {![string match u_* $module]} {
    set module other
  }
  dict lappend modules $module [list [lindex $sink 2] [arrival [lindex $sink 0]]]
}
foreach module [lsort [dict keys $modules]] {
  set entries [dict get $modules $module]
  puts [format "module   %-14s %5d registers  depth %d-%d  arrival mean %6.1f ps" $module [llength $entries] \
    [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 0 }]] \
    [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 0 }]] \
    [mean [lmap entry $entries { lindex $entry 1 }]]]
}

# the clock gates, what each drives and the trunk above it
foreach name [lsort [dict keys [dict filter $cells script {name cell} { string match ICG* [dict get $cell master] }]]] {
  set cell [dict get $cells $name]
  set location [[dict get $cell inst] getLocation]
  set depths [dict get $cell depths]
  puts [format "gate     %-58s level %d %-6s at (%5.1f, %5.1f)  fanout %d  %4d registers %d macros  sinks at level %d-%d  clock %6.1f ps" \
    $name [dict get $cell level] [string range [dict get $cell master] 0 5] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
    [llength [dict get $cell loads]] [dict get $cell registers] [dict get $cell macros] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [dict get $cell input]]
  set trunk {}
  set parent [dict get $cell parent]
  while {$parent ne ""} {
    set above [dict get $cells $parent]
    set location [[dict get $above inst] getLocation]
    set trunk [linsert $trunk 0 [format "%s (%.1f, %.1f) fanout %d" \
      [string map {_ASAP7_75t_L ""} [dict get $above master]] \
      [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
      [llength [dict get $above loads]]]]
    set parent [dict get $above parent]
  }
  puts "trunk    [join $trunk { > }]"
}

# leaves, the cells that drive registers
set leaves [dict filter $cells script {name cell} { expr {[lsearch [dict get $cell loads] register] >= 0} }]
set fanouts [dict create]
set spans {}
dict for {name cell} $leaves {
  dict incr fanouts [llength [dict get $cell loads]]
  lappend spans [dict get $cell hpwl]
}
set histogram [lmap fanout [lsort -integer [dict keys $fanouts]] { format "%d:%d" $fanout [dict get $fanouts $fanout] }]
puts [format "leaves   %d cells  fanout mean %.1f  span mean %.1f um, max %.1f um  %s" [dict size $leaves] \
  [mean [lmap {name cell} $leaves { llength [dict get $cell loads] }]] [mean $spans] [tcl::mathfunc::max {*}$spans] \
  [counts [lmap {name cell} $leaves { dict get $cell master }]]]
puts "leaves   fanout [join $histogram { }]"

# buffers with a single tree cell as load, and the sinks below each
set singles [dict filter $cells script {name cell} {
  expr {[regexp {^(BUF|INV)} [dict get $cell master]] && [llength [dict get $cell loads]] == 1 && [dict get $cell loads] eq "cell"}
}]
puts "single   [dict size $singles] buffers with a single tree cell as load"
dict for {name cell} $singles {
  set location [[dict get $cell inst] getLocation]
  set depths [dict get $cell depths]
  puts [format "single   %-40s level %d %-10s at (%5.1f, %5.1f)  %4d registers %d macros below, sinks at level %d-%d, cell %.1f ps wire %.1f ps" \
    $name [dict get $cell level] [string map {_ASAP7_75t_L ""} [dict get $cell master]] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
    [dict get $cell registers] [dict get $cell macros] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    [expr {[dict get $cell output] - [dict get $cell input]}] [dict get $cell wire_delay]]
}
exit 0
