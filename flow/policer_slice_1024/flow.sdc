source $::env(LAYOUT_ROOT)/constraints/policer_slice_1024_func.sdc

# The layout leaves scan_en free, so that the shift paths into SI are timed
# together with the functional ones and get their hold repair. Sign-off holds
# scan_en by case analysis in each of its modes.
unset_case_analysis [get_ports scan_en]

# scan_en is static in functional operation and changes only between shift
# cycles of 10 ns, so its own paths have no setup check at 889 ps. Hold stays.
set_false_path -setup -from [get_ports scan_en]

# The outputs drive the top's wires to its stations, counters and the next
# slice, which the top holds within the load budgets of 20 fF (16 fF on
# scan_out). The layout sizes their buffers for 24 fF, and sign-off times them
# at the budgets.
set_load 24 [all_outputs]
