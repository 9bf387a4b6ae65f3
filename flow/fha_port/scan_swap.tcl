source $::env(FLOW_ROOT)/flow/fha_port/setup.tcl

scan_swap_flops scan_en

# The swap makes new instances, and exceptions that named the old ones have
# lost them. Reading the constraints again binds them to the scan flops.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
