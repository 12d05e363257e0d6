# Top power grid: rails on M1 and M2, straps on M5 to M7, bump mesh on M8 and M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and mesh
# M8 and M9 carry VDD and VSS straps 25 um apart, so that each net has a strap
# under every bump of its own on the 50 um bump grid.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 23.4 -pitch 50 -offset 12.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset 12.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Plain V6 arrays between these straps stand closer than the deck allows.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# Plain V8 arrays between the wide straps break the GDS check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes, fed through their M6 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells kf_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs, whose M4 rails meet the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeram_256x128} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}
