# Rail slice timing ECO

# Runs after global routing. The routing stage fills it with the hold and
# setup fixes that the routed parasitics call for; until then it only reports
# the worst paths that routing left.
report_worst_slack -max
report_worst_slack -min
report_tns
