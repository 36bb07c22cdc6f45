# Every signal pin stays where release 1.1 placed it on the north edge, so that
# the top's floorplan, buses and stations stay as released.
source [file join [file dirname [info script]] pin_positions.tcl]
