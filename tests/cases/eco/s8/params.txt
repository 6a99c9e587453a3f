num_states 8
zone 45
workload_pass_header da2000db
workload_pass3_so_ctrl 19
workload_pass3_scale 1
workload_pass4_so_ctrl 29
workload_pass4_scale 2
workload_pass5_so_ctrl 39
workload_pass5_scale 3
workload_pass3_error_power 3272121
workload_pass4_error_power 3250632
workload_pass5_error_power 3273641
commands_before_a_so_ctrl 29
commands_during_a_so_ctrl 1b
commands_during_b_so_ctrl 39
