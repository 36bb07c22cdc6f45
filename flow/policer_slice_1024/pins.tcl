# Every signal pin keeps the order and place of release 1.1 on the north edge,
# scaled onto this outline, so that the top's buses and stations keep their
# order. desc_child[9] stands beside the other bits of its bus.
source [file join [file dirname [info script]] pin_positions.tcl]
