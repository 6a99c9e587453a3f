# Mamore-SOVA constraints for the timing models

# Leave scan_en free as the flow does
# The models then hold the arcs of the shift mode too.
set ::flow_scan_free 1

# Read the functional constraints without their input drivers
# write_timing_model adds the clock port's driver to the clock insertion and to the
# arcs that depend on it, and the chip level adds its own driver on top. The
# command is stubbed out while the functional file is read, so that every other
# constraint stays as signed off.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
source constraints/sova_func.sdc
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
