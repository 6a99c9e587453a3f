# Mamore-SOVA placement repair and legalization
source flow/platform.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/4_2_stitch.odb
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_flow_sdc
set_flow_dont_use
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/4_place

# Wire parasitics
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Add new cells to the region they stand in (flow/stage.tcl)
add_new_cells_to_regions

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the new cells
global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports.grid_$net.rpt
}

# Stop on an unconstrained endpoint
check_constraints $reports.check_setup.rpt

# Report timing at SS
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} \
    -format full_clock_expanded > $reports.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]

# Count cells and their threshold flavours
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set channel [open $reports.summary.txt w]
puts $channel [format "worst_slack_ns %.3f" [expr {$worst * 1e9}]]
puts $channel [format "tns_ns %.3f" [expr {$total * 1e9}]]
puts $channel "cells $cells"
puts $channel [format "cell_area_um2 %.1f" $area]
puts $channel [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / $cells}]]
close $channel
report_design_area
puts [exec cat $reports.summary.txt]

write_db $::env(FLOW_DIR)/4_place.odb

# Draw the placed layout without the power grid
# Macros, the PLL keep-out's obstructions and the two region outlines show in it.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_DIR)/4_place.png
