# Swap the scan flops of critical paths to SLVT
# The scan flops are RVT and barred from repair, and at 1052.6 ps the trellis
# loop starts at a decision register whose clock to output took 99 ps at SS
# (run grade-1). Each flop that launches or captures a path within 60 ps of the
# repair margin takes the SLVT flop of the same size and pins, and setup is
# repaired again with the faster flops.
set flop_rvt SDFHx1_ASAP7_75t_R
set flop_slvt [[ord::get_db] findMaster SDFHx1_ASAP7_75t_SL]
set flop_limit [expr {$::env(SETUP_MARGIN) + 60}]
set swapped 0
foreach cell [get_cells -hierarchical -filter "ref_name == $flop_rvt"] {
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output || name == D"] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "INF" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    if {$slack < $flop_limit} {
        [sta::sta_to_db_inst $cell] swapMaster $flop_slvt
        incr swapped
    }
}
puts "swapped $swapped scan flops to SDFHx1_ASAP7_75t_SL"
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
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
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set cells 0
set slvt 0
set area 0.0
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
puts $channel "slvt_scan_flops $swapped"
close $channel
puts [exec cat $reports.summary.txt]
