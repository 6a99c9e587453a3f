# Mamore-SOVA parasitics and timing model at one corner
source flow/platform.tcl
set_thread_count $::env(THREADS)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# Read this corner's Liberty only
# With several corners loaded, write_timing_model gives every model the slow
# corner's clock-to-output, which would hide hold misses at the chip level.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(VIEWS_DATABASE)

# Extract the parasitics
# The kit has one rule set, so the SPEF is the same at every corner. OpenRCX
# gives the vias no resistance with these rules, whatever the cut layers hold.
set spef $views_dir/sova_$corner.spef
if {$::env(VIEWS_PARASITICS) eq "extract"} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
} elseif {$::env(VIEWS_PARASITICS) eq "estimate"} {
    # Estimate from placement, for early views of a database without routing
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $spef
} else {
    error "VIEWS_PARASITICS is $::env(VIEWS_PARASITICS), not extract or estimate"
}
if {![file exists $spef]} {
    error "no parasitics were written to $spef"
}
set channel [open $spef]
set nets 0
while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr nets
    }
}
close $channel
if {$nets == 0} {
    error "$spef holds no net"
}
puts "wrote $spef with $nets nets ($::env(VIEWS_PARASITICS))"
read_spef $spef

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/sova_views.sdc
set_propagated_clock [all_clocks]

# Write the timing model
# The model keeps a temporary name until it has passed the check below, so that
# make never takes a failed model as built.
set model $views_dir/sova_$corner.lib
write_timing_model -library_name $::env(VIEW_DESIGN)_$corner -cell_name sova $model.new

# Check that every signal pin of the model has an arc
set channel [open $model.new]
set lines [split [read $channel] \n]
close $channel
set pins {}
set tree {}
set kind ""
foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
        dict set pins $pin 0
    } elseif {[string match {*timing()*} $line]} {
        dict incr pins $pin
        set kind ""
    } elseif {[regexp {timing_type : (\w+_clock_tree_path);} $line -> found]} {
        set kind $found
    } elseif {$kind ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
        dict lappend tree $kind $value
    }
}
set bare {}
dict for {pin arcs} $pins {
    if {$arcs == 0 && $pin ni {VDD VSS}} {
        lappend bare $pin
    }
}
if {[llength $bare]} {
    error "$model has no arc on [join $bare]"
}
if {![dict exists $tree min_clock_tree_path] || ![dict exists $tree max_clock_tree_path]} {
    error "$model has no insertion delay on clk"
}
file rename -force $model.new $model
puts "wrote $model"
dict for {kind values} $tree {
    puts [format "%s %s: %.1f ps" $corner $kind [tcl::mathfunc::max {*}$values]]
}
puts "$corner: [dict size $pins] pins, every signal pin with an arc"
