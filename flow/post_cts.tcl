# Constraints and repair after the clock tree

# Read the flow SDC again with the tree built, so that port budgets count from the registers'
# mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(KALINITE_FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold at both corners, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Connect the supply pins of the new cells
global_connect
