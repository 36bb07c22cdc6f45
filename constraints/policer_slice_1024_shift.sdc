create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is a static mode pin, held at 1 for the whole of scan shift
set_case_analysis 1 [get_ports scan_en]

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# The load budget of each output group, wire and pins, which the top's layout
# must not exceed on any slice output (doc/integration.rst)
set_load 20 [get_ports {ring_out_* verdict_* desc_ready init_done}]
set_load 16 [get_ports {scan_out*}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so they get twice the derate
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# ports, 60% of the period outside the slice
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 6000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 6000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
