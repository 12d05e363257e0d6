# Slow-corner timing of a placed database in one mode, with placement parasitics
#
# Run as: MODE=func DATABASE=... LEVEL=kf_lane [EXTRA_LIBS="..."] openroad -no_splash -exit scripts/placed_timing.tcl

set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)

# slow libraries of the three flavours, the macros and any hardened block
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}

read_db $::env(DATABASE)
set ::env(OPALEYE_ROOT) $root
read_sdc $root/constraints/$level.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(MODE)"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {fanout} -digits 0
