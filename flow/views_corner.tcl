set top $::env(VIEWS_TOP)
set corner $::env(VIEWS_CORNER)

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# parasitics of the routed metal. The platform's rules hold one process corner, so every corner
# gets the same extraction.
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# timing model of this corner alone, since a session with several corners gives every model the
# slow clock-to-output. The port drivers are left out of the constraints, or the clock port's
# driver would be counted into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_LIB)
