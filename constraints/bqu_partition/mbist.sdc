# bqu_partition, MBIST mode
# The engine runs on clk_core with bist_run high and test_mode low, so the mode has the
# clock and pins of functional mode.
source [file dirname [info script]]/func.sdc
