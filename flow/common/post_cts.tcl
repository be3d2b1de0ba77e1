# Port budgets against the built tree

# Read the mode's constraints again, now that at_mean_arrival can name the
# register nearest the mean clock arrival, then repair against them
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
repair_timing_helper
detailed_placement
