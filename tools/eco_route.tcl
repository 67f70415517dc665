# placement and routing of an ECO's changed nets by the router's own incremental step: it takes out
# the fill, routes the changed nets globally and in detail, and times the result on extracted wires
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set eco_result [follow_edits -detailed -extract_args $extract_args]
utl::info FLW 981 "ECO route: $eco_result"
foreach key {overflow violations} {
  if {[dict get $eco_result $key] != 0} {
    utl::error FLW 982 "ECO route ends with $key [dict get $eco_result $key]"
  }
}

# slew and load on the extracted wires of the nets that the ECO touched, which alone are free of
# dont_touch here. The 8% margin stands for the sign-off's extraction, which reads long nets slower.
repair_routed_timing -rounds 2 -skip_hold -extract_args $extract_args -design_args [list -slew_margin 8 -cap_margin 8]
