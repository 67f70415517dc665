# the clock trunk keeps to M6 and M7 in global routing too
source $::env(CLOCK_LAYERS_TCL)
