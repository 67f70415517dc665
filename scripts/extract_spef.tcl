source [file join [file dirname [info script]] read_final.tcl]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OWN_SPEF)
puts "parasitics of [llength [$block getNets]] nets in $::env(OWN_SPEF)"
