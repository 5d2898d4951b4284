# Repair behind the clock tree

# Read the constraints again now that the tree is built, so that the port budgets
# count from the clock's mean arrival
set ::clock_tree_built 1
read_sdc $::env(OLM_SDC_FILE)
estimate_parasitics -placement

repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
