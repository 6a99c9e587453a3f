# Mamore-SOVA synthesis
yosys -import

set flow_dir $::env(FLOW_DIR)
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set clock_period_ps 1176

# Unpack the SS Liberty for ABC
file mkdir $flow_dir/lib
set cell_libs {}
foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set source [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
        set target $flow_dir/lib/[file rootname [file tail $source]]
        exec gzip -dc $source > $target
        lappend cell_libs $target
    }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib]

# Read macros and kit cells as black boxes
read_liberty -lib {*}$macro_libs $flop_lib {*}$cell_libs

# Read the RTL
read_slang --top sova --keep-hierarchy -G NUM_STATES=$::env(NUM_STATES) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top sova

# Keep the trellis core and the fitter units as modules
# The floorplan finds these by instance name for its placement regions.
set kept_modules {sova_branch sova_acs sova_sova sova_fitter sova_expect}
foreach module $kept_modules {
    setattr -mod -set keep_hierarchy 1 ${module}$*
}

# Elaborate and flatten the rest
synth -top sova -flatten -noabc -extra-map +/choices/kogge-stone.v

# Give the kept modules their plain names
foreach module $kept_modules {
    set found [tee -q -s result.string select -list-mod ${module}$*]
    if {[llength $found] != 1} {
        error "expected one instance of $module, found [llength $found]"
    }
    yosys rename [lindex $found 0] $module
    chtype -map [lindex $found 0] $module
}

# Name flip-flops after their registers
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# Map flip-flops to DFFHQNx1 only
# Every other flop is barred because the scan swap has a twin only for DFFHQNx1.
set flop_dont_use {}
foreach pattern {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*} {
    lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt
setundef -zero

# Map logic with ABC for delay
# The adder map is left out and LVT goes with RVT, since the stock full and half
# adders in RVT leave multipliers short of the clock at SS. SLVT comes later by swap.
set abc_libs {}
foreach lib $cell_libs {
    lappend abc_libs -liberty $lib
}
set abc_dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
    lappend abc_dont_use -dont_use $pattern
}
set constraints $flow_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.9"
close $channel
abc -D $clock_period_ps -constr $constraints {*}$abc_libs {*}$abc_dont_use \
    -script "+strash;dch;map,-B,0.9,-D,$clock_period_ps;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
check -assert -mapped

# Report cells and area by module
set stat_libs {}
foreach lib [concat $cell_libs [list $flop_lib] $macro_libs] {
    lappend stat_libs -liberty $lib
}
tee -q -o $flow_dir/1_synth_stat.txt stat -top sova {*}$stat_libs

# Count all and logic cells over the flat design
design -save mapped
setattr -mod -unset keep_hierarchy *
flatten
set all_cells [tee -q -s result.string select -count sova/t:*]
set ties_and_buffers [tee -q -s result.string select -count sova/t:BUF* sova/t:HB* sova/t:TIEHI* sova/t:TIELO*]
set macros [tee -q -s result.string select -count sova/t:fakeram*]
design -load mapped
regexp {(\d+)} $all_cells -> all_cells
regexp {(\d+)} $ties_and_buffers -> ties_and_buffers
regexp {(\d+)} $macros -> macros
set channel [open $flow_dir/1_synth_cells.txt w]
puts $channel "num_states $::env(NUM_STATES)"
puts $channel "cells $all_cells"
puts $channel "macros $macros"
puts $channel "logic_cells [expr {$all_cells - $ties_and_buffers - $macros}]"
close $channel

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
