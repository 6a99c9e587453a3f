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

# Keep the slack for the read-back
set slack $views_dir/layout_$mode.txt
set channel [open $slack.new w]
foreach {corner name} {slow SS fast FF} {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    puts [format "%s at %s: setup slack %.1f ps, hold slack %.1f ps" $mode $name $setup $hold]
    puts $channel "$name setup $setup"
    puts $channel "$name hold $hold"
}
close $channel

# Write the constraints as read
# The port delays count from the register nearest the mean clock arrival, picked
# over both corners. The written file names that register's clock pin, so it
# needs no helper script at the chip level.
set sdc $views_dir/sova_$mode.sdc
write_sdc -no_timestamp $sdc
file rename -force $slack.new $slack
puts "wrote $sdc"
