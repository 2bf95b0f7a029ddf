# Port budgets against the built tree, then the repair that the tree step skipped

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
