# FILLERS
# Every row is filled, because the rule deck checks the wells and implants of whole rows.
filler_placement $fill_masters
global_connect
check_placement
report_summary
