# grebe_auth setup repair after placement

# Repair setup only
# Hold waits for the clock tree, because with ideal clocks every hold buffer
# would be a guess.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose

# Legalize the repaired cells
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
