create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is a static mode pin, held at 0 in functional operation
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets. The ring's hop from one slice to the next is split 380 ps
# inside for the inputs, whose claim compare at the pin enables the request
# register, and 580 ps outside for the outputs, which cross the channel to the
# next slice. The longest hop, from slice 1 around the keep-out to slice 3,
# sets the outside share. Every other port has 40% of the period inside
# (533 ps outside). desc_child also addresses the lookup copy of the parent
# map at the edge that registers it, so its inside share holds the buffer, the
# wire and the macro's address setup.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set other_inputs [get_ports {rst_n slice_id* desc_valid desc_child* desc_length* desc_color* time_now* scan_en scan_in*}]
set other_outputs [get_ports {desc_ready init_done verdict_* scan_out*}]
set_input_delay {*}$outside -max 509 $ring_inputs
set_input_delay {*}$outside -max 533 $other_inputs
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 580 $ring_outputs
set_output_delay {*}$outside -max 533 $other_outputs
set_output_delay {*}$outside -min 0 [all_outputs]
