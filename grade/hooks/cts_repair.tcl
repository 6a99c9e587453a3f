# Repair setup again after the hold repair
# The frozen stage repairs hold with setup misses allowed. At 1052.6 ps its 3,264
# hold buffers took setup from +4.8 to -43.4 ps at SS, on input ports whose
# buffers serve every register behind them (run grade-1).
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
add_new_cells_to_regions
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -placement
check_constraints $reports.check_setup.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} \
    -format full_clock_expanded > $reports.paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} \
    -format full_clock_expanded > $reports.hold.rpt
write_summary $reports.summary.txt
puts [exec cat $reports.summary.txt]
