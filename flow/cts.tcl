# Timing repair on the built tree

# Move the leaf buffers next to their registers
source [file join [file dirname $::env(POST_CTS_TCL)] clock_leaves.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] repair_ports.tcl]

# Read the constraints again, since the port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Clock the SRAMs no later than the registers
source [file join [file dirname $::env(POST_CTS_TCL)] clock_macros.tcl]

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
