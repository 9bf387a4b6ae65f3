source $::env(FLOW_ROOT)/scripts/check_setup.tcl
set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)

# constraints as sign-off reads them, at the slow corner, with the built tree's references resolved
if {![stage_has_tree]} {
  give_up write_sdc "no clock tree at $stage ($level)"
}
load_timing slow $mode
write_sdc -no_timestamp $sdc
say "constraints of $level, $mode mode, at $stage: $sdc"
finish "write_sdc $level $mode"
