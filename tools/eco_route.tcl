# placement and routing of an ECO's changed nets by the router's own incremental step: it takes out
# the fill, routes the changed nets globally and in detail, and times the result on extracted wires
set eco_result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
utl::info FLW 981 "ECO route: $eco_result"
foreach key {overflow violations} {
  if {[dict get $eco_result $key] != 0} {
    utl::error FLW 982 "ECO route ends with $key [dict get $eco_result $key]"
  }
}
