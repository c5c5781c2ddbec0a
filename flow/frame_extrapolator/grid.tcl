# frame_extrapolator power grid: M5 and M7 columns, M8 and M9 mesh, macro grids
source flow/frame_extrapolator/settings.tcl
set build $::env(FX_BUILD)/frame_extrapolator
read_db $build/tapcell.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Below M8 the straps run north to south only, so M4 and M6 stay free across
# the band for the segment broadcast and the crossbar. M5 columns feed the
# row rails and the SRAMs, at a pitch that puts both nets over the narrowest
# SRAM (8.36 um). M7 columns pass over the tiles and feed their M6 straps.
# Both join the M8 and M9 mesh, which the chip's bumps reach. The vias from
# M5 and M7 up to M8 and from M8 to M9 need wider cut pitches than pdngen's
# default arrays to meet the via spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 straps are their supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells lane_tile -halo $macro_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M4 supply pins under the M5 columns
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_macros -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db $build/grid.odb
