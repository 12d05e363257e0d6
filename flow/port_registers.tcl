# Registers on port paths and their clock arrivals, shared by the tree stage
# (post_cts.tcl) and the lane's ECO (eco.tcl)
#
# The port budgets count from the mean clock arrival of the built tree, and
# the sign-off port skew check wants every register on a port path within 5%
# of the period of that mean.

proc opaleye_is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}
}

proc opaleye_clock_arrival {inst} {
  get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}

# The registers that a port reaches, or that reach it, through combinational
# cells only, as a dict of name and instance. The clock and static test ports
# are left out, and so are clock gates and what they clock.
proc opaleye_port_registers {block} {
  set port_registers [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk test_mode scan_en mbist_mode}} continue
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[[$inst getMaster] isBlock]} continue
        if {[opaleye_is_register $inst]} {
          dict set port_registers [$inst getName] $inst
          continue
        }
        # A clock gate ends the path at its enable, as sign-off's timing
        # check reads it: the registers behind it are no port registers.
        # Followed through the gate, the top's list held 617 registers where
        # sign-off counted 371 on the core clock (run closure-6), among them
        # the return unit's entries behind their gates.
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        foreach other [$inst getITerms] {
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $port_registers
}

# Mean clock arrival of the given registers
proc opaleye_mean_arrival {registers} {
  set total 0.0
  dict for {name inst} $registers {
    set total [expr {$total + [opaleye_clock_arrival $inst]}]
  }
  expr {$total / [dict size $registers]}
}

# Late (or early) arrival of the clock's rising edge at a pin, in ps at one
# corner
proc opaleye_arrival {pin corner {side max}} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set arrival {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
      set time [expr {[$path arrival] * 1e12}]
      set arrival [expr {$arrival eq {} ? $time : ($side eq "max" ? max($arrival, $time) : min($arrival, $time))}]
    }
  }
  $paths finish
  return $arrival
}
