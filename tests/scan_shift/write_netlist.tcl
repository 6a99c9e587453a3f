# Netlist for the scan shift simulation

read_db $::env(SCAN_DB)

# Drop the physical-only cells, which have no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
puts "scan_shift: writing $::env(SCAN_NETLIST) without [llength $physical] physical-only masters"
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
