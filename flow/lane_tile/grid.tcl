# lane_tile power grid on M1 to M6
source flow/lane_tile/settings.tcl
set build $::env(FX_BUILD)/lane_tile
read_db $build/tapcell.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, columns and supply pins
# M5 columns every 5.4 um feed the row rails. M6 straps every 10.8 um tie the
# columns together and are the tile's supply pins, which the top reaches from
# M7. The straps are kept to every second M5 crossing because M6 is also the
# tile's upper horizontal signal layer.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

write_db $build/grid.odb
