# Clock insertion delay and skew
source flow/platform.tcl

if {![info exists ::env(CHECK_DATABASE)]} {
    puts "FAIL  CHECK_DATABASE names no database"
    exit 1
}
set database $::env(CHECK_DATABASE)
set failures 0
proc check {ok message} {
    global failures
    puts "[expr {$ok ? {pass } : {FAIL }}] $message"
    if {!$ok} {
        incr failures
    }
}

puts "checking the clock of $database"
read_db $database
set block [ord::get_db_block]

# Read both corners
# The kit's FF and SS views of a few cells differ in their timing groups, and
# OpenSTA warns for every such arc. None of them lies on the clock tree.
suppress_message STA 1111
suppress_message STA 1140
define_corners slow fast
foreach lib [corner_libs SS] {
    read_liberty -corner slow $lib
}
foreach lib [corner_libs FF] {
    read_liberty -corner fast $lib
}

# Find out whether the database is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Extract or estimate the parasitics
if {$routed} {
    puts "routed database: extracting parasitics"
    file mkdir build/checks
    # The file is named after the database's whole path: named after its file
    # alone, the checks of sova and sova_eco, which make signoff runs side by
    # side, wrote the same build/checks/6_final.spef, and one read it while the
    # other wrote it (STA-1670, run release-7).
    set spef build/checks/[string map {/ _ . _} [file rootname $database]].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
} else {
    puts "placed database: estimating parasitics from placement"
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Read the functional constraints on the built tree
set ::clock_tree_built 1
# A speed grade names its own functional constraints
if {[info exists ::env(CHECK_SDC)]} {
    read_sdc $::env(CHECK_SDC)
} else {
    read_sdc constraints/sova_func.sdc
}
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# Collect the clock pins
# OpenSTA counts the SRAMs among the registers, so they are taken out of that list.
set sram_pins {}
set sram_names {}
foreach inst [sta::network_leaf_instances] {
    if {[string match fakeram* [get_property $inst ref_name]]} {
        set pin [$inst find_pin clk]
        lappend sram_pins $pin
        dict set sram_names [get_full_name $pin] 1
    }
}
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $sram_names [get_full_name $pin]]} {
        lappend register_pins $pin
    }
}
puts "[llength $register_pins] register clock pins, [llength $sram_pins] SRAM clock pins"
check [expr {[llength $sram_pins] == 15}] "15 SRAM clock pins found ([llength $sram_pins])"

# Late arrival of the rising clock edge at a pin and corner, or "" for none
proc arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 2 $pin
    set text [sta::redirect_string_end]
    if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}

# Check that every pin is clocked
set unclocked {}
foreach pin [concat $register_pins $sram_pins] {
    if {[llength [get_property $pin clocks]] == 0} {
        lappend unclocked [get_full_name $pin]
    }
}
check [expr {[llength $unclocked] == 0}] "every register and SRAM clock pin is clocked ([llength $unclocked] unclocked)"
foreach name [lrange $unclocked 0 4] {
    puts "      $name"
}

# Measure the arrivals at each corner
proc summary {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}
set rows {}
set skews {}
set sram_arrival {}
foreach corner {slow fast} {
    set registers {}
    set missing {}
    foreach pin $register_pins {
        set value [arrival $pin $corner]
        if {$value eq ""} {
            lappend missing [get_full_name $pin]
        } else {
            lappend registers $value
        }
    }
    foreach pin $sram_pins {
        set value [arrival $pin $corner]
        if {$value eq ""} {
            lappend missing [get_full_name $pin]
        } else {
            dict set sram_arrival [get_full_name $pin] $corner $value
        }
    }
    check [expr {[llength $missing] == 0}] "$corner: every register and SRAM clock pin has an arrival ([llength $missing] without)"
    foreach name [lrange $missing 0 4] {
        puts "      $name"
    }
    if {[llength $registers] == 0} {
        continue
    }
    set srams [lmap pin $sram_pins {
        if {![dict exists $sram_arrival [get_full_name $pin] $corner]} continue
        dict get $sram_arrival [get_full_name $pin] $corner
    }]
    lassign [summary $registers] count low mean high
    lappend rows [list $corner registers $count $low $mean $high]
    set all [concat $registers $srams]
    if {[llength $srams]} {
        lappend rows [list $corner SRAMs {*}[summary $srams]]
    }
    lappend skews [list $corner [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

    # SRAM clock pins hang on the register tree's leaves, so each must arrive within the registers' spread and 50 ps.
    set outside {}
    foreach pin $sram_pins {
        set name [get_full_name $pin]
        if {![dict exists $sram_arrival $name $corner]} continue
        set value [dict get $sram_arrival $name $corner]
        if {$value < $low - 50 || $value > $high + 50} {
            lappend outside [format "%s %.1f ps" $name $value]
        }
    }
    check [expr {[llength $outside] == 0}] [format "%s: SRAM arrivals within %.1f to %.1f ps (%d outside)" \
        $corner [expr {$low - 50}] [expr {$high + 50}] [llength $outside]]
    foreach line [lrange $outside 0 4] {
        puts "      $line"
    }
}

# Clock gates between the clock port and a pin, nearest first
proc clock_gates {iterm} {
    set gates {}
    set net [$iterm getNet]
    set depth 0
    while {$net ne "NULL" && [incr depth] < 100} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates [string map {\\ {}} [$inst getName]]
        }
        set net "NULL"
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set net [$candidate getNet]
                break
            }
        }
    }
    return $gates
}

# Print the tables
puts ""
puts [format "%-6s %-10s %6s %9s %9s %9s" corner pins count "min ps" "mean ps" "max ps"]
foreach row $rows {
    puts [format "%-6s %-10s %6d %9.1f %9.1f %9.1f" {*}$row]
}
puts ""
puts [format "%-6s %9s" corner "skew ps"]
foreach row $skews {
    puts [format "%-6s %9.1f" {*}$row]
}
puts ""
set sram_iterms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set sram_iterms [string map {\\ {}} [$inst getName]] [$inst findITerm clk]
    }
}
puts [format "%-44s %9s %9s  %s" "SRAM clock pin" "slow ps" "fast ps" "clock gates"]
foreach pin $sram_pins {
    set name [get_full_name $pin]
    set values [lmap corner {slow fast} {
        expr {[dict exists $sram_arrival $name $corner] ? [format %.1f [dict get $sram_arrival $name $corner]] : "none"}
    }]
    set gates [clock_gates [dict get $sram_iterms [string map {\\ {}} [get_full_name [$pin instance]]]]]
    puts [format "%-44s %9s %9s  %s" [string map {\\ {}} $name] {*}$values [expr {$gates eq "" ? "none" : [join $gates ", "]}]]
}
puts ""

if {$failures} {
    puts "$failures failed"
    exit 1
}
puts "clock checks passed"
exit 0
