proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [dbu_to_um [$core xMin]] [dbu_to_um [$core yMin]] \
    [dbu_to_um [$core xMax]] [dbu_to_um [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [dbu_to_um [$die xMin]] [dbu_to_um [$die yMin]] \
    [dbu_to_um [$die xMax]] [dbu_to_um [$die yMax]]]
}

# instances of one master, in name order
proc instances_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]]]
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

# lower-left corner of the placed outline, whatever the orientation
proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 701 "[$inst getName] ([[$inst getMaster] getName]) at $x $y $orientation"
}

# ports spread evenly along one edge, on the edge layer's tracks
proc place_port_row {ports edge layer from to} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set grid [[ord::get_db_tech] findLayer $layer]
  set pitch [dbu_to_um [$grid getPitch]]
  set step [snap_down [expr {($to - $from) / $count}] $pitch]
  if {$step < 2 * $pitch} {
    utl::error FLW 702 "$count ports do not fit on $edge between $from and $to um on $layer"
  }
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      west { set location [list $die_x0 $position] }
      east { set location [list $die_x1 $position] }
      south { set location [list $position $die_y0] }
      north { set location [list $position $die_y1] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# bus bits in index order, most significant first when asked
proc port_bits {pattern {descending 0}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set names [lsort -dictionary $names]
  if {$descending} {
    set names [lreverse $names]
  }
  return $names
}

# rows give way to a routing channel, so neither cells nor taps land there
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set left [um_to_dbu $x0]
  set bottom [um_to_dbu $y0]
  set right [um_to_dbu $x1]
  set top [um_to_dbu $y1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set sites [expr {($left - $row_x) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $sites $site_width
    }
    set start [expr {$row_x + (($right - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($row_end - $start) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $row_y $orient HORIZONTAL $sites $site_width
    }
  }
}

# instances whose names start with one of the prefixes
# Names in the database escape their brackets, so prefixes are compared on the
# plain name.
proc instances_with_prefix {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $plain] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# a fence that holds these instances and no others
proc fence_instances {name insts x0 y0 x1 y1} {
  if {[llength $insts] == 0} {
    utl::error FLW 703 "fence $name would hold no instance"
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region [um_to_dbu $x0] [um_to_dbu $y0] [um_to_dbu $x1] [um_to_dbu $y1]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 704 "fence $name: [llength $insts] instances in $x0 $y0 $x1 $y1"
}
