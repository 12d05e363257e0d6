# Scan flip-flops: every DFFHQN becomes the SDFH of the same drive and Vt

# OpenROAD's scan_replace crashes on this platform, so the swap is done on the
# database. The instance keeps its name, so the registers still match the RTL.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap.tcl: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    if {[regexp {^DFF} [$master getName]]} {
      lappend others "[$inst getName] ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flip-flops now scan flip-flops"
if {[llength $others]} {
  error "scan_swap.tcl: flip-flops without a scan twin: [join [lrange $others 0 9] {, }]"
}
