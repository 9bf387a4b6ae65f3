lassign $argv level out sdc
set sources [lrange $argv 3 end]
file mkdir $out

# libraries at the slow corner
# LVT comes first, so that flops and clock buffers are LVT, and the SRAM views come last because the
# first file sets the units.
set cells $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $cells/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $cells/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $cells/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macros {fha_port {fakeram_256x64 fakeregfile_64x64} fha_top {fakeram_256x64 fakeram_256x128}}
foreach macro [dict get $macros $level] {
  read_liberty $cells/$macro.lib
}
read_lef -tech $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cells left to later steps
# Scan replacement needs a twin for every flop, so flops without one are barred. Weak cells and
# other clock gates are barred as in the platform.
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count 4

# the top's scan lockup latches, written in its RTL
if {$level eq "fha_top"} {
  unset_dont_use DLLx1_ASAP7_75t_R
}

# clock gate and clock mux on kit cells
# The wrappers' models are for simulation. Here each becomes fixed cells, so that case analysis on its select
# or test enable stops the other clock, and no consensus term of a logic mapping can join the two clocks.
set clock_cells $out/clock_cells.v
set channel [open $clock_cells w]
puts $channel "module fha_icg (input clk, input enable, input test_enable, output gated_clk);"
puts $channel "  ICGx1_ASAP7_75t_R u_icg_cell (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));"
puts $channel "endmodule"
puts $channel "module fha_clkmux (input clk_func, input clk_test, input test_mode, output clk_out);"
puts $channel "  wire func_mode;"
puts $channel "  INVx2_ASAP7_75t_L u_mux_select (.A(test_mode), .Y(func_mode));"
puts $channel "  AO22x2_ASAP7_75t_L u_mux_cell (.A1(clk_test), .A2(test_mode), .B1(clk_func), .B2(func_mode), .Y(clk_out));"
puts $channel "endmodule"
close $channel
set rtl {}
foreach source $sources {
  if {[file tail $source] ni {fha_icg.sv fha_clkmux.sv}} {
    lappend rtl $source
  }
}
lappend rtl $clock_cells

# registers as written
# Sign-off pairs registers by name with the RTL, so none is merged, dropped as constant or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$level eq "fha_top"} {
  read_rtl -top $level -blackbox fha_port -ignore_assertions $rtl
} else {
  read_rtl -top $level -ignore_assertions $rtl
}
read_sdc -read_dir /opt/signoff $sdc
set_dont_touch [get_cells -quiet -hierarchical {*u_icg_cell *u_mux_select *u_mux_cell}]

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat $out/synth.v
