# Mamore-SOVA functional mode
set_units -time ps -capacitance fF

# Clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the SRAMs to 10%, because their Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Scan enable
# The flow reads this file with flow_scan_free set and leaves scan_en free, so that
# the fall of scan_en, the shift paths and the registers behind clock gates are
# timed and repaired there.
if {![info exists ::flow_scan_free]} {
    # Hold scan_en low, because functional operation never shifts.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Samples from the front end
set_input_delay {*}$outside -min 0 [get_ports smp_*]
set_input_delay {*}$outside -max 470 [get_ports smp_*]

# Soft outputs to the LDPC decoder
set_input_delay {*}$outside -min 0 [get_ports so_ready]
set_input_delay {*}$outside -max 590 [get_ports so_ready]
set_output_delay {*}$outside -min 0 [get_ports {so_valid so_first so_data*}]
set_output_delay {*}$outside -max 590 [get_ports {so_valid so_first so_data*}]

# Packets from and to the retry controller
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data* sts_ready rst_n}]
set_input_delay {*}$outside -max 640 [get_ports {cmd_valid cmd_data* sts_ready rst_n}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_ready sts_valid sts_data*}]
set_output_delay {*}$outside -max 590 [get_ports {cmd_ready sts_valid sts_data*}]

# Scan
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 470 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 590 [get_ports scan_out*]
