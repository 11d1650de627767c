# bqu_top, MBIST mode
# The engines run on clk_core with the TAP holding MBIST_RUN and test_mode low, so the mode
# has the clocks, pins and crossings of functional mode.
source [file dirname [info script]]/func.sdc
