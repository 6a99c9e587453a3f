# Mamore-SOVA fill and final database
source flow/platform.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)

# The detailed route, or the closing ECO with CLOSING_ECO=1
read_db $::env(FLOW_DIR)/$::env(FINAL_INPUT).odb
set block [ord::get_db_block]

# Fill every empty site
# Decap cells are left out, because after routing they can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supply_pins
write_db $::env(FLOW_DIR)/6_final.odb

# Draw the final layout without the power grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_DIR)/6_final.png
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_DIR)/6_final_small.png

# Netlist and DEF for streaming
# The keep-out's routing obstructions are dropped from the DEF only, since they are no
# shapes of the layout.
set physical_only [list {*}$::env(FILL_CELLS) $::env(TAP_CELL)]
write_verilog -remove_cells $physical_only $::env(FLOW_DIR)/6_final.v
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(FLOW_DIR)/6_final.def
