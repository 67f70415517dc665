set stage $::env(FLOW_STAGE)
read_db $::env(FLOW_RESULTS)/$::env(FLOW_STAGE_DB)
file mkdir $::env(FLOW_BUILD)
write_db $::env(FLOW_BUILD)/mre_slice_$stage.odb
write_def $::env(FLOW_BUILD)/mre_slice_$stage.def
