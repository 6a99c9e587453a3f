# Mamore-SOVA flow constraints
# The flow times the functional mode with scan_en free, so that the shift
# paths and the registers behind the clock gates are timed and repaired too.
set ::flow_scan_free 1
source constraints/sova_func.sdc
