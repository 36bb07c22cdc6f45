create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is a static mode pin, held at 0 in functional operation
set_case_analysis 0 [get_ports scan_en]

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the slices hold SRAMs whose views are typical only, so their arcs get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_cells u_slice*]
set_timing_derate -late -cell_delay 1.10 [get_cells u_slice*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# descriptor pipes
set descriptors [get_ports {desc*_valid desc*_child* desc*_length* desc*_color*}]
set_input_delay {*}$outside -max 400 $descriptors
set_input_delay {*}$outside -min 0 $descriptors
set verdicts [get_ports {desc*_ready verdict*}]
set_output_delay {*}$outside -max 445 $verdicts
set_output_delay {*}$outside -min 0 $verdicts

# configuration stream
set requests [get_ports {cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready}]
set_input_delay {*}$outside -max 355 $requests
set_input_delay {*}$outside -min 0 $requests
set responses [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* cfg_out_last}]
set_output_delay {*}$outside -max 355 $responses
set_output_delay {*}$outside -min 0 $responses

# rst_n enters beside clk and the configuration pins and goes straight into the
# first register of the reset tree, so it gets their 355 ps
set_input_delay {*}$outside -max 355 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains, idle in this mode but clocked through the scan inputs of the flops
set_input_delay {*}$outside -max 355 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 355 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan data moves only in shift, where these paths are timed at 10 ns. With
# scan_en at 0 the scan inputs of the flops are deselected and nothing reads
# scan_out, so setup is not checked here. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
