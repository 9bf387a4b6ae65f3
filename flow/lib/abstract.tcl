set corner $::env(FLOW_CORNER)
set out $::env(FLOW_ABSTRACT)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/6_final.odb
read_sdc $out/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]

# routed parasitics, as flat timing reads them
# An extraction alone reaches the timer only through a SPEF. Without one the
# views were written from bare wires, and their clock paths came out 70 to
# 90 ps short of what the registers see.
read_spef $::env(FLOW_RESULTS)/6_final.spef

# the top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
