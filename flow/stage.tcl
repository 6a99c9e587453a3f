# Mamore-SOVA procedures of the stages from the clock tree on

# Liberty at both corners
# Setup is repaired at SS and hold at SS and FF, as sign-off times them; the SRAMs'
# typical view stands in at both.
proc read_corner_libs {} {
    define_corners slow fast
    foreach lib [corner_libs SS] {
        read_liberty -corner slow $lib
    }
    foreach lib [corner_libs FF] {
        read_liberty -corner fast $lib
    }
}

# Add new cells to the region they stand in
# Repair buffers join no group, and the legalizer keeps cells of no group out of a
# region, which would push them away from the paths they serve. A cell counts as
# in a region anywhere in its bounding box (each region is one rectangle). A cell
# that stands on a macro or within 5 um of it, where the placer drops cells for
# the macro's pins, joins the nearest region within 10 um, since the legalizer
# finds no place for a cell of no group where every free site near it belongs
# to a region (DPL-0036). Port buffers start
# on the die edge, outside the rows, so a cell is first moved into the core.
proc add_new_cells_to_regions {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {10 * $dbu}]
    set apron [expr {5 * $dbu}]
    set core [$block getCoreArea]
    set boxes {}
    foreach region [$block getRegions] {
        set outline [$region getBoundaries]
        lappend boxes [list [lindex [$region getGroups] 0] \
            [tcl::mathfunc::min {*}[lmap box $outline {$box xMin}]] \
            [tcl::mathfunc::min {*}[lmap box $outline {$box yMin}]] \
            [tcl::mathfunc::max {*}[lmap box $outline {$box xMax}]] \
            [tcl::mathfunc::max {*}[lmap box $outline {$box yMax}]]]
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] - $apron}] [expr {[$box yMin] - $apron}] \
                [expr {[$box xMax] + $apron}] [expr {[$box yMax] + $apron}]]
        }
    }
    array set count {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
        set on_macro 0
        foreach macro $macros {
            lassign $macro mx1 my1 mx2 my2
            if {$mx1 <= $x && $x < $mx2 && $my1 <= $y && $y < $my2} {
                set on_macro 1
                break
            }
        }
        set best ""
        set best_distance 0
        foreach entry $boxes {
            lassign $entry group x1 y1 x2 y2
            set dx [expr {max($x1 - $x, 0, $x - $x2 + 1)}]
            set dy [expr {max($y1 - $y, 0, $y - $y2 + 1)}]
            set distance [expr {$dx + $dy}]
            if {$distance == 0 || ($on_macro && $distance <= $reach)} {
                if {$best eq "" || $distance < $best_distance} {
                    set best $group
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} {
            $best addInst $inst
            incr count([$best getName])
        }
    }
    foreach entry $boxes {
        set name [[lindex $entry 0] getName]
        puts "added [expr {[info exists count($name)] ? $count($name) : 0}] cells to region $name"
    }
}

# A stage's main figures: slack at each corner, cells, area and SLVT share
proc write_summary {path} {
    set block [ord::get_db_block]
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
    set channel [open $path w]
    foreach corner {slow fast} {
        foreach {kind flag} {setup -max hold -min} {
            puts $channel [format "%s_%s_wns_ps %.1f" $kind $corner [worst_slack -corner $corner $flag]]
            puts $channel [format "%s_%s_tns_ps %.1f" $kind $corner [total_negative_slack -corner $corner $flag]]
        }
    }
    puts $channel "cells $cells"
    puts $channel [format "cell_area_um2 %.1f" $area]
    puts $channel [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / $cells}]]
    close $channel
}
