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
set netlist $checks_dir/$level/$stage.v
write_verilog -remove_cells $physical $netlist
say "netlist of $level at $stage: $netlist"
finish "write_netlist $level $stage"
