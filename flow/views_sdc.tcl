# Mamore-SOVA constraints of one mode on the final layout
source flow/platform.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)

read_corner_libs
read_db $::env(VIEWS_DATABASE)
read_spef -corner slow $views_dir/sova_SS.spef
read_spef -corner fast $views_dir/sova_FF.spef

# Read the mode with the tree built
set ::clock_tree_built 1
read_sdc constraints/sova_$mode.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    puts [format "%s at %s: setup slack %.1f ps, hold slack %.1f ps" $mode $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Write the constraints as read
# The port delays count from the register nearest the mean clock arrival, picked
# over both corners. The written file names that register's clock pin, so it
# needs no helper script at the chip level.
set sdc $views_dir/sova_$mode.sdc
write_sdc -no_timestamp $sdc
puts "wrote $sdc"
