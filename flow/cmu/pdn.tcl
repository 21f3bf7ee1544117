# cmu power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid in the shared slot, channels and margins. M2 doubles
# the M1 rails as in the tile.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7

# M7 over everything, crossing the tiles' M6 supply straps. Its columns
# stay sparse, since M7 is the top's only vertical signal layer over a tile.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.512 -pitch 10.8 -offset 5.4 -extend_to_boundary

# M8 and M9 mesh under the bumps, each rail every 8 um
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary

# Connect the layers. The kit's deck wants the V6 and V8 cuts farther
# apart than pdngen's default arrays.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: via stacks from the M7 straps down to each tile's M6 supply pins.
# The halo keeps the top's straps 0.27 um from a tile's north and south
# edges, inside the rows' 0.54 um: at 0.54 the M5 straps stopped above the
# VDD rail of the first row over the southern tiles, which then reached the
# grid only in the gaps, and top-14 dropped 3.9% along it.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells cmu_tile \
  -halo {1.08 0.27 1.08 0.27}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
