# Mamore-SOVA detailed routing
source flow/platform.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/6_1_groute.odb
set reports $::env(FLOW_DIR)/6_2_droute

# Route on M2 to M7
# M1 serves only pin access, and M8 and M9 stay with the grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports.drc.rpt -output_maze $reports.maze.log \
    -droute_end_iter $::env(DRT_END_ITERATION) -drc_report_iter_step 5 -verbose 1

# Antennas
# The kit's LEF has no antenna rules, so this finds nothing, and it runs to prove that.
check_antennas -report_file $reports.antennas.rpt

# Stop on an unrouted net
if {![design_is_routed]} {
    error "unrouted nets remain"
}
write_db $::env(FLOW_DIR)/6_2_droute.odb
