# Mamore-SOVA abstract and netlist views
set_thread_count $::env(THREADS)
set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Write the abstract
# Every layer that the block uses is obstructed over the whole outline. The raw
# abstract keeps a temporary name until the keep-out is opened in it.
set lef $views_dir/sova.lef
write_abstract_lef -bloat_occupied_layers $lef.raw

# Find the PLL keep-out
# The keep-out is the block's own routing obstruction on M1 to M7, and no cell of
# the block may stand in it.
set keepouts {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
if {[dict size $keepouts] == 0} {
    error "the database has no routing obstruction for the PLL keep-out"
}
dict for {keepout layers} $keepouts {
    lassign $keepout x1 y1 x2 y2
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            error "[$inst getName] stands in the PLL keep-out"
        }
    }
    puts [format "PLL keep-out x %.3f-%.3f y %.3f-%.3f um on %s" [expr {double($x1) / $dbu}] \
        [expr {double($x2) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}] [join $layers]]
}

# Open the keep-out in the abstract's obstructions
# The bloated obstruction covers the keep-out too, where the chip places the PLL
# and routes it. It is cut out of the keep-out's own layers and of the implant
# layers, and stays on M8 and M9, which carry the block's grid across the corner.
proc cut_box {box hole} {
    lassign $box x1 y1 x2 y2
    lassign $hole h1 k1 h2 k2
    if {$h1 >= $x2 || $h2 <= $x1 || $k1 >= $y2 || $k2 <= $y1} {
        return [list $box]
    }
    set pieces {}
    if {$k2 < $y2} { lappend pieces [list $x1 $k2 $x2 $y2] }
    if {$k1 > $y1} { lappend pieces [list $x1 $y1 $x2 $k1] }
    set bottom [expr {max($k1, $y1)}]
    set top [expr {min($k2, $y2)}]
    if {$h1 > $x1} { lappend pieces [list $x1 $bottom $h1 $top] }
    if {$h2 < $x2} { lappend pieces [list $h2 $bottom $x2 $top] }
    return $pieces
}
set channel [open $lef.raw]
set lines [split [read $channel] \n]
close $channel
set opened {}
set inside 0
set output {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
        set inside 0
    } elseif {$inside && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        set layer_type [[$tech findLayer $layer] getType]
    } elseif {$inside && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
        set pieces [list [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
        dict for {keepout layers} $keepouts {
            if {$layer in $layers || $layer_type in {IMPLANT MASTERSLICE}} {
                set pieces [concat {*}[lmap piece $pieces {cut_box $piece $keepout}]]
                dict set opened $layer 1
            }
        }
        foreach piece $pieces {
            lappend output [format "%sRECT  %s ;" $indent [join [lmap value $piece {expr {double($value) / $dbu}}]]]
        }
        continue
    }
    lappend output $line
}
if {[dict size $opened] == 0} {
    error "$lef.raw has no obstruction over the PLL keep-out"
}
set channel [open $lef w]
puts -nonewline $channel [join $output \n]
close $channel
file delete $lef.raw
puts "wrote $lef"
puts "opened the PLL keep-out on [join [dict keys $opened]]"

# Stop on a net that has a port's name but not the port
# write_verilog prints such a net as the port's bit, which joins the two nets in
# the netlist.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        error "net [$net getName] is not on port [$bterm getName], so the netlist would join them"
    }
}

# Write the netlist without physical-only cells
# Taps, fillers and decaps have no signal pin and no Liberty view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
set netlist $views_dir/sova.v
write_verilog -remove_cells $physical $netlist
puts "wrote $netlist without [llength $physical] physical-only masters"
