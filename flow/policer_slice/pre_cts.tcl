source $::env(MEMORY_CLOCK_GATES_TCL)
source $::env(COMMON_PRE_CTS_TCL)
