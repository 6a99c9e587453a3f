# Mamore-SOVA speed grade: closing ECO by threshold-voltage swaps
#
# The frozen flow's closing ECO inserts and resizes cells and routes the nets
# that changed with every other net held. On the speed grade's detailed route
# (run grade-2) that route did not converge: 46, 55 and 79 violations after
# rounds 1 to 3, corner spacing and end-of-line rules that the router does not
# judge against held nets. This stage changes no wire instead: it only swaps
# cells between the kit's RVT, LVT and SLVT flavours, whose layouts have the same
# size, pins and pin shapes (checked below), so that the routed wires stay valid
# and the stage needs no route at all.
#
# Setup misses within ECO_SETUP_MARGIN take a faster flavour on their worst path,
# and hold misses within ECO_HOLD_MARGIN a slower one, one cell at a time: the
# cell whose swap gains most at the endpoint, provided that the other check's
# slack at every pin of the cell stays within its margin. Timing is on the
# detailed route's extraction, as in the frozen closing ECO.
#
# A swap that would need any other change is not made. An endpoint that swaps
# leave within its margin is listed, and one that they leave failing fails the
# stage.
source $::env(FLOW_SCRIPTS)/platform.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl
set_thread_count $::env(THREADS)

set eco_input $::env(ECO_INPUT)
set eco_spef $::env(ECO_SPEF)
set eco_output $::env(ECO_OUTPUT)
set setup_margin [expr {double($::env(ECO_SETUP_MARGIN))}]
set hold_margin [expr {double($::env(ECO_HOLD_MARGIN))}]
set max_swaps $::env(ECO_MAX_SWAPS)

read_db $eco_input
read_corner_libs
set block [ord::get_db_block]
set db [ord::get_db]
read_spef $eco_spef
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

proc worst {kind} {
    if {$kind eq "setup"} {
        return [worst_slack -max]
    }
    return [worst_slack -min]
}
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "before: setup %.1f ps at SS, hold %.1f ps at FF, hold %.1f ps at SS" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]

# The flavours of the kit, slowest first
set flavours {R L SL}
proc flavour_of {name} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
        return [list $stem $flavour]
    }
    return {}
}

# Two masters are interchangeable on a routed layout when their size, pins and
# pin shapes are the same
set same_layout [dict create]
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
    }
    # The flavours differ in their implant layers (RVTN, LVTN, SLVTN and so on),
    # which the router never sees: only routing and cut layers count
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
        lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [$master getWidth] [$master getHeight] [lsort $shapes] [lsort $obstructions]]
}
proc interchangeable {from to} {
    global same_layout db
    set key "$from $to"
    if {![dict exists $same_layout $key]} {
        set a [$db findMaster $from]
        set b [$db findMaster $to]
        dict set same_layout $key [expr {$a ne "NULL" && $b ne "NULL" && [pin_shapes $a] eq [pin_shapes $b]}]
    }
    return [dict get $same_layout $key]
}

# The flavour one step faster or slower, or "" where there is none
proc neighbour {master direction} {
    global flavours
    set parts [flavour_of $master]
    if {$parts eq ""} { return "" }
    lassign $parts stem flavour
    set index [expr {[lsearch $flavours $flavour] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $flavours]} { return "" }
    set other "$stem[lindex $flavours $index]"
    if {![interchangeable $master $other]} { return "" }
    if {[get_lib_cells -quiet */$other] eq ""} { return "" }
    return $other
}

# The leaf cells of a path, launch register included, that are not clock tree cells
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[lsearch -exact $cells $name] >= 0} continue
        set dbinst [$::block findInst $name]
        if {$dbinst eq "NULL" || [[$dbinst getMaster] isBlock]} continue
        lappend cells $name
    }
    return $cells
}

# The worst slack of the other check at any pin of a cell
proc cell_slack {name kind} {
    set property [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]
    set worst 1e30
    foreach pin [get_pins -quiet $name/*] {
        set value [get_property $pin $property]
        if {$value ne "" && $value ne "INF" && $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

proc endpoint_slack {endpoint kind} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -to $endpoint -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} { return 1e30 }
    return [get_property [lindex $paths 0] slack]
}

# Swap a cell's master in the database
# The timer follows the database and keeps the extracted parasitics of the
# cell's nets, which a swap leaves as they are.
proc swap {name master} {
    set inst [$::block findInst $name]
    if {![$inst swapMaster [$::db findMaster $master]]} {
        error "$name: swap to $master failed"
    }
}

# One endpoint: swap the best cell of its worst path until it meets its margin
set swaps {}
proc mend {endpoint kind} {
    global setup_margin hold_margin swaps
    set margin [expr {$kind eq "setup" ? $setup_margin : $hold_margin}]
    set other [expr {$kind eq "setup" ? "hold" : "setup"}]
    set other_margin [expr {$kind eq "setup" ? $hold_margin : $setup_margin}]
    set direction [expr {$kind eq "setup" ? "faster" : "slower"}]
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    while {1} {
        set paths [find_timing_paths -to $endpoint -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} { return "" }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        if {$slack >= $margin} { return "" }
        set best ""
        set best_slack $slack
        foreach name [path_cells $path] {
            set from [[[$::block findInst $name] getMaster] getName]
            set to [neighbour $from $direction]
            if {$to eq ""} continue
            set before_other [cell_slack $name $other]
            swap $name $to
            set after [endpoint_slack $endpoint $kind]
            set after_other [cell_slack $name $other]
            swap $name $from
            # The timer's incremental update went astray after a trial and its
            # undo without a query of the whole design in between: a run without
            # this line read -409.6 ps at the end, and +16.4 ps with it (runs
            # grade-vt-1 and grade-vt-2)
            worst_slack -max
            # The other check may not fall below its margin, nor further where
            # it already was below
            if {$after_other < $other_margin && $after_other < $before_other} continue
            if {$after > $best_slack + 0.05} {
                set best [list $name $from $to]
                set best_slack $after
            }
        }
        if {$best eq ""} {
            puts [format "%s %s: %.1f ps, no swap on its worst path gains" $kind [get_full_name $endpoint] $slack]
            return $slack
        }
        lassign $best name from to
        swap $name $to
        worst_slack -max
        lappend swaps [list $name $from $to]
        puts [format "%s %s: %.1f -> %.1f ps, %s %s -> %s" $kind [get_full_name $endpoint] $slack $best_slack \
            $name $from $to]
        if {[llength $swaps] >= $::max_swaps} {
            error "more than $::max_swaps swaps"
        }
    }
}

# Placement and connectivity before the swaps
proc layout_signature {} {
    set signature {}
    foreach inst [$::block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins [list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
        }
        lappend signature [list [$inst getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus] [lsort $pins]]
    }
    return [lsort $signature]
}
proc wire_signature {} {
    set count 0
    set total 0
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr count
        set total [expr {$total + [$wire length] + [$wire count]}]
    }
    return [list $count $total]
}
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set layout_before [layout_signature]
set wires_before [wire_signature]

# Rounds over every endpoint within the margins, until a round swaps nothing
set unmended {}
for {set round 1} {$round <= 5} {incr round} {
    set count [llength $swaps]
    set unmended {}
    foreach kind {setup hold} {
        set delay [expr {$kind eq "setup" ? "max" : "min"}]
        set margin [expr {$kind eq "setup" ? $setup_margin : $hold_margin}]
        set endpoints {}
        foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 10000 \
                -endpoint_path_count 1] {
            lappend endpoints [get_property $path endpoint]
        }
        puts "round $round: [llength $endpoints] $kind endpoints under [format %.1f $margin] ps"
        foreach endpoint $endpoints {
            set left [mend $endpoint $kind]
            if {$left ne ""} {
                lappend unmended [list $kind [get_full_name $endpoint] $left]
            }
        }
    }
    if {[llength $swaps] == $count} break
}

# Slew
# Sign-off read up to 0.336 ns at FF, against the Liberty's 0.32 ns, on the
# loads of two LVT buffers with fanouts of 105 and 129 (run release-9). The
# driver of each pin within ECO_SLEW_MARGIN percent of the limit takes a faster
# flavour, one step at a time, while hold at its pins stays within its margin.
set slew_margin [expr {double($::env(ECO_SLEW_MARGIN))}]
set liberty_slew_limit 320.0
proc slew_pins {limit} {
    set_max_transition $limit [current_design]
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            if {$pin ni $pins} { lappend pins $pin }
        }
    }
    return $pins
}
proc driver_of {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { return "" }
    if {[get_property $pin direction] eq "output"} {
        return [get_full_name [get_cells -of_objects $pin]]
    }
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
            return [get_full_name [get_cells -of_objects $other]]
        }
    }
    return ""
}
set slew_threshold [expr {$liberty_slew_limit * (1.0 - $slew_margin / 100.0)}]
set drivers {}
set near_pins [slew_pins $slew_threshold]
foreach pin $near_pins {
    set driver [driver_of $pin]
    if {$driver ne "" && $driver ni $drivers && [$block findInst $driver] ne "NULL"} {
        lappend drivers $driver
    }
}
puts [format "slew: %d pins over %.0f ps, %d drivers" [llength $near_pins] $slew_threshold [llength $drivers]]
foreach name $drivers {
    while {1} {
        set from [[[$block findInst $name] getMaster] getName]
        set to [neighbour $from faster]
        if {$to eq ""} break
        set before_hold [cell_slack $name hold]
        swap $name $to
        worst_slack -max
        set after_hold [cell_slack $name hold]
        if {$after_hold < $hold_margin && $after_hold < $before_hold} {
            swap $name $from
            worst_slack -max
            puts [format "slew: %s kept as %s, hold at its pins would fall to %.1f ps" $name $from $after_hold]
            break
        }
        lappend swaps [list $name $from $to]
        puts "slew: $name $from -> $to"
    }
}
set slew_left [slew_pins $liberty_slew_limit]
puts [format "slew: %d pins over %.0f ps after the swaps, %d over %.0f ps" \
    [llength [slew_pins $slew_threshold]] $slew_threshold [llength $slew_left] $liberty_slew_limit]
set_max_transition $liberty_slew_limit [current_design]
if {[llength $slew_left]} {
    error "[llength $slew_left] pins over the slew limit, and no swap mends them"
}

# Bad inputs for the checks below (make selftest-eco-vt): a swap to another
# size, or a wire removed
if {[info exists ::env(ECO_VT_SELFTEST)]} {
    if {$::env(ECO_VT_SELFTEST) eq "resize"} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
                swap [$inst getName] BUFx4_ASAP7_75t_R
                puts "selftest: [$inst getName] resized to BUFx4_ASAP7_75t_R"
                break
            }
        }
    } elseif {$::env(ECO_VT_SELFTEST) eq "wire"} {
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "selftest: wire of [$net getName] removed"
                break
            }
        }
    } else {
        error "ECO_VT_SELFTEST is $::env(ECO_VT_SELFTEST), not resize or wire"
    }
}

# Nothing but masters may have changed, and only between interchangeable flavours
if {[layout_signature] ne $layout_before} {
    error "the swaps changed the placement or the connectivity"
}
if {[wire_signature] ne $wires_before} {
    error "the swaps changed the wires"
}
set changed 0
foreach inst [$block getInsts] {
    set from [dict get $masters_before [$inst getName]]
    set to [[$inst getMaster] getName]
    if {$from eq $to} continue
    if {![interchangeable $from $to]} {
        error "[$inst getName]: $from and $to differ in layout"
    }
    incr changed
}
puts "$changed cells swapped in [llength $swaps] swaps, every placement, pin and wire unchanged"
puts [format "after: setup %.1f ps at SS, hold %.1f ps at FF, hold %.1f ps at SS" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
set flavour_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set parts [flavour_of [[$inst getMaster] getName]]
    if {$parts ne ""} { dict incr flavour_count [lindex $parts 1] }
}
puts "flavours: [dict get $flavour_count R] RVT, [dict get $flavour_count L] LVT, [dict get $flavour_count SL] SLVT"
# The design's worst slacks, timed afresh, must agree with the endpoints' view
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
if {$setup_after < min($setup_margin, $setup_before) - 0.05 || $hold_after < min($hold_margin, $hold_before) - 0.05} {
    error [format "after the swaps the worst slacks are %.1f ps (setup) and %.1f ps (hold)" $setup_after $hold_after]
}
# Endpoints left within a margin are listed; one left with negative slack fails
# the stage
set missed 0
foreach item $unmended {
    lassign $item kind endpoint left
    puts [format "left within the %s margin: %s at %.1f ps" $kind $endpoint $left]
    if {$left < 0} { incr missed }
}
if {$missed} {
    error "$missed endpoints miss timing, and no swap mends them"
}
write_db $eco_output
puts "wrote $eco_output"
