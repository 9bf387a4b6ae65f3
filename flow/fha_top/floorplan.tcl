source $::env(FLOW_ROOT)/flow/fha_top/setup.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set site 0.054
set grid_y 2.16
set channel 12.096

# partitions in one column, the first at the north
# Origins sit on a 0.432 by 2.16 um grid, so that the partition's rows and
# M4 and M5 tracks continue the top's. The pitch is the largest on that grid
# that leaves at most 12 um between partitions.
set partitions [instances_of_master $::partition_master]
set count [llength $partitions]
if {$count != 8} {
  utl::error FLW 740 "expected eight $::partition_master, found $count"
}
lassign [master_size [lindex $partitions 0]] partition_w partition_h
set pitch [snap_down [expr {$partition_h + 12.0}] $grid_y]
set column [expr {($count - 1) * $pitch + $partition_h}]
set south [expr {round(($die_y1 - $die_y0 - $column) / 2 / $grid_y) * $grid_y}]
set index 0
foreach partition $partitions {
  set y [format %.3f [expr {$south + ($count - 1 - $index) * $pitch}]]
  place_block $partition $channel $y R0
  incr index
}
set spine_x0 [expr {$channel + $partition_w + $channel}]

# spine SRAMs flush with the east edge, pins facing the spine logic
# The map banks stand nearest the middle, beside the reconciler. The verdict
# pins enter through a gap between the two stacks.
set maps [instances_of_master fakeram_256x128]
set stores [instances_of_master fakeram_256x64]
if {[llength $maps] != 4 || [llength $stores] != 2} {
  utl::error FLW 741 "expected four fakeram_256x128 and two fakeram_256x64"
}
set middle [expr {($core_y0 + $core_y1) / 2}]
set gap 25.92
set spacing 2.16
lassign [master_size [lindex $maps 0]] ram_w map_h
set ram_x [snap_down [expr {$core_x1 - $ram_w}] $site]

set y [expr {[snap_down [expr {$middle + $gap / 2}] $grid_y] + $grid_y}]
foreach ram [list [lindex $maps 0] [lindex $maps 1] [lindex $stores 0]] {
  place_block $ram $ram_x $y R0
  set y [expr {$y + [lindex [master_size $ram] 1] + $spacing}]
}
set y [snap_down [expr {$middle - $gap / 2}] $grid_y]
foreach ram [list [lindex $maps 2] [lindex $maps 3] [lindex $stores 1]] {
  set y [snap_down [expr {$y - [lindex [master_size $ram] 1]}] $grid_y]
  place_block $ram $ram_x $y R0
  set y [expr {$y - $spacing}]
}

# transport registers beside their partition
# Each partition's spine registers are fenced in a strip at its height, so
# that the long hop is the planned one, from there to the middle.
set strip 6.48
set index 0
foreach partition $partitions {
  lassign [box_um $partition] x0 y0 x1 y1
  fence_instances spine_$index [instances_with_prefix [list "g_spine\[$index\]."]] \
    $spine_x0 [expr {$y0 + 1.08}] [expr {$spine_x0 + $strip}] [expr {$y1 - 1.08}]
  incr index
}

# reconciler and verdict stream beside the verdict pins
set reach 64.8
fence_instances middle [instances_with_prefix {u_recon. u_vout.}] [expr {$spine_x0 + $strip + 2.16}] \
  [expr {$middle - $reach}] [expr {$ram_x - 4.32}] [expr {$middle + $reach}]

# fronthaul pins level with the partition's own, so the wires run straight
set index 0
foreach partition $partitions {
  set origin_y [dbu_to_um [lindex [$partition getOrigin] 1]]
  foreach mterm [[$partition getMaster] getMTerms] {
    set name [$mterm getName]
    if {![regexp {^(fh_(.*)|rx_clk|rx_rst_n)$} $name -> whole field]} {
      continue
    }
    if {$field != ""} {
      set port fh${index}_$field
    } else {
      set port $name$index
    }
    set box [$mterm getBBox]
    set y [expr {$origin_y + [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    place_pin -pin_name $port -layer M4 -location [list $die_x0 $y] -force_to_die_boundary
  }
  incr index
}

# verdict stream, core clock and reset in the gap between the SRAM stacks
set east [concat [port_bits vd_tdata* 1] vd_tvalid vd_tlast vd_tready core_clk core_rst_n]
place_port_row $east east M4 [expr {$middle - $gap / 2 + 1.0}] [expr {$middle + $gap / 2 - 1.0}]

# register port and window at the north end, test at the south end
set north [concat win_strobe [port_bits win_symbol* 1] cfg_clk cfg_rst_n reg_req reg_write \
  [port_bits reg_addr* 1] [port_bits reg_wdata* 1] reg_ack [port_bits reg_rdata* 1]]
place_port_row $north north M5 [expr {$spine_x0 - $channel}] [expr {$die_x1 - 1.0}]
set south [concat scan_clk scan_mode scan_en [port_bits scan_in* 1] [port_bits scan_out* 1]]
place_port_row $south south M5 $spine_x0 [expr {$die_x1 - 1.0}]
