# placed-database repair round
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
