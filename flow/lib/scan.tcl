# clock ports behind a pin, through buffers, gates and muxes
# The walk stops at test ports, so a scan clock mux leaves its functional clock.
proc clock_ports_of {iterm {depth 0}} {
  global scan_test_ports clock_port_cache
  set net [$iterm getNet]
  if {$net == "NULL" || $depth > 12} {
    return {}
  }
  set key [$net getName]
  if {[info exists clock_port_cache($key)]} {
    return $clock_port_cache($key)
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT" && [lsearch -exact $scan_test_ports [$bterm getName]] < 0} {
      lappend ports [$bterm getName]
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] != "CORE"} {
      continue
    }
    if {[$master isSequential] && ![string match "ICG*" [$master getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      if {[string match "ICG*" [$master getName]] && [[$input getMTerm] getName] != "CLK"} {
        continue
      }
      lappend ports {*}[clock_ports_of $input [expr {$depth + 1}]]
    }
  }
  set clock_port_cache($key) [lsort -unique $ports]
  return $clock_port_cache($key)
}

proc clock_port_of_inst {inst} {
  set ports [clock_ports_of [$inst findITerm CLK]]
  if {[llength $ports] != 1} {
    utl::error FLW 710 "[$inst getName] is clocked from '$ports', not from exactly one port"
  }
  return [lindex $ports 0]
}

proc net_of_bterm {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 711 "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc net_of_iterm {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set inst [$iterm getInst]
    set name "[$inst getName]_[[$iterm getMTerm] getName]_scan"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# a net left with no reader loses its tie cell too
proc drop_if_unread {net} {
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  foreach inst $ties {
    if {[string match "TIE*" [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc detach_iterm {iterm} {
  set net [$iterm getNet]
  if {$net != "NULL"} {
    $iterm disconnect
    drop_if_unread $net
  }
}

# plain flops to their scan twins, each with its name, drive and threshold voltage
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [net_of_bterm $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] != "CORE" || ![$master isSequential]} {
      continue
    }
    if {[string match "ICG*" $name] || [string match "DLL*" $name] || [string match "SDFH*" $name]} {
      continue
    }
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive flavour]} {
      utl::error FLW 712 "[$inst getName] is a $name, which has no scan twin in this flow"
    }
    set twin [$db findMaster "SDFHx${drive}_$flavour"]
    if {$twin == "NULL"} {
      utl::error FLW 713 "no SDFHx${drive}_$flavour for [$inst getName]"
    }
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    if {$group != "NULL"} {
      $group addInst $scan_inst
    }
    foreach {pin net} $connections {
      if {$net != "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  utl::info FLW 714 "$swapped flops swapped to scan flops"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through horizontal bands, west to east in even bands
proc serpentine_order {insts band_um} {
  set band [um_to_dbu $band_um]
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# equal shares along x (0) or y (1), each share in serpentine order
proc split_along {insts count band_um axis} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [inst_center $inst] $axis] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set total [llength $sorted]
  set shares {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    lappend shares [serpentine_order [lrange $sorted $first $last] $band_um]
  }
  return $shares
}

# a chain must not end on a synchronizer's first stage
proc keep_sync_off_end {flops} {
  global scan_sync_first_stage
  set last [expr {[llength $flops] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    if {![string match $scan_sync_first_stage [[lindex $flops $k] getName]]} {
      break
    }
  }
  if {$k < 0} {
    utl::error FLW 715 "chain holds only synchronizer first stages"
  }
  if {$k != $last} {
    set moved [lindex $flops $k]
    set flops [linsert [lreplace $flops $k $k] end $moved]
  }
  return $flops
}

# chain links, each an input pin and an output pin
proc flop_links {flops} {
  set links {}
  foreach inst $flops {
    lappend links [list [$inst findITerm SI] [$inst findITerm QN]]
  }
  return $links
}

proc stitch_chain {in_port links out_port} {
  set block [ord::get_db_block]
  set net [net_of_bterm $in_port]
  foreach link $links {
    lassign $link input output
    detach_iterm $input
    $input connect $net
    set net [net_of_iterm $output]
  }
  set bterm [$block findBTerm $out_port]
  set old [$bterm getNet]
  if {$old != "NULL"} {
    $bterm disconnect
    drop_if_unread $old
  }
  $bterm connect $net
  utl::info FLW 716 "chain $in_port to $out_port: [llength $links] links"
}

# lockup latch on the launching clock, open while it is low
proc lockup_link {name clock_net} {
  global scan_lockup_master
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_master] $name]
  [$latch findITerm CLK] connect $clock_net
  return [list [$latch findITerm D] [$latch findITerm Q]]
}

proc partition_link {inst chain} {
  return [list [$inst findITerm "scan_in\[$chain\]"] [$inst findITerm "scan_out\[$chain\]"]]
}
