# Top power grid: rails, M5 straps, and a mesh on M6 and M7 over the tiles

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pitch is a twelfth of the tile pitch, so that a strap pair runs down the middle of every
# channel between the tiles, where the feed's repeaters stand.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.608 -offset 3.48

# Mesh over the whole L. The M6 pair takes 12 of every 84 tracks, which leaves about 1,230
# horizontal tracks over each tile for the feed under the notch.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart, under the 45 nm that the rules ask for
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Tiles: the mesh's M6 straps land on their M5 straps
define_pdn_grid -name tiles -macro -cells txeq_tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs: M5 straps across their M4 supply straps
# The halo keeps the core straps off the pin edges, which face east and west. Above and below
# the macros it is zero, so that the rows between them and the F1 and F2 fences keep their straps
# and vias.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE \
  -halo {1.08 0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
