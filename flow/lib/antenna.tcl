# Antenna check and repair

repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $flow(build_dir)/reports/antenna.rpt
