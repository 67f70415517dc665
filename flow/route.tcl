# the clock trunk keeps to M6 and M7 in global routing too
source $::env(CLOCK_LAYERS_TCL)

# scan_en is held at 0 in this mode, so the timer sees no slew on its buffer tree, which shift
# mode switches. The hold is lifted for the repairs of this stage and set again after them.
unset_case_analysis [get_ports scan_en]

# sign-off extraction reads long single wires, such as those along the port columns, up to 20 ps
# slower than the global routes, so the repairs of this stage keep a third of each slew limit
# in hand
set ::env(SLEW_MARGIN) 35
