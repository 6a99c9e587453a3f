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
# in a region anywhere in its bounding box (each region is one rectangle). Port buffers start
# on the die edge, outside the rows, so a cell is first moved into the core.
proc add_new_cells_to_regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        set boxes [$region getBoundaries]
        set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        set count 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
            if {[[$inst getMaster] getType] ne "CORE"} continue
            lassign [$inst getLocation] x y
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
            if {$x1 <= $x && $x < $x2 && $y1 <= $y && $y < $y2} {
                $group addInst $inst
                incr count
            }
        }
        puts "added $count cells to region [$region getName]"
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
