# The ratio margin covers the SRAM inputs, whose gate area is only an estimate
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
