source $::env(SPARE_CELLS_TCL)
source $::env(SCAN_STITCH_TCL)
