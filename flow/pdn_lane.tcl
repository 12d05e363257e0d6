# Lane power grid: rails on M1 and M2, straps on M5 and M6, pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# The M6 straps are the lane's supply pins, which the top's M7 straps meet
# wherever they cross the lane, in any of the four orientations. They stand
# every 2.7 um: at 5.4 um the lane's drop of closure-5 was 0.693% VDD / 0.725%
# VSS against 0.5%, and a probe of run closure-6 on that lane, its grid laid
# again and fed where the top's M7 straps cross the new M6 straps, read 0.57%
# / 0.46% with these straps and the register-file straps below, and 0.32% /
# 0.32% with the memories' clock buffers on the first M5 strap beyond the
# halos as well (macro_clock.tcl). The lane routes up to M5 only; the top
# routes over it on M6 between the straps (flow/views.tcl). The M5 straps
# keep their offset: moved to 4.2 um they lowered the drop further but put a
# pair into the south-east pin corner, whose global route then overflowed
# (run closure-6).
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# register files
# Their supply pins are M4 rails across the whole 8.36 um width. The lane's
# M5 straps, 5.4 um apart, met each rail once or twice, and the static drop
# reached 1.43% at the west register files against 0.5% (sign-off run of
# lane-route-1). Over each register file the macro grid lays M5 straps of its
# own at a fifth of that pitch, each joined to every rail below and to the M6
# straps above. They are 0.216 um wide, for more cuts to each rail: at 0.12 um
# the register files' own nodes were the lane's worst, 0.69% / 0.72%, and
# 0.52% / 0.51% at 0.216 um (probes of run closure-6); straps at half the
# pitch instead left too few M5 tracks over the register files for global
# routing (run closure-5).
define_pdn_grid -name regfiles -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_32x46} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid regfiles -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
