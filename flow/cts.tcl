# Mamore-SOVA clock tree
source flow/platform.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/4_place.odb
read_corner_libs
read_flow_sdc
set_flow_dont_use
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/5_cts

# Wire parasitics
# Clock wires are estimated on M5, where the tree is routed, rather than at the
# platform's average of 51 ohm/um.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# A buffer at each port that switches
# clk gets the tree's root buffer instead.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Take the SRAMs' clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well before
# the registers. The pins are joined to the register tree's leaves afterwards.
# The kernel store's clock gate, whose only load is the SRAM, goes the same way.
set clock_net [$block findNet clk]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend sram_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        set macro_only 1
        foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                set macro_only 0
            }
        }
        if {$macro_only} {
            lappend sram_pins $iterm
        }
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}
puts "took [llength $sram_pins] SRAM clock pins off the tree"

# Move the kernel store's clock gate to the SRAM's clock pin
# The gate is also given four times the drive, because its single drive takes
# about 200 ps into the SRAM's 25 fF clock pin at SS.
foreach iterm $sram_pins {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lassign [$load getAvgXY] found x y
            $inst setLocation $x $y
        }
    }
}

# Legalize the new and moved cells
add_new_cells_to_regions
detailed_placement

# Build the tree
# Dummy loads are left out, because with two corners loaded the builder looks for
# their cell in the fast corner's Liberty and stops with CTS-0118.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels \
    -repair_clock_nets -dont_use_dummy_load

# Hang each SRAM clock pin on the register tree at the level of its leaves
# A leaf net is one that a tree buffer drives and that reaches register clock pins.
# Leaves behind a clock gate are passed over by tracing each one up to the port.
proc ungated {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [expr {[$net getName] eq "clk"}]
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$driver ne "" && $sinks > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]] && [ungated $net]} {
        lappend leaves [list $net {*}[lrange [$driver getAvgXY] 1 2]]
    }
}
puts "[llength $leaves] leaf nets"

# Each SRAM gets a clock buffer of its own beside its pin, driven from the net
# above the nearest leaf, so that it sits at the leaves' level. Hung on a leaf
# net as a load, the SRAM's 25 fF pin at the end of a long wire slowed that
# leaf's clock to 108 ps of slew at TT and put the SRAM 30 ps after the
# registers at FF, which broke hold on its enable (run signoff-1). The kernel
# store's clock gate takes the same place instead of a buffer.
set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set count 0
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer ""
    foreach leaf_iterm [$best getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
            set leaf_buffer [$leaf_iterm getInst]
        }
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set name "clkbuf_sram_$count"
        incr count
        set buffer [odb::dbInst_create $block $sram_buffer $name]
        set net [odb::dbNet_create $block "${name}_clk"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set driven "$name on [$parent getName]"
    } else {
        $iterm connect $parent
        set driven [$parent getName]
    }
    puts [format "%s/%s from %s, beside leaf %s %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
        $driven [$leaf_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Give registers on a branch net a buffer of their own
# The builder leaves a few registers on nets that also drive tree buffers. Such a
# register is clocked a level early at the end of a long branch wire, and one had
# 90.9 ps of clock slew at TT on a net that also feeds two SRAM clock buffers (run
# signoff-2). The registers of each such net move to one leaf-sized buffer placed
# at their centre.
set leaf_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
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
    if {$buffers == 0 || [llength $registers] == 0} continue
    set name "clkbuf_branch_$count"
    incr count
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf [odb::dbNet_create $block "${name}_clk"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $leaf
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    $buffer setPlacementStatus PLACED
    puts "[llength $registers] registers on [$net getName] clocked through $name"
}
puts "$count branch nets had registers"

# Legalize and save the tree
add_new_cells_to_regions
detailed_placement
write_db $::env(FLOW_DIR)/5_1_tree.odb
