set stage $::env(FLOW_RESULTS)/$::env(FLOW_STAGE)
read_db $stage.odb
write_def $stage.def

source $::env(FLOW_ROOT)/flow/lib/write_lefs.tcl
