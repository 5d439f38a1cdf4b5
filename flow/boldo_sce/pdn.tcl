# boldo_sce power grid: rails and straps to M7, mesh on M8 and M9, bump feed points

source $::env(BOLDO_ROOT)/flow/common.tcl
open_stage 3_scan.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid and mesh, with the M9 straps as supply pins
# The M5 and M6 straps match the tile's. M7 crosses the tiles and lands on
# their M6 pins. The via arrays from M6 to M7 and from M8 to M9 get a wider
# cut pitch than pdngen's default, which breaks the deck's via spacing.
# The M8 and M9 mesh carries most of the drop between bumps 50 um apart. At
# a 10.8 um pitch, the center column dropped 5.27% on VSS and 2.97% on VDD
# (run boldo_sce-signoff-2), so both layers have twice as many straps, at
# the deck's 1 um spacing for wide metal plus margin.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Memories: supply pins on M4, joined by the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram_256x128 fakeram7_64x256} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

# Tiles: supply pins on M6, joined by the top's M7 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells boldo_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
pdngen

check_supplies pdn 0

# The bump feed points for sign-off are written from this database by
# flow/boldo_sce/bumps.tcl.
finish_stage pdn 4_pdn.odb
