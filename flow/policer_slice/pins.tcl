# Every signal pin stays in the order and place that release 1.1 gave it on the
# north edge, scaled onto the outline of release 1.4, so that the top's
# floorplan, buses and stations stay as released.
source [file join [file dirname [info script]] pin_positions.tcl]
