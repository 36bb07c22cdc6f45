lassign $argv top sdc netlist reports
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# slow corner, three thresholds
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*]
    }
}

# the SRAM views are in ns and pF, and the first library read sets the units
set srams {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x28}
foreach sram $srams {
    read_liberty $lib_dir/$sram.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
    read_lef $platform/lef/$sram.lef
}
flow_source $platform/setRC.tcl

set_dont_use $::env(SYNTH_DONT_USE)

# SLVT is priced up so that it stays well under a quarter of the cells and
# leaves repair after placement room to use more. The extra 5% late derate is
# margin for what placement and the tree lose.
set_layout_estimate -figures {leak_price 0.3 derate 0.05}

# registers pair by name and polarity with the RTL for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# macros that a design listing defines, such as the number of children
foreach define [split [string trim $::env(SYNTH_DEFINES)]] {
    if {$define ne ""} {
        read_rtl -define $define
    }
}

# the top is built around the slices, which are hardened apart
if {$top eq "policer_top"} {
    read_rtl -top $top -blackbox policer_slice $sources
} else {
    read_rtl -top $top $sources
}
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the depth
# of the tree is not charged to the ports here.
set_clock_latency 0 [get_clocks clk]

synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_self_check > $reports/self_check.txt
write_register_record $reports/registers.tsv
write_netlist $netlist
