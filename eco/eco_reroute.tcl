# Mamore-SOVA late change: signal route of the patched database
#
# The late change opens some 550 nets beside the soft-output writer. Routed with
# every other net held as a special net (flow/eco_route.py), they did not converge:
# 150, 87, 77, 74 and 81 violations after rounds 1 to 5 (run release-5), all of
# them corner spacing, end-of-line keep-out and spacing between a newly routed
# wire and a held one. The router's checker shows why: on the routed result, in
# a 20 um window, it found 44 such violations with every net plain and one with
# the other nets held as special nets, as the route had seen them (run
# eco-blind). The router does not judge those rules against a held net's shapes.
#
# This stage therefore routes every signal net of the patched database again,
# with the frozen flow's layers and global-route adjustments: the placement stays
# as the patch and its repair left it, every frozen cell in place. The frozen
# flow's closing ECO (extraction, repair with unchanged cells locked, route of
# the repaired nets) then runs on the result.
#
#   ECO_REROUTE_STEP = global: wires, guides and access points removed, pin
#       access and global route, ECO_REROUTE_OUTPUT written
#   ECO_REROUTE_STEP = detail: detailed route of ECO_REROUTE_INPUT
source flow/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(ECO_REROUTE_INPUT)
set block [ord::get_db_block]
set reports [file rootname $::env(ECO_REROUTE_OUTPUT)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

if {$::env(ECO_REROUTE_STEP) eq "global"} {
    # Remove every signal wire and the earlier route's guides and access points
    # Stored access points on pins that the new pin access does not analyse stop
    # the router's write-back (DRT-0300, run eco-5).
    set wires 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} { continue }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr wires
        }
        $net clearGuides
    }
    set points 0
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
        incr points
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
    }
    puts "removed the wires of $wires nets and $points access points"
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
    set_global_routing_layer_adjustment M2 $::env(GRT_ADJUSTMENT_M2)
    pin_access
    global_route -congestion_iterations 100 -congestion_report_file $reports.congestion.rpt -verbose
    check_placement -verbose
} elseif {$::env(ECO_REROUTE_STEP) eq "detail"} {
    detailed_route -output_drc $reports.drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
        -drc_report_iter_step 5 -verbose 1
    if {![design_is_routed]} {
        error "unrouted nets remain"
    }
} else {
    error "ECO_REROUTE_STEP is $::env(ECO_REROUTE_STEP), not global or detail"
}
write_db $::env(ECO_REROUTE_OUTPUT)
puts "wrote $::env(ECO_REROUTE_OUTPUT)"
