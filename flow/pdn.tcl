# Mamore-SOVA power grid
source flow/platform.tcl
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/3_1_scan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the cells
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper mesh
# M6 and M8 both run east-west, so the stacked vias from the mesh land on short
# M7 straps under each M8 and M9 crossing.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.4

# Vias
# The cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins
# The core's M5 straps cross the SRAMs, whose supply pins are M4 bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
    -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the grid analysis.
[$tech findLayer M8] setResistance 8.4e-3
[$tech findLayer M9] setResistance 8.9e-3

# Check every supply pin and net
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(FLOW_DIR)/3_pdn_$net.rpt
}

write_db $::env(FLOW_DIR)/3_pdn.odb
