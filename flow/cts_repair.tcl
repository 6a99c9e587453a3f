# Mamore-SOVA repair after the clock tree, at both corners
source flow/platform.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/5_1_tree.odb
read_corner_libs
set_flow_dont_use
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/5_cts
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time the built tree
# The SDC is read again so that the port budgets follow the tree's mean arrival.
# The parasitics come first, because the budgets' reference register is chosen when
# the SDC is read: chosen without them, it missed sign-off's choice, and 34 input
# ports missed hold at FF (run release-1).
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
report_clock_skew -setup > $reports.skew_pre.rpt
report_clock_skew -hold >> $reports.skew_pre.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports.pre_repair.rpt
puts [format "before repair: setup %.3f ns, hold %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Repair slew and capacitance, setup, then hold, at both corners
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -allow_setup_violations

# Legalize, with new cells in the regions they stand in
add_new_cells_to_regions
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -placement
check_constraints $reports.check_setup.rpt

# Reports at both corners
report_clock_skew -setup > $reports.skew.rpt
report_clock_skew -hold >> $reports.skew.rpt
report_clock_latency >> $reports.skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} \
    -format full_clock_expanded > $reports.paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} \
    -format full_clock_expanded > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
write_summary $reports.summary.txt
puts [exec cat $reports.summary.txt]

write_db $::env(FLOW_DIR)/5_cts.odb
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_DIR)/5_cts.png
