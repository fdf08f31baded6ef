# reset copies
# Timing-driven global placement buffers every net in a trial resize, and with the early age eject pick in the slot
# table it stopped there with RSZ-2008 (wire step options empty) on the buffer's reset net, the same with that net
# split in two. The outputs of the reset synchronizers and copies are left out of the trial, and
# post_global_place.tcl releases them before the scan chains are stitched and the resize after placement buffers them.
source $::env(RTR_FLOW_DIR)/reset_nets.tcl
set_dont_touch $reset_nets
utl::info FLW 940 "[llength $reset_nets] reset copy nets held out of the trial resize of global placement"
