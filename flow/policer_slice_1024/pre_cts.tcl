source $::env(MEMORY_CLOCK_GATES_TCL)

# Before the tree the input delays count from the clock source, not from the
# mean register arrival as after it. desc_valid and desc_child reach the
# lookup copy's read gate and address straight from their pins, and the tree
# builder would clock the map copies' gates about 110 ps early to meet their
# hold. The tree is therefore built without the inputs' hold checks, and
# post_cts.tcl reads the constraints again before any repair.
unset_input_delay -min -clock clk [all_inputs -no_clocks]

source $::env(COMMON_PRE_CTS_TCL)
