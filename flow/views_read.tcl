# Mamore-SOVA read-back of the hand-off views
source flow/platform.tcl
set_thread_count $::env(THREADS)
set views_dir $::env(VIEWS_DIR)
set check $::env(VIEW_READ)

# Run one read step and count its warnings
# A warning on a view fails the read-back, because OpenSTA and OpenDB only warn on
# a pin, net or port that one view names and another lacks. Warnings on the kit's
# own files are counted apart and listed.
set warnings 0
set kit_warnings 0
proc counted {step script {source view}} {
    global warnings kit_warnings
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "$step: $message"
    }
    set lines [lmap {line kind} [regexp -all -inline -line {^.*\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log] {set line}]
    if {$source eq "kit"} {
        incr kit_warnings [llength $lines]
        set codes [lsort -unique [lmap line $lines {regexp -inline {[A-Z]+-[0-9]+} $line}]]
        puts "$step: [llength $lines] warnings on the kit's files ([join $codes {, }])"
    } else {
        incr warnings [llength $lines]
        puts "$step: [llength $lines] warnings"
        foreach line [lrange $lines 0 9] {
            puts "  $line"
        }
    }
    return $log
}

# Write the summary once every step has passed
proc finish {name lines} {
    global views_dir warnings kit_warnings
    if {$warnings} {
        error "warnings while reading the views: $warnings"
    }
    lappend lines "warnings: none on the views, $kit_warnings on the kit's own files"
    set summary $views_dir/$name
    set channel [open $summary.new w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $summary.new $summary
    puts "wrote $summary"
}

# Read the kit's physical views
counted "kit LEF" {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
} kit

if {$check eq "model"} {
    set corner $::env(VIEW_CORNER)

    # Read the abstract
    set lef $views_dir/sova.lef
    counted "abstract $lef" {
        read_lef $lef
    }
    set master ""
    foreach lib [[ord::get_db] getLibs] {
        if {[$lib getName] eq "sova"} {
            set master [lindex [$lib getMasters] 0]
        }
    }
    if {$master eq "" || [$master getType] ne "BLOCK"} {
        error "$lef holds no block macro"
    }
    set cell [$master getName]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    puts [format "abstract %s: %.3f x %.3f um, %d pins" $cell $width $height [llength [$master getMTerms]]]

    # Sort the pins by edge
    set supplies {}
    set sides {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
            continue
        }
        set box [$mterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set distances [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
        set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        if {[dict get $distances $side] > 0.5} {
            error "pin [$mterm getName] of $lef lies inside the outline"
        }
        regsub {\[[0-9]+\]$} [$mterm getName] {} port
        dict set sides $side $port [expr {[dict exists $sides $side $port] ? [dict get $sides $side $port] + 1 : 1}]
    }
    if {[lsort $supplies] ne {VDD VSS}} {
        error "$lef has supply pins {$supplies}, not VDD and VSS"
    }
    set edges {}
    foreach side {north east south west} {
        if {[dict exists $sides $side]} {
            set ports [lmap {port bits} [dict get $sides $side] {expr {$bits > 1 ? "$port\[$bits\]" : $port}}]
            lappend edges "$side: [join $ports]"
            puts "$side edge: [join $ports]"
        }
    }

    # Read the model at its corner
    counted "kit Liberty at $corner" {
        foreach lib [corner_libs $corner] {
            read_liberty $lib
        }
    } kit
    set model $views_dir/sova_$corner.lib
    counted "model $model" {
        read_liberty $model
    }

    # Compare the model's pins with the abstract's
    set library $::env(VIEW_DESIGN)_$corner
    set lib_cell [get_lib_cells $library/$cell]
    if {[llength $lib_cell] != 1} {
        error "$model has no cell $cell"
    }
    # A bus is listed with its bits, and the supplies are compared above.
    set names [lmap pin [get_lib_pins -of_objects $lib_cell] {get_property $pin name}]
    set bus_names [lsort -unique [lmap name $names {
        if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} { set bus } else continue
    }]]
    set model_pins [lmap name $names {expr {$name in [concat $bus_names VDD VSS] ? [continue] : $name}}]
    set lef_pins [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    set missing [lmap pin $lef_pins {expr {$pin in $model_pins ? [continue] : $pin}}]
    set extra [lmap pin $model_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    if {[llength $missing] || [llength $extra]} {
        error "abstract and model differ: [llength $missing] pins only in $lef, [llength $extra] only in $model"
    }
    puts "$corner: the model and the abstract have the same [llength $lef_pins] signal pins"

    # Place the block in a top of one instance
    # The top has a port for each bus and bit of the block, so every arc of the
    # model is timed.
    set buses {}
    foreach pin $lef_pins {
        set mterm [$master findMTerm $pin]
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(.+)\[([0-9]+)\]$} $pin -> bus bit]} {
            set high [expr {[dict exists $buses $bus] ? max([lindex [dict get $buses $bus] 1], $bit) : $bit}]
            dict set buses $bus [list $direction $high]
        } else {
            dict set buses $pin [list $direction -1]
        }
    }
    set top $views_dir/read_top_$corner.v
    set channel [open $top w]
    puts $channel "module chip ([join [dict keys $buses] {, }]);"
    dict for {bus entry} $buses {
        lassign $entry direction high
        puts $channel [expr {$high < 0 ? "  $direction $bus;" : "  $direction \[$high:0\] $bus;"}]
    }
    puts $channel "  $cell block ([join [lmap bus [dict keys $buses] {format ".%s(%s)" $bus $bus}] {, }]);"
    puts $channel "endmodule"
    close $channel
    counted "top of one block" {
        read_verilog $top
        link_design chip
    }

    # Time the model at the chip's own budget
    # With zero port delays each arc of the model stands alone against the period.
    counted "constraints of the top" {
        create_clock -name clk -period 1176 [get_ports clk]
        set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
        set_output_delay 0 -clock clk [all_outputs]
        set_load 5 [all_outputs]
    }
    set problems [counted "check_setup" {
        check_setup -verbose
    }]
    set problems [regsub -all -line {^.*\[WARNING [A-Z]+-[0-9]+\].*$} $problems {}]
    if {[string trim $problems] ne ""} {
        error "check_setup on the top: $problems"
    }
    # Give the slack of each interface at zero outside delay
    # The setup slack is then the time that the block leaves to the chip on that
    # interface, with an ideal clock at the block's pin. scan_en is held low as in
    # functional operation, since its setup belongs to the shift clock.
    set figures {}
    counted "slack of each interface" {
        set_case_analysis 0 [get_ports scan_en]
        foreach {interface pins} {
            samples {smp_*} "soft outputs" {so_valid so_first so_data*} "soft-output ready" so_ready
            commands {cmd_valid cmd_data*} "command ready" cmd_ready status {sts_valid sts_data*}
            "status ready" sts_ready reset rst_n "scan in" {scan_in*} "scan out" scan_out*
        } {
            set line "$corner $interface:"
            foreach {kind delay} {setup max hold min} {
                set through [get_pins [lmap pin $pins {string cat block/ $pin}]]
                set path [lindex [find_timing_paths -path_delay $delay -through $through] 0]
                if {$path eq ""} {
                    error "no $kind path through the model's $interface pins"
                }
                append line [format " %s slack %.1f ps" $kind [get_property $path slack]]
            }
            puts $line
            lappend figures $line
        }
    }
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end

    finish read_model_$corner.txt [concat \
        [list [format "abstract %s: %.3f x %.3f um, %d signal pins, VDD and VSS" $cell $width $height [llength $lef_pins]]] \
        $edges [list "model $library: the same pins, each interface timed in a top of one block"] $figures]

} elseif {$check eq "netlist"} {
    set mode $::env(VIEW_MODE)

    # Read each corner's Liberty
    # The kit's FF cells have arcs that its SS cells lack (STA-1111), and the SRAM
    # libraries have one name at every corner (STA-1140).
    define_corners SS TT FF
    counted "kit Liberty at SS, TT and FF" {
        foreach corner {SS TT FF} {
            foreach lib [corner_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    } kit

    # Read and link the netlist
    set netlist $views_dir/sova.v
    set channel [open $netlist]
    while {[gets $channel line] >= 0 && ![regexp {^module (\S+) \(} $line -> cell]} {}
    close $channel
    if {![info exists cell]} {
        error "$netlist has no module"
    }
    counted "netlist $netlist" {
        read_verilog $netlist
        link_design $cell
    }
    set instances [llength [get_cells *]]
    puts "netlist $cell: $instances instances"

    # Read the parasitics of each corner
    set parasitics {}
    foreach corner {SS TT FF} {
        set spef $views_dir/sova_$corner.spef
        counted "parasitics $spef" {
            read_spef -corner $corner $spef
        }
    }
    set annotation [counted "annotation" {
        report_parasitic_annotation
    }]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "no annotation count in report_parasitic_annotation"
    }
    regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
    puts "parasitics: $unannotated unannotated and $partial partially annotated drivers"

    # Stop on an unannotated driver that has a load
    # Only the unused read-data bits of the kernel store may lack parasitics, because
    # nothing is wired to them.
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set listing [utl::teeStringEnd]
    set loaded {}
    foreach {line pin} [regexp -all -inline -line {^\s+(\S+/\S+)\s*$} $listing] {
        set pin_object [get_pins -quiet $pin]
        if {$pin_object eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin_object]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
                [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
            lappend loaded $pin
        }
    }
    if {[llength $loaded]} {
        error "[llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
    }

    # Read the mode's constraints
    set sdc $views_dir/sova_$mode.sdc
    counted "constraints $sdc" {
        read_sdc $sdc
    }
    set problems [counted "check_setup" {
        check_setup -verbose
    }]
    set problems [regsub -all -line {^.*\[WARNING [A-Z]+-[0-9]+\].*$} $problems {}]
    if {[string trim $problems] ne ""} {
        error "check_setup on $sdc: $problems"
    }

    # Mark a worst path that starts or ends on an SRAM
    # The SRAMs' Liberty has a typical view only, so such a slack is an estimate.
    proc sram_mark {corner delay} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay] 0]
        foreach end {startpoint endpoint} {
            set pin [get_property $path $end]
            set name [get_full_name $pin]
            if {[string first / $name] >= 0 && \
                    [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
                return " (estimate: $name)"
            }
        }
        return ""
    }

    # Compare the slack with the layout's
    # The layout session timed SS as its slow corner and FF as its fast one.
    set layout [dict create]
    set channel [open $views_dir/layout_$mode.txt]
    while {[gets $channel line] >= 0} {
        lassign $line corner kind slack
        dict set layout $corner $kind $slack
    }
    close $channel
    set figures {}
    set differ {}
    foreach corner {SS TT FF} {
        set setup [worst_slack -corner $corner -max]
        set hold [worst_slack -corner $corner -min]
        set line [format "%s %s: setup slack %.1f ps%s, hold slack %.1f ps%s" $mode $corner \
            $setup [sram_mark $corner max] $hold [sram_mark $corner min]]
        if {[dict exists $layout $corner]} {
            foreach kind {setup hold} {
                set expected [dict get $layout $corner $kind]
                if {abs([set $kind] - $expected) > 0.5} {
                    lappend differ "$corner $kind [format %.1f [set $kind]] against [format %.1f $expected]"
                }
            }
            append line ", as on the layout"
        }
        puts $line
        lappend figures $line
    }
    if {[llength $differ]} {
        error "the views time otherwise than the layout: [join $differ {, }]"
    }
    report_checks -path_delay max -corner SS -group_path_count 3 -format end
    report_checks -path_delay min -corner FF -group_path_count 3 -format end

    finish read_netlist_$mode.txt [concat \
        [list "netlist $cell: $instances instances, linked with no warning" \
            "parasitics SS, TT, FF: $unannotated unannotated drivers, none of them loaded" \
            "constraints $mode: no warning, check_setup clean"] $figures]

} else {
    error "VIEW_READ is $check, not model or netlist"
}
