# Mamore-SOVA global routing and repair
source flow/platform.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/5_cts.odb
read_corner_libs
# The placement's parasitics come before the SDC, because the port budgets'
# reference register is chosen when the SDC is read: chosen without them, it missed
# sign-off's choice, and 34 input ports missed hold at FF (run release-1).
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/6_1_groute

# Routing layers and capacity
# Signals and the clock stay on M2 to M7, so that M8 and M9 carry only the grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUSTMENT_M2)

# Route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports.congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "after routing: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair on the routed estimate
# The changed design is routed again from scratch, which takes less time here than
# incremental routing of the nets that repair and legalization moved.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -allow_setup_violations
add_new_cells_to_regions
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $reports.congestion_repaired.rpt -verbose
check_placement -verbose
global_connect
check_supply_pins

# Antennas
# The kit's LEF has no antenna rules, so this finds nothing, and it runs to prove that.
check_antennas -report_file $reports.antennas.rpt

# Reports at both corners
estimate_parasitics -global_routing
check_constraints $reports.check_setup.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} \
    -format full_clock_expanded > $reports.paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} \
    -format full_clock_expanded > $reports.hold.rpt
report_clock_skew -setup > $reports.skew.rpt
report_clock_skew -hold >> $reports.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
write_summary $reports.summary.txt
puts [exec cat $reports.summary.txt]

write_guides $::env(FLOW_DIR)/6_1_groute.guide
write_db $::env(FLOW_DIR)/6_1_groute.odb
