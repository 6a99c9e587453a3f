# Mamore-SOVA global placement
source flow/platform.tcl
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/3_pdn.odb
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_flow_sdc
set_flow_dont_use

# Wire parasitics
# Clock wires are estimated on M5, the layer the tree will use, rather than at the
# platform's average of 51 ohm/um.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place with the regions
# Timing-driven placement reweights nets from the resizer's estimate, which takes
# about twenty minutes an iteration at 140,000 cells, so a setting can leave it out.
# Routability-driven placement inflates the cells where the router's estimate
# is crowded, such as before the kernel store's 774 pins.
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
set routability_driven [expr {$::env(GPL_ROUTABILITY_DRIVEN) ? "-routability_driven" : ""}]
global_placement {*}$timing_driven -timing_driven_net_reweight_overflow {30} {*}$routability_driven \
    -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

write_db $::env(FLOW_DIR)/4_1_global.odb
