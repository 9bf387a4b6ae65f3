source $::env(FLOW_ROOT)/scripts/check_setup.tcl
read_db $results/$stage.odb

# physical-only cells have no function to simulate
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
# The hand-off views name their own netlists, and the one with supply pins keeps every cell.
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$checks_dir/$level/$stage.v"}]
if {[info exists ::env(CHECK_SUPPLY_PINS)]} {
  write_verilog -include_pwr_gnd $netlist
} else {
  write_verilog -remove_cells $physical $netlist
}
say "netlist of $level at $stage: $netlist"
finish "write_netlist $level $stage"
