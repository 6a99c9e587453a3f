# Mamore-SOVA floorplan
source flow/platform.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_verilog $::env(FLOW_DIR)/1_synth.v
link_design sova
read_flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Take the outline frozen at RTL freeze
# The die was sized once from the synthesized area at 52% utilization over the core
# less the PLL keep-out (the derivation is in the specification), and is now fixed,
# so that a closure change to the netlist cannot move it. The PLL area follows from
# the die as fractions of its width and height.
set pll_width $::env(PLL_WIDTH)
set pll_height $::env(PLL_HEIGHT)
set pll_halo $::env(PLL_HALO)
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set core_margin [expr {round($::env(CORE_MARGIN) * $dbu / $row_height) * $row_height}]
set die_height [expr {round($::env(DIE_HEIGHT) * $dbu)}]
set die_width [expr {round($::env(DIE_WIDTH) * $dbu)}]
if {($die_height - 2 * $core_margin) % $row_height != 0 || ($die_width - 2 * $core_margin) % $site_width != 0} {
    error "the frozen outline is not a whole number of rows and sites inside the core margin"
}
proc microns {values} {
    global dbu
    return [lmap value $values {expr {double($value) / $dbu}}]
}
set core_x1 $core_margin
set core_y1 $core_margin
set core_x2 [expr {$die_width - $core_margin}]
set core_y2 [expr {$die_height - $core_margin}]
initialize_floorplan -die_area [microns [list 0 0 $die_width $die_height]] \
    -core_area [microns [list $core_x1 $core_y1 $core_x2 $core_y2]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um" {*}[microns [list $die_width $die_height]]]

# Block the PLL corner
# The keep-out with its halo is snapped outward to the placement grid. Routing on
# M1 to M7 is blocked there, while the grid's M8 and M9 may cross it. Placement is
# blocked by having no rows there: a placement blockage would do the same, but the
# global placer subtracts its area from every placement region.
proc snap_up {value step} {
    return [expr {int(ceil(double($value) / $step)) * $step}]
}
proc snap_down {value step} {
    return [expr {int(floor(double($value) / $step)) * $step}]
}
set keepout_x [snap_up [expr {$pll_width * $die_width + $pll_halo * $dbu}] $site_width]
set keepout_y [snap_up [expr {$pll_height * $die_height + $pll_halo * $dbu}] $row_height]
set tech [ord::get_db_tech]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $name] 0 0 $keepout_x $keepout_y
}
puts [format "PLL keep-out with halo to x %.3f y %.3f um" {*}[microns [list $keepout_x $keepout_y]]]

# Start the rows beside the keep-out at its east edge
# The row whose lower rail lies on the keep-out's north edge is cut too, so that
# no rail reaches into the halo.
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 1] > $keepout_y} continue
    set spacing [$row getSpacing]
    set last [[$row getBBox] xMax]
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $keepout_x [lindex $origin 1] $orient HORIZONTAL \
        [expr {($last - $keepout_x) / $spacing}] $spacing
}

# Find the macros
set capture {}
set softout {}
set kernel {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    switch -glob [$inst getName] {
        u_capture* { lappend capture [list [$inst getName] $inst] }
        u_softout* { lappend softout [list [$inst getName] $inst] }
        u_kernel* { lappend kernel [list [$inst getName] $inst] }
        default { error "macro [$inst getName] belongs to no row" }
    }
}
if {[llength $capture] != 9 || [llength $softout] != 5 || [llength $kernel] != 1} {
    error "expected 9 capture, 5 soft-output and 1 kernel macros"
}
set capture [lmap entry [lsort -dictionary -index 0 $capture] {lindex $entry 1}]
set softout [lmap entry [lsort -dictionary -index 0 $softout] {lindex $entry 1}]
set kernel [lindex $kernel 0 1]

# Derive the pin channels
# Nine capture and five soft-output macros share the core width with eight
# channels, five in the capture row (four pairs and the single) and three in the
# soft-output row. The rows meet below the kernel store and never overlap in x.
# Each macro takes whole sites, so that all of them stay on the placement grid.
set macro_width [snap_up [[[lindex $capture 0] getMaster] getWidth] $site_width]
set macro_height [[[lindex $capture 0] getMaster] getHeight]
set channel [snap_down [expr {($core_x2 - $core_x1 - 14 * $macro_width) / 8}] $site_width]
set channel_um [expr {double($channel) / $dbu}]
puts [format "pin channels %.3f um" $channel_um]
if {$channel_um < $::env(MIN_CHANNEL)} {
    error [format "pin channel %.3f um is under %s um" $channel_um $::env(MIN_CHANNEL)]
}

# Place macros on the grid
# Rows are flush with the core's north and south edges, moved inward to the M4
# pitch so that the macros' pins meet the tracks.
set m4_pitch [[$tech findLayer M4] getPitch]
set north_y [snap_down [expr {$core_y2 - $macro_height}] $m4_pitch]
set south_y [snap_up $core_y1 $m4_pitch]
proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [microns [list $x $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Place the capture row from the west
# Pairs face each other across a channel: MY with pins east, then R0 with pins west.
set x $core_x1
for {set index 0} {$index < 9} {incr index} {
    set inst [lindex $capture $index]
    if {$index % 2 == 0} {
        place_at $inst $x $north_y MY
        set x [expr {$x + $macro_width + $channel}]
    } else {
        place_at $inst $x $north_y R0
        set x [expr {$x + $macro_width}]
    }
}
set capture_end [expr {$x - $channel}]

# Place the kernel store east of the last channel, pins facing east
set kernel_x $x
set kernel_width [snap_up [[$kernel getMaster] getWidth] $site_width]
set kernel_height [[$kernel getMaster] getHeight]
set kernel_y [snap_down [expr {$core_y2 - $kernel_height}] $m4_pitch]
place_at $kernel $kernel_x $kernel_y MY

# Place the soft-output row from the kernel store east
# The single macro comes first, with its pins facing west towards the trellis core.
set softout_start $kernel_x
set x [expr {$kernel_x + $channel}]
place_at [lindex $softout 0] $x $south_y R0
set x [expr {$x + $macro_width}]
foreach {west east} [lrange $softout 1 end] {
    place_at $west $x $south_y MY
    set x [expr {$x + $macro_width + $channel}]
    place_at $east $x $south_y R0
    set x [expr {$x + $macro_width}]
}
if {$x > $core_x2} {
    error "soft-output row ends past the core's east edge"
}
if {$capture_end > $softout_start} {
    error "capture and soft-output rows overlap in x"
}
set softout_top [expr {$south_y + $macro_height}]

# Insert taps and cut rows
# Rows are cut at the macros' halos, and every row piece gets a tap at each end,
# which keeps cells in the short channel rows near a tap.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Pin edges
proc port_names {patterns} {
    global block
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {$found eq ""} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}
proc span {low high} {
    return [format "%.3f-%.3f" {*}[microns [list $low $high]]]
}
set pin_margin [expr {round($::env(PIN_MARGIN) * $dbu)}]

# Samples on the west edge between the keep-out and the capture row
set_io_pin_constraint -group -order -pin_names [port_names {smp_valid smp_data*}] \
    -region left:[span [expr {$keepout_y + $pin_margin}] [expr {$north_y - $pin_margin}]]

# Soft outputs on the east edge above the soft-output row
set_io_pin_constraint -group -order -pin_names [port_names {so_valid so_first so_data* so_ready}] \
    -region right:[span [expr {$softout_top + $pin_margin}] [expr {$core_y2 - $pin_margin}]]

# Packets on the north edge east of the kernel store
set reset_x [expr {$core_x2 - $pin_margin}]
set_io_pin_constraint -group -order \
    -pin_names [port_names {cmd_valid cmd_data* cmd_ready sts_valid sts_data* sts_ready}] \
    -region top:[span [expr {$kernel_x + $kernel_width + $pin_margin}] [expr {$reset_x - $pin_margin}]]

# Reset at the north-east corner
# It reaches the port registers of the soft-output link on the east edge as well
# as those of the packet links, so it stands between the two.
place_pin -pin_name rst_n -layer M5 -location [microns [list $reset_x $die_height]] -force_to_die_boundary

# Clock just east of the keep-out's halo, then scan
set clock_x [expr {$keepout_x + $pin_margin}]
place_pin -pin_name clk -layer M5 -location [microns [list $clock_x 0]] -force_to_die_boundary
set_io_pin_constraint -group -order -pin_names [port_names {scan_en scan_in* scan_out*}] \
    -region bottom:[span [expr {$clock_x + $pin_margin}] [expr {$softout_start - $pin_margin}]]
place_pins -hor_layers M4 -ver_layers M5

# Region for a set of cells
# Members are found by their hierarchical instance names (with either separator
# that flattening leaves) and held in the region's group, which is what the
# placers read. Macros stay out of groups.
proc unit_insts {units} {
    global block
    set insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        foreach unit $units {
            if {[string match $unit/* $name] || [string match $unit.* $name]} {
                lappend insts $inst
                break
            }
        }
    }
    return $insts
}
proc insts_area {insts} {
    global dbu
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}
proc create_region {name insts boxes} {
    global block
    if {[llength $insts] == 0} {
        error "region $name has no cells"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

set region_margin [expr {round($::env(REGION_MARGIN) * $dbu)}]

# Trellis core south of centre
# It spans from the keep-out's halo to the soft-output row, and takes the height
# that holds its cells at its own utilization, which is above the core's because
# the trellis holds most of the logic.
set trellis_insts [unit_insts {u_branch u_acs u_sova}]
set trellis_area [insts_area $trellis_insts]
set trellis_x1 [expr {$keepout_x + $region_margin}]
set trellis_x2 [expr {$softout_start - $region_margin}]
set trellis_span [expr {double($trellis_x2 - $trellis_x1) / $dbu}]
set trellis_y2 [snap_up [expr {$core_y1 + $trellis_area / $::env(TRELLIS_UTILIZATION) / $trellis_span * $dbu}] $row_height]
if {$trellis_y2 > $north_y - $region_margin} {
    error [format "trellis region needs %.1f um up to the capture row at %.1f um" \
        {*}[microns [list $trellis_y2 [expr {$north_y - $region_margin}]]]]
}
create_region trellis $trellis_insts [list [list $trellis_x1 $core_y1 $trellis_x2 $trellis_y2]]
puts [format "trellis region %.1f um2 of cells, x %s y %s um" $trellis_area \
    [span $trellis_x1 $trellis_x2] [span $core_y1 $trellis_y2]]

# Fitter and expected samples
# They have no region: the global placer places them by their nets, east of and
# below the kernel store, at the core's density. A region is spread by the placer
# over its bounding box, so an L round the kernel store put a third of the fitter
# on the macro and legalization packed it at 95% against the store's pins (run
# droute-2). Rectangles east of and below the store then stopped legalization
# twice (run place-9): first on the cells of no group that the placer drops at
# the store's pins, which found no free site outside the regions within reach
# (DPL-0036), then, once those joined the nearest region, in the legalizer's
# placement of the regions' cells (DPL-0017).

# Report the utilization as defined for the outline
set core_area [expr {double($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set keepout_area [expr {double($keepout_x - $core_x1) * ($keepout_y - $core_y1)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ($core_area - $keepout_area)}]
puts [format "utilization %.2f%%" $utilization]

write_db $::env(FLOW_DIR)/2_floorplan.odb
