# Mamore-SOVA flow constraints
# The flow times the functional mode with scan_en free, so that the shift
# paths and the registers behind the clock gates are timed and repaired too.
set ::flow_scan_free 1
source constraints/sova_func.sdc

# Repair the SRAM inputs' hold with a wider margin
# Routed hold at the capture SRAMs' write enables came out 10.6 ps below the
# global-route figure (run signoff-2), more than the margin that repair gives the
# registers, so the flow adds SRAM_HOLD_MARGIN to the hold uncertainty at the SRAMs'
# clock pins. Sign-off reads the mode's own file and keeps 8 ps.
set_clock_uncertainty -hold [expr {8 + $::env(SRAM_HOLD_MARGIN)}] [get_pins {*u_macro/clk}]

# Leave the setup of scan_en to the shift mode
# Functional operation holds scan_en low, and sign-off times its setup in shift at
# 100 MHz, so the flow only repairs its hold. Timed at the functional period, its
# tree to 8,900 scan flops would be rebuilt for a path that never occurs.
set_false_path -setup -from [get_ports scan_en]
