# Mamore-SOVA flow constraints
# The flow times the functional mode with scan_en free, so that the shift
# paths and the registers behind the clock gates are timed and repaired too.
set ::flow_scan_free 1
source constraints/sova_func.sdc

# Leave the setup of scan_en to the shift mode
# Functional operation holds scan_en low, and sign-off times its setup in shift at
# 100 MHz, so the flow only repairs its hold. Timed at the functional period, its
# tree to 8,900 scan flops would be rebuilt for a path that never occurs.
set_false_path -setup -from [get_ports scan_en]
