# Before the clock tree: clock wires on M5, and the memories off the tree
#
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M4
# and above, and M5 has 19.
set_wire_rc -clock -layer M5

# The tree builder puts memories on a macro tree of their own, which clocks
# them well ahead of the registers that they talk to. Their clock pins are
# taken off the clock nets here and hung on the register tree once it is built
# (post_cts.tcl).
source [file join [file dirname [info script]] macro_clock.tcl]
set ::opaleye_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "kf_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(clk|rclk|wclk)$} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::opaleye_macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::opaleye_macro_clocks] memory clock pins taken off the tree"

# The tree builder does not follow a generated clock back to its master, so
# it would balance the control clock's gate as a leaf of the core clock and
# hang the whole control tree below that. The tree is built with the core
# clock running through the gate, and post_cts.tcl reads the SDC again, which
# creates the control clock on the built tree.
if {[llength [get_clocks -quiet ctrl_clk]]} {
  delete_generated_clock [get_clocks ctrl_clk]
}

# Level-specific work ahead of the tree
if {[info exists ::env(OPALEYE_PRE_CTS_LEVEL_TCL)]} {
  source $::env(OPALEYE_PRE_CTS_LEVEL_TCL)
}
