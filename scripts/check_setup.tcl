set root $::env(FLOW_ROOT)
set level $::env(FLOW_LEVEL)
set stage $::env(CHECK_STAGE)
set results $::env(FLOW_RESULTS)
set checks_dir $::env(CHECK_DIR)
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc judge {ok} {
  if {!$ok} {
    incr ::failures
    return FAIL
  }
  return pass
}

proc finish {name} {
  if {$::failures} {
    say "FAIL $name: $::failures item(s) over their limit"
    exit 1
  }
  say "PASS $name"
  exit 0
}

proc give_up {name reason} {
  say "FAIL $name: $reason"
  exit 1
}

# later stages from the flow have a tree and may have extracted parasitics
proc stage_has_tree {} {
  return [expr {$::stage ni {2_floorplan 3_place}}]
}

proc load_timing {corner mode} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::results/$::stage.odb
  set ::clock_tree_built [stage_has_tree]

  # Parasitics come before the constraints: their port budgets take the layout's mean clock arrival, which without
  # parasitics comes out about 17 ps later at the top and shifts every port path. Sign-off reads them in this order.
  set spef $::results/$::stage.spef
  if {[file exists $spef]} {
    read_spef $spef
    set ::parasitics "extracted ([file tail $spef])"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set ::parasitics "placement estimate, no SPEF at $::stage"
  }

  # The flow's variable frees scan_en for its own repair; the checks hold it as sign-off does.
  unset -nocomplain ::env(SCAN_EN_FREE)
  read_sdc $::root/constraints/$::level.$mode.sdc
  if {[stage_has_tree]} {
    set_propagated_clock [all_clocks]
  }

  # again after the constraints, since a net whose arrival the constraints asked for keeps the load it had then
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

# figures that another check wrote, as rows of words after a header line
proc read_rows {path first_word} {
  if {![file exists $path]} {
    error "missing $path"
  }
  set rows {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq $first_word} {
      lappend rows $line
    }
  }
  close $file
  return $rows
}
