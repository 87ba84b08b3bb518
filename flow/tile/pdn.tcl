# Tile power grid

source flow/common/read_design.tcl
read_libraries
read_db $::env(RESULTS)/2_1_floorplan.odb

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid
# Straps of each supply repeat every 5.4 um (20 rows) on M5 and M6, and every M6
# strap is a supply pin. At 2 W/mm2 a row draws about 0.8 uA per um, so the M1/M2
# rails, at most 2.7 um from a via stack, drop under 0.1 mV, and an M5 strap
# between two M6 pins under 0.3 mV. That is below 0.1% of 0.7 V, inside the 1.0%
# budget, and the dense M6 pins give the top's M7 straps a landing every 5.4 um.
set pitch $::env(STRAP_PITCH)
define_pdn_grid -name tile -voltage_domains CORE -pins $::env(POWER_PIN_LAYER)
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Check the grid
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_2_pdn
