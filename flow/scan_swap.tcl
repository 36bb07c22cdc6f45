set block [ord::get_db_block]
set db [ord::get_db]

proc find_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    utl::error FLW 911 "no master $name"
  }
  return $master
}

proc join_pin {inst pin net} {
  if {$net ne "NULL" && $net ne ""} {
    [$inst findITerm $pin] connect $net
  }
}

# scan enable net of the port
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 912 "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# flops to scan flops
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    set twin SDF${edge}x${drive}_ASAP7_75t_$vt
    set output QN
  } elseif {[regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $master_name -> edge vt]} {
    set twin SDF${edge}x4_ASAP7_75t_$vt
    set output Q
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  } else {
    continue
  }

  set name [$inst getName]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [find_master $db $twin] $name]
  join_pin $flop D $data_net
  join_pin $flop CLK $clock_net
  join_pin $flop SE $enable_net

  # a flop with a true output keeps it through an inverter, since the scan flop has only QN
  if {$output eq "Q"} {
    set inverted_net [odb::dbNet_create $block ${name}_scan_qn]
    set inverter [odb::dbInst_create $block [find_master $db INVx2_ASAP7_75t_$vt] ${name}_scan_inv]
    [$flop findITerm QN] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    join_pin $inverter Y $output_net
    incr inverted
  } else {
    join_pin $flop QN $output_net
  }
  incr swapped
}

# test enable of every clock gate on scan_en
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
set gates 0
foreach inst $clock_gates {
  set enable [$inst findITerm SE]
  set old_net [$enable getNet]
  if {$old_net ne "NULL" && [$old_net getName] eq [$enable_net getName]} {
    incr gates
    continue
  }
  if {$old_net ne "NULL"} {
    $enable disconnect
    # drop a tie cell that is left without loads
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $enable connect $enable_net
  incr gates
}

utl::info FLW 913 "scan swap: $swapped flops replaced, $inverted of them behind an inverter,\
  $gates clock gates on scan_en"
foreach item $kept {
  utl::warn FLW 914 "no scan twin for $item"
}
