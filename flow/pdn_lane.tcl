# Lane power grid: rails on M1 and M2, straps on M5 and M6, pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# The M6 straps are the lane's supply pins, which the top's M7 straps meet
# wherever they cross the lane, in any of the four orientations.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M6 straps repeat every 2.7 um, half the lane's strap pitch of the
# floorplan, so every top M7 strap feeds the lane twice as often, and the M5
# straps start 4.2 um into the lane, so that one runs just beyond the east
# halo of each register file. At 5.4 um and 0.3 um the static drop stayed at
# 0.693% against 0.5% (sign-off run of closure-4): the two west register
# files drew 5.5 mW each through few M5-M6 cuts, and the cells beside them sat
# at the ends of M1 and M2 rails fed from one side, 1.7 um from the nearest M5
# strap. A probe of the closure-4 lane database, its grid laid again and
# analyze_power_grid fed at the M7 crossings, read 0.69% as built, 0.52% with
# the denser register-file straps below alone, 0.48% with M6 at 2.7 um as well
# and 0.35% (VDD) and 0.30% (VSS) with the M5 straps moved too (offset 3.9 um
# read 0.84%, its straps falling inside a register file's halo). M5 straps
# every 2.7 um read 0.35% as well, but their via stacks took the tracks of M3
# and M4 where the spine interfaces gather their pins at the south-east
# corner, and global routing overflowed there (run closure-5).
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 4.2
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# register files
# Their supply pins are M4 rails across the whole 8.36 um width. The lane's
# M5 straps, 5.4 um apart, met each rail once or twice, and the static drop
# reached 1.43% at the west register files against 0.5% (sign-off run of
# lane-route-1). Over each register file the macro grid lays M5 straps of its
# own, each joined to every rail below and to the M6 straps above. At 1.08 um
# they met each rail five times, and the register files' 5.5 mW then crossed
# too few cuts (sign-off run of closure-4), so they repeat every 0.54 um.
define_pdn_grid -name regfiles -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_32x46} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
