# ASAP7 views for the flow
set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram7_64x256.lef]

# Silence the kit Liberty's timing groups on output pins
suppress_message STA 1212

# Liberty at a corner (SS or FF)
# The kit cells are read first, so that the session's units are ps and fF.
proc corner_libs {corner} {
    global lib_dir
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        lappend libs [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib
    return $libs
}

# Cells the flow never picks
# Scan flops and clock gates come only from the netlist and the scan swap. The
# smallest drives are barred as on the stock platform, to ease routing.
proc set_flow_dont_use {} {
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFF* */DHL* */DLL*}]
    if {$::env(SLVT_IN_REPAIR) == 0} {
        set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    }
}

# Read the flow's SDC with every warning fatal
# OpenSTA only warns when a pattern matches nothing, and such a constraint must
# stop the stage.
proc read_flow_sdc {} {
    utl::teeStringBegin
    set failed [catch {read_sdc constraints/sova_flow.sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log line]} {
        error "constraints/sova_flow.sdc: $line"
    }
}

# Stop on an unconnected supply pin
proc check_supply_pins {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "$unconnected supply pins are unconnected"
    }
}

# Stop on an unconstrained endpoint or any other problem that check_setup finds
proc check_constraints {report} {
    utl::teeStringBegin
    check_setup -verbose
    set problems [utl::teeStringEnd]
    set channel [open $report w]
    puts -nonewline $channel $problems
    close $channel
    if {[string trim $problems] ne ""} {
        error "check_setup found problems, see $report"
    }
}
