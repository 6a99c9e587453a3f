# Mamore-SOVA closing ECO on the routed database
# The last setup, hold, slew and clock slew misses of the routed design are
# repaired on extracted parasitics, with every unchanged cell locked. The wires of
# the nets whose pins changed or moved are removed, and flow/eco_route.py routes
# those nets alone in a session of its own.
source flow/platform.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)

# The closing ECO edits the routed design; the late change reuses this session on
# its patched database with ECO_INPUT, ECO_SPEF and ECO_OUTPUT.
proc eco_setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
set eco_input [eco_setting ECO_INPUT $::env(FLOW_DIR)/6_2_droute.odb]
set eco_spef [eco_setting ECO_SPEF $::env(FLOW_DIR)/6_3_eco.before.spef]
set eco_output [eco_setting ECO_OUTPUT $::env(FLOW_DIR)/6_3_1_eco.odb]
read_db $eco_input
read_corner_libs
set_flow_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Extracted parasitics of the routed wires, one set of rules for both corners
# The constraints are read after them, because the port budgets count from the
# register nearest the mean clock arrival, chosen when the constraints are read.
# Read before the parasitics, that choice missed sign-off's by up to 43 ps at FF,
# and 34 input ports missed hold by up to 5.9 ps at sign-off (run release-1).
read_spef $eco_spef
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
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

# Split the loads of every net whose loads miss the slew limit on the extracted wires
# repair_design judges a net by its driver. net2081, the net of a placement buffer
# with 130 loads, kept 58 loads at up to 0.365 ns against 0.32 at sign-off (runs
# noeco-1 and release-3) while its driver met the limit, because the wire's
# resistance slows the far loads. Each group of at most 32 loads, taken in order of
# x, gets a buffer at its centre.
proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
set split_nets {}
foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} continue
    dict set split_nets [get_full_name $net] $net
}
set split_buffers 0
dict for {name net} $split_nets {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $x $y $pin]
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / 32.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set sx 0
        set sy 0
        set pins {}
        foreach load $group {
            lassign $load x y pin
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend pins $pin
        }
        set cx [expr {$sx / double([llength $group]) / $dbu}]
        set cy [expr {$sy / double([llength $group]) / $dbu}]
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -location [list $cx $cy] -load_pins $pins \
            -buffer_name "slew_split_$split_buffers" -net_name "slew_split_net_$split_buffers"
        incr split_buffers
    }
    puts "[get_full_name $net]: [llength $loads] loads split over $groups buffers"
}
puts "$split_buffers buffers split the loads of [dict size $split_nets] nets"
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

# Remove the wires of the nets whose pins changed or moved
set after [net_signatures]
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "$touched nets changed"
write_db $eco_output
puts "wrote $eco_output"
