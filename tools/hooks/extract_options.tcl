# Extraction of a routed stage keeps its parasitics despite router faults that are left, so
# that a route with a few shorts is still timed; the routed check counts those faults
lappend extract_options -allow_connection_faults
