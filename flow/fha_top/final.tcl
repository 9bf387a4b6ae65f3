# M8 and M9 carry only the mesh, and the platform gives them no resistance,
# which stops the drop analysis of the final report. They take the values of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# bumps for the drop estimate
# Each rail is fed by 16 um bumps on a 50 um pitch, as the chip grid feeds the
# mesh, in place of the default 70 um bumps on 140 um with one in three used.
# The partitions draw no power in this estimate.
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1
