set stage $::env(FLOW_RESULTS)/$::env(FLOW_STAGE)
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set list [open $stage.lefs w]
puts $list [join $lefs \n]
close $list
