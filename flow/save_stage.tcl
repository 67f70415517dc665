set stage $::env(FLOW_STAGE)
read_db $::env(FLOW_RESULTS)/[dict get {floorplan 2_floorplan.odb place 3_place.odb} $stage]
file mkdir $::env(FLOW_BUILD)
write_db $::env(FLOW_BUILD)/mre_slice_$stage.odb
write_def $::env(FLOW_BUILD)/mre_slice_$stage.def
