# Repair settings for the resize step

source [file join [file dirname [info script]] free_scan_enable.tcl]

# Split nets of more than 32 loads. Neither Liberty nor the constraints limit fanout, and one
# BUFx10 left driving 105 accumulator loads over 30 um ended at 0.326 ns of slew at FF in
# sign-off, although repair had kept it 15% inside the limit on its estimates.
set_max_fanout 32 [current_design]
