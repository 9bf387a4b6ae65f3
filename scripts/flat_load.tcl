# flat session: both final netlists, every copy's parasitics and one mode's constraints
proc flat_inputs {} {
  set stage $::env(CHECK_FLAT_STAGE)
  set inputs {}
  foreach level {fha_top fha_port} variable {CHECK_FLAT_TOP CHECK_FLAT_PORT} {
    foreach kind {v spef} {
      set path $::env($variable)/$stage.$kind
      if {$stage ni {5_route 6_final} || ![file exists $path]} {
        error "no routed netlist and SPEF for $level ($path): the flat view needs both levels routed"
      }
      dict set inputs $level $kind $path
    }
  }
  return $inputs
}

proc load_flat {corners mode} {
  set inputs [flat_inputs]

  # The partition comes from its netlist, so its timing model stays out, and its register file joins the top's macros.
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libraries [lsearch -all -inline -not -glob $::env([string toupper $corner]_LIB_FILES) *fha_port*]
    lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
    foreach lib $libraries {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  read_verilog [dict get $inputs fha_port v]
  read_verilog [dict get $inputs fha_top v]
  link_design fha_top

  # Parasitics come before the constraints, whose port budgets take the layout's mean clock arrival, and again after
  # them, since a net whose arrival the constraints asked for keeps the load it had then. Sign-off reads them so.
  flat_parasitics $inputs
  set ::clock_tree_built 1
  unset -nocomplain ::env(SCAN_EN_FREE)
  read_sdc $::root/constraints/fha_top.$mode.sdc
  set_propagated_clock [all_clocks]
  partition_exceptions $mode
  flat_parasitics $inputs
  set ::parasitics "extracted, top and [llength [get_cells u_port*]] partition copies"
}

proc flat_parasitics {inputs} {
  read_spef [dict get $inputs fha_top spef]
  foreach copy [get_cells u_port*] {
    read_spef -path [get_full_name $copy] [dict get $inputs fha_port spef]
  }
}

# the partition's own exceptions, copy by copy
# The top's constraints find each domain by tracing from a clock port, and that trace ends at a partition's
# boundary, so the Gray pointers and reset handshakes inside a copy would be timed as same-period paths. Each copy's
# domains are traced from its own clock pins, through closed muxes too, and get the bounds of the partition's own
# constraints. In functional mode the chain links through a copy's scan ports are bounded below.
proc partition_exceptions {mode} {
  set crossing_bound 600

  # chain links through the copies
  # The top bounds each link between a lockup latch and a partition's scan pin, and the partition bounds its own part
  # from the pin to its flop, each at 600 ps, so the whole link across the boundary is held to the sum.
  if {$mode eq "func"} {
    unset_path_exceptions -through [get_pins u_port*/scan_in*]
    unset_path_exceptions -through [get_pins u_port*/scan_out*]
  }

  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  foreach copy [get_cells u_port*] {
    set name [get_full_name $copy]
    set domains {}
    foreach pin {core_clk rx_clk} {
      set members {}
      foreach cell [get_fanout -from [get_pins $name/$pin] -only_cells -trace_arcs all] {
        if {[dict exists $registers [get_full_name $cell]]} {
          lappend members $cell
        }
      }
      if {![llength $members]} {
        error "no registers behind $name/$pin"
      }
      dict set domains $pin $members
    }
    # the register file takes both clocks and joins neither domain, as in the partition's constraints
    set seen {}
    foreach pin {core_clk rx_clk} {
      foreach cell [dict get $domains $pin] {
        dict incr seen [get_full_name $cell]
      }
    }
    foreach pin {core_clk rx_clk} {
      dict set domains $pin [lmap cell [dict get $domains $pin] {
        if {[dict get $seen [get_full_name $cell]] > 1} continue
        set cell
      }]
    }
    foreach {launch capture} {core_clk rx_clk rx_clk core_clk} {
      set_max_delay $crossing_bound -ignore_clock_latency -from [dict get $domains $launch] -to [dict get $domains $capture]
      set_false_path -hold -from [dict get $domains $launch] -to [dict get $domains $capture]
    }
    if {$mode eq "func"} {
      foreach pins [list [get_pins $name/scan_in*] [get_pins $name/scan_out*]] {
        set_max_delay [expr {2 * $crossing_bound}] -ignore_clock_latency -through $pins
        set_false_path -hold -through $pins
      }
    }
  }
}
