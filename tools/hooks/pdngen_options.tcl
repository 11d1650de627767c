# The grid builder feeds rail ends: where a rail runs on past its last strap by over half a
# pitch, as beside a macro, it adds a short strap there. Without it, a rail stub of 4 um beside
# an SRAM fed two clock buffers of the partition (run P6), which read 1.21% of static drop
# against its limit of 0.8%.
lappend pdngen_options -feed_rail_ends
