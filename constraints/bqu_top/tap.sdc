# bqu_top, TAP mode
# test_mode changes only with both resets applied, so it is held here as in functional mode,
# and the mode times the TAP's instruction and mode registers with no case analysis on them.
source [file dirname [info script]]/func.sdc
