source $::env(SCAN_STITCH_TCL)
source $::env(SPARES_TCL)
