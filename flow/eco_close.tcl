# Mamore-SOVA closing ECO on the routed database
# The last setup, hold, slew and clock slew misses of the routed design are
# repaired on extracted parasitics, and only new and resized cells move. Then the
# design is routed again from new guides. Rerouting only the changed nets, with
# global_route -start_incremental in a session that had not routed, gave guides
# for every net: the router reassigned all tracks over the kept wires, broke the
# connectivity of many nets and crashed (run eco-1).
source flow/platform.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/6_2_droute.odb
read_corner_libs
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/6_3_eco
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Extracted parasitics of the routed wires, one set of rules for both corners
proc extract {path} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $path
    read_spef $path
}
extract $reports.before.spef
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
puts [format "before: setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# What each net connects before the edits
proc net_signatures {} {
    set block [ord::get_db_block]
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_signatures]

# Register clock pins on a net that also drives tree buffers
# Such a register is clocked one level early, at the end of a long branch net,
# and its clock slew broke the limit at TT on a net that also feeds two SRAM
# clock buffers (run signoff-2). Each gets a buffer of the leaves' size beside it.
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            incr buffers
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]]} {
            lappend registers $iterm
        }
    }
    if {$buffers == 0} continue
    foreach iterm $registers {
        set name "clkbuf_eco_$count"
        incr count
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)] $name]
        set leaf [odb::dbNet_create $block "${name}_clk"]
        $leaf setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        $iterm connect $leaf
        lassign [$iterm getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "[[$iterm getInst] getName] clocked through $name from [$net getName]"
    }
}
puts "$count register clock pins given a buffer"

# Repair on the extracted parasitics
# The margins stand for the difference between this extraction and sign-off's.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations

# Legalize with every unchanged cell locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
add_new_cells_to_regions
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Count the nets whose pins changed or moved, then route the whole design again
set after [net_signatures]
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    incr touched
}
puts "$touched nets changed"
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUSTMENT_M2)
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports.congestion.rpt
detailed_route -output_drc $reports.drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
if {![design_is_routed]} {
    error "unrouted nets remain"
}

# Figures on the new extraction
extract $reports.after.spef
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} \
    -format full_clock_expanded > $reports.paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} \
    -format full_clock_expanded > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
write_summary $reports.summary.txt
puts [exec cat $reports.summary.txt]
write_db $::env(FLOW_DIR)/6_3_eco.odb
