# The stock repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR).
# Its design repair put 8,900 buffers on nets into, over and beside the slices
# against crosstalk, which no slew, capacitance or fanout limit asked for, and
# left setup over 100 ps short. Timing alone is repaired here, once the limits
# are checked.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
utl::info FLW 961 "before timing repair on global routes: $slew slew, $capacitance capacitance and $fanout fanout violations"
if {$slew + $capacitance + $fanout > 0} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::error FLW 962 "electrical limits are broken on global routes"
}

repair_timing_helper
source $::env(SLICE_LOADS_TCL)
source $::env(RING_HOPS_TCL)
fit_ring_hops {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} 6 \
  $::env(RING_HOP_BUDGET) 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
