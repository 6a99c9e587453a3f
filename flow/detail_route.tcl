# Mamore-SOVA detailed routing
source flow/platform.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/6_1_groute.odb
set reports $::env(FLOW_DIR)/6_2_droute

# Route on M2 to M7
# M1 serves only pin access, and M8 and M9 stay with the grid.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports.drc.rpt -output_maze $reports.maze.log \
    -droute_end_iter $::env(DRT_END_ITERATION) -drc_report_iter_step 5 -verbose 1

# Antennas
# The kit's LEF has no antenna rules, so this finds nothing, and it runs to prove that.
check_antennas -report_file $reports.antennas.rpt

# Stop on an unrouted net
if {![design_is_routed]} {
    error "unrouted nets remain"
}
write_db $::env(FLOW_DIR)/6_2_droute.odb
