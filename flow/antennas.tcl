# Antenna repair on the global routes

repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
