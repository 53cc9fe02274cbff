# ANTENNA REPAIR
# Diodes go in wherever a net comes within the margin of the ratio limit, because every repair
# round after detailed routing costs another pass of the router.
repair_antennas -iterations $::env(ANTENNA_REPAIR_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
