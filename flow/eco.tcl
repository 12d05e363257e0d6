# ECO on the routed database of either level: port buffers, slew, setup and
# hold repair

# OPALEYE_ECO_FROM names the variant whose routed database and extracted
# parasitics the ECO reads: base (the flow's own final stage), or the pass
# before where a level runs more than one (the top: flow/eco.mk,
# flow/eco_top.mk).
set from [expr {[info exists ::env(OPALEYE_ECO_FROM)] ? $::env(OPALEYE_ECO_FROM) : "base"}]
puts "eco: from the $from variant"

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$from/5_route.odb ../$from/5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
# The session starts with every cell usable, and the lane's ECO of run
# closure-3 took HB4xp67 hold buffers, which the flow keeps out.
set_dont_use $::env(DONT_USE_CELLS)

# routed parasitics
# They come from the final stage of the routed lane, because extraction in
# this session drops the router's patches and the detailed router then meets
# violations all over the die. The kit has one set of extraction rules, so
# both corners read one file.
#
# The repairs time the nets that they make or change on the wires estimated
# from placement, and every other net on the extracted ones. Without an
# estimate to start from, the resizer timed its new nets with no wire at all
# (EST-0027): the second pass of closure-8 left a BUFx2 wire buffer driving a
# 93 um wire (121.5 fF, 2.0 ns of slew behind it, setup -660 ps at sign-off)
# where its own view read -108.3 ps. So the extracted parasitics are read,
# and the resizer is told that placement is their source, so that it
# estimates the nets that it makes or changes.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/../$from/6_final.spef
}
est::set_parasitics_src placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# The nets with a pin over the slew limit, by name
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "eco.tcl: slew report names an unknown pin $pin_name"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  return $nets
}
# The pins of a net, by name
proc eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
# On a level with repeaters for far loads (OPALEYE_ECO_SLEW_REPEATERS, below),
# the nets over the limit on their extracted wires are noted with their pins
# before any repair.
set first_slew_nets [dict create]
if {[info exists ::env(OPALEYE_ECO_SLEW_REPEATERS)] && $::env(OPALEYE_ECO_SLEW_REPEATERS) > 0} {
  dict for {name net} [eco_slew_violators] {
    dict set first_slew_nets $name [eco_net_pins $net]
  }
}

# hold of the sign-off modes, as read before the ECO
# A level that sets OPALEYE_ECO_MODE_HOLD (its modes) has had each mode timed
# at the slow and the fast corner on the routed database that the ECO reads,
# one session each (flow/mode_hold.tcl, run by flow/eco.mk), and each endpoint
# under the margin listed with its slack. The endpoint's hold slack in this
# session's own view is noted now, so that what this session's repairs give
# it later counts.
set mode_hold [dict create]
set mode_hold_before [dict create]
if {[info exists ::env(OPALEYE_ECO_MODE_HOLD)] && $::env(OPALEYE_ECO_MODE_HOLD) ne ""} {
  foreach hold_mode $::env(OPALEYE_ECO_MODE_HOLD) {
    foreach hold_corner {slow fast} {
      set path $::env(RESULTS_DIR)/mode_hold_${hold_mode}_$hold_corner.txt
      set file [open $path]
      set lines [split [string trimright [read $file] "\n"] "\n"]
      close $file
      if {![regexp {^# mode (\S+) corner (\S+) from (\S+) margin \S+ ps: (\d+) endpoints$} [lindex $lines 0] -> m c f count]
          || $m ne $hold_mode || $c ne $hold_corner || $f ne $from || $count != [llength $lines] - 1} {
        error "eco.tcl: $path does not hold the $hold_mode mode at $hold_corner from $from"
      }
      foreach line [lrange $lines 1 end] {
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]} {
          error "eco.tcl: unread line in $path: $line"
        }
        lassign $line name slack
        if {![dict exists $mode_hold $name $hold_corner] || $slack < [dict get $mode_hold $name $hold_corner]} {
          dict set mode_hold $name $hold_corner $slack
        }
      }
    }
  }
  dict for {name corners} $mode_hold {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "eco.tcl: endpoint $name of the modes' hold not found"
    }
    dict set mode_hold_before $name [get_property $pin slack_min]
  }
  puts "eco: [dict size $mode_hold] endpoints of the sign-off modes under their hold margin"
}

remove_fillers

# Every cell as routed, to tell the new, resized, moved and rewired ones later.
# The threshold voltage flavours of a cell share one layout, so a swap between
# them keeps its wires.
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return $name
}
proc cell_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  return [list [footprint $inst] [$inst getLocation] $nets]
}
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [cell_state $inst]
}

# A level that sets OPALEYE_ECO_GLOBAL_ROUTE=full routes every net again in
# global routing at the end, as its global-routing stage does; else only the
# nets that the ECO changes are routed again (incremental). On the top of run
# closure-6 the incremental update of about 4,700 nets, most of them around
# the hold buffers at the west edge, ran in the maze router for over 20
# minutes (and over 80 minutes on an ECO with 4,105 hold buffers) without
# ending.
set eco_full_route [expr {[info exists ::env(OPALEYE_ECO_GLOBAL_ROUTE)] && $::env(OPALEYE_ECO_GLOBAL_ROUTE) eq "full"}]
if {!$eco_full_route} {
  global_route -start_incremental
}

# port buffers
# Every output port that switches, and every input port that meets logic,
# gets a buffer of its own. The buffer is placed at the pin and the legalizer
# moves it to the nearest free site. Hold repair buffers most scan inputs, and
# the two it left went straight into a scan flop (sign-off run of closure-1).
# A BUFx2 there drove the wire to its scan flop at 0.426 ns of slew
# (sign-off run of closure-2), so the buffer is a BUFx4f. The kit's hold
# buffers (HB*) count as buffers, as in sign-off's check of the ports: a
# port that an earlier pass's hold repair left with one took a port buffer
# again in front of it, 113 of them in a probe of a third pass on the
# closure-12 top, and their detailed route stopped on pins without access.
set port_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
proc eco_buffer_port {bterm} {
  set block [$bterm getBlock]
  set name [regsub -all {\W} [$bterm getName] _]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $::port_buffer "eco_port_buffer_$name"]
  set inner [odb::dbNet_create $block "eco_port_$name"]

  # The port keeps its own net, which the netlist names after the port, and
  # every cell pin on it moves to the inner net. With the port moved instead,
  # the written netlist joined the old net to the port and the buffer fought
  # it (structure check of closure-1's second ECO).
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  puts "eco: [$bterm getName] buffered by [$buffer getName]"
}
set ::port_buffer $port_buffer

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
  if {[$bterm getNet] eq "NULL"} continue
  set bare 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![regexp {^(BUF|TIE|HB)} $master]} {
      set bare 1
    }
    if {[$bterm getIoType] eq "INPUT" && ![regexp {^(BUF|HB)} $master]} {
      set bare 1
    }
  }
  if {$bare} {
    eco_buffer_port $bterm
  }
}

# port registers
# Registers on port paths must sit within 5% of the period of their clock's
# mean arrival. The late ones are all on the ungated branch, behind the delay
# buffers that balance it against the gated trees, so each is moved one buffer
# up its own branch, which keeps its gating.
#
# OPALEYE_ECO_PORT_MEAN says which mean: "ports" (the default, the lane's), the
# mean of the port registers themselves, or "clock", the mean of every
# register on the clock at each corner, which is what the port budgets count
# from and what the sign-off port skew check reads. On the top of run
# closure-6 the port registers' own mean (617 of them, 982.9 ps at SS) lay
# 71 ps above the clock's (911.5 ps), so the step moved about 120 return-unit
# registers that sign-off did not count, slowed their neighbours and raised
# the clock slew at their leaves to 105.9 ps; sign-off then read 121 of 371
# port registers over.
source [file join [file dirname [info script]] port_registers.tcl]
set port_registers [opaleye_port_registers $block]
set window [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set port_mean [expr {[info exists ::env(OPALEYE_ECO_PORT_MEAN)] ? $::env(OPALEYE_ECO_PORT_MEAN) : "ports"}]
if {$port_mean ni {ports clock}} {
  error "eco.tcl: OPALEYE_ECO_PORT_MEAN is '$port_mean', not ports or clock"
}
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# Registers clocked from a net, through buffers and inverters
proc eco_registers_below {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[opaleye_is_register $inst]} {
      incr count
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        incr count [eco_registers_below $below]
      }
    }
  }
  return $count
}

set ::rehung [dict create]
set left_leaves [dict create]
set parents [dict create]
# Two rounds: a register more than one stage late (the return unit's entries
# of lanes 1 and 3 on the closure-6 top, +96 to +101 ps with one stage about
# 40 ps) is still over after the first, and goes one more stage up.
for {set round 1} {$round <= 2} {incr round} {
  if {$port_mean eq "ports"} {
    set mean [opaleye_mean_arrival $port_registers]
    puts "eco: [dict size $port_registers] port registers, mean clock arrival [format %.1f $mean] ps"
  } else {
    # The late offset of each register from its clock's mean at the worst
    # corner, by the clock arrival procedures that the constraints source for
    # their port budgets. The routed database's constraints are the flow's
    # written copy, which leaves out that source line, so it is read here.
    if {![namespace exists ::clock_arrival]} {
      source /opt/signoff/sdc.tcl
    }
    set register_late [dict create]
    foreach clock [get_clocks *] {
      if {[$clock is_virtual]} continue
      lassign [::clock_arrival::measure $clock] name pins means
      if {![dict size $means]} continue
      set ps_means [dict map {corner time} $means {expr {$time * 1e12}}]
      puts "eco: $name, [dict size $pins] registers, mean [join [lmap {corner time} $ps_means {format "%s %.1f ps" $corner $time}] {, }]"
      dict for {pin corners} $pins {
        set register [get_full_name [$pin instance]]
        set late -1e9
        dict for {corner time} $corners {
          set late [expr {max($late, $time * 1e12 - [dict get $ps_means $corner])}]
        }
        if {![dict exists $register_late $register] || $late > [dict get $register_late $register]} {
          dict set register_late $register $late
        }
      }
    }
    puts "eco: [dict size $port_registers] port registers, each against its clock's mean"
  }
  # The late port registers, by the leaf net that clocks them
  set late_leaves [dict create]
  dict for {name inst} $port_registers {
    set arrival [opaleye_clock_arrival $inst]
    if {$port_mean eq "ports"} {
      set late [expr {$arrival - $mean}]
    } else {
      set key [string map {\\ {}} $name]
      if {![dict exists $register_late $key]} {
        puts "eco: port register $name on no measured clock, left"
        continue
      }
      set late [dict get $register_late $key]
    }
    if {abs($late) <= $window} continue
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set buffer ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    # An early register, or one hung straight on a gate, stays where it is, and
    # the sign-off port skew check reads it.
    if {$late < 0 || $buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      puts "eco: port register $name at [format %.1f $arrival] ps, [format %+.1f $late] ps from the mean, left on its clock net"
      continue
    }
    dict lappend late_leaves [$leaf getName] [list $name $inst $late $arrival $buffer]
  }
  if {![dict size $late_leaves]} break

  # A leaf whose registers (all that its net clocks, through buffers) are
  # mostly late goes up as a whole: its buffer is hung on the net above its
  # parent buffer, so that it still drives its own registers. Moved one by one, the 119 late output registers of the return
  # unit went onto one net above their leaves, whose buffers were left with
  # nothing to drive (a trial of this step on the final stage of the closure-6
  # top), and after the closure-6 ECO, which moved such registers one by one,
  # sign-off read 105.9 ps of clock slew at TT on the return unit's registers.
  # A parent buffer left with no load goes, as an emptied leaf buffer does
  # below.
  dict for {leaf_name entries} $late_leaves {
    set buffer [lindex $entries 0 4]
    set leaf [[lindex $entries 0 1] findITerm CLK]
    set leaf [$leaf getNet]
    set registers [eco_registers_below $leaf]
    set parent_net [[$buffer findITerm A] getNet]
    set parent [eco_driver $parent_net]
    if {2 * [llength $entries] >= $registers && $parent ne "" &&
        [string match BUF* [[$parent getMaster] getName]]} {
      set above [[$parent findITerm A] getNet]
      set input [$buffer findITerm A]
      # The top's tree stage marks its clock buffers do-not-touch (post_cts_top.tcl),
      # and the mark stays on the moved buffer.
      set kept [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      $input disconnect
      $input connect $above
      $buffer setDoNotTouch $kept
      dict set parents [$parent_net getName] [list $parent_net $parent]
      foreach entry $entries {
        lassign $entry name inst late arrival
        puts "eco: $name [format %+.1f $late] ps from the mean, from [format %.1f $arrival] to [format %.1f [opaleye_clock_arrival $inst]] ps, with its leaf [$buffer getName] on [$above getName]"
      }
      puts "eco: leaf [$buffer getName] with [llength $entries] late port registers of $registers, hung on [$above getName]"
      continue
    }
    foreach entry $entries {
      lassign $entry name inst late arrival
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $parent_net
      dict set ::rehung $name 1
      dict set left_leaves [$leaf getName] [list $leaf $buffer]
      puts "eco: $name [format %+.1f $late] ps from the mean, from [format %.1f $arrival] to [format %.1f [opaleye_clock_arrival $inst]] ps, on [$parent_net getName]"
    }
  }
}

# A leaf buffer whose registers have all moved up drives nothing, and the
# detailed router stops on its output pin, which no guide reaches (DRT-0222 on
# 16 such buffers of the return unit, run closure-6). It goes, with its net.
dict for {name entry} [dict merge $left_leaves $parents] {
  lassign $entry leaf buffer
  set loads 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$leaf getBTerms]]} continue
  puts "eco: [$buffer getName] drives nothing now, so it goes"
  $buffer setDoNotTouch 0
  $leaf setDoNotTouch 0
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $leaf
}

# registers far from their clock net
# A register whose clock pin lies far from every other pin of its clock net
# is reached by a long wire, and its clock slew breaks the limit of 60 ps at
# TT: the two moved port registers above (115 ps, 85 um from the net they
# joined) and a slot-table register at the far end of a 58 um leaf cluster
# (sign-off run of closure-1). Such a register is moved next to its clock
# net's driver, and the legalizer finds it a site there; its data nets are
# routed again. The slow corner's clock slew is within 3 ps of TT's on these
# wires, so the slow corner picks them. A register hung on a new net above
# has no extracted wire yet, so distance alone picks it. The bound on the
# distance was 25 um until the first ECO pass of the closure-10 top left four
# return-entry registers (entry_data[21] of lane 1's four entries) 23.0 to
# 24.0 um from their leaf with 65.9 to 81.4 ps of clock slew at SS: each
# stood across a stub bank from its leaf, and the wire went around the bank.
proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set far_clock_um 20.0
set far_clock_slew 55.0
set dbu [$block getDbUnitsPerMicron]
set moved_registers {}
foreach inst [$block getInsts] {
  if {![opaleye_is_register $inst] || [[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
  if {$slew <= $far_clock_slew && ![dict exists $::rehung [$inst getName]]} continue
  lassign [eco_centre $inst] x y
  set nearest 1e12
  set driver ""
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [dict exists $::rehung [$other getName]]} continue
    if {[$iterm isOutputSignal]} {
      set driver $other
    }
    lassign [eco_centre $other] ox oy
    set nearest [expr {min($nearest, abs($ox - $x) + abs($oy - $y))}]
  }
  if {$driver eq "" || $nearest / $dbu <= $far_clock_um} {
    puts "eco: [$inst getName] clock slew [format %.1f $slew] ps, [format %.1f [expr {$nearest / $dbu}]] um from its net, left"
    continue
  }
  $inst setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
  $inst setPlacementStatus PLACED
  lappend moved_registers $inst
  puts "eco: [$inst getName] clock slew [format %.1f $slew] ps, [format %.1f [expr {$nearest / $dbu}]] um from its net, moved to its driver [$driver getName]"
}

# leaf buffers far from their registers
# The tree builder can leave a leaf buffer beside the gate that feeds it, far
# from the registers that it drives: the slot table's gated leaves of the
# lane (a BUFx16f and a dummy load 30 to 40 um west of their six registers)
# gave 78.8 ps of clock slew at TT on 12 registers (lane sign-off run of
# closure-7), and the step above leaves such registers, since each lies near
# the others. A buffer whose registers have over the slew bound at SS and
# whose distance from their centre is over the bound below goes to that
# centre; the legalizer finds it a site, and its nets are routed again. Its
# one input pin then takes the long wire.
set far_leaf_um 15.0
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if {![opaleye_is_register $inst] || [[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaf_nets [$net getName]]} continue
  if {[get_property [get_pins "[$inst getName]/CLK"] slew_max] <= $far_clock_slew} continue
  dict set leaf_nets [$net getName] $net
}
dict for {name net} $leaf_nets {
  set driver [eco_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![opaleye_is_register $load]} continue
    lassign [eco_centre $load] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [eco_centre $driver] dx dy
  set distance [expr {(abs($dx - $cx) + abs($dy - $cy)) / double($dbu)}]
  if {$distance <= $far_leaf_um} continue
  set kept [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  $driver setLocation $cx $cy
  $driver setPlacementStatus PLACED
  $driver setDoNotTouch $kept
  puts "eco: leaf buffer [$driver getName] [format %.1f $distance] um from the centre of its [llength $xs] registers, moved there"
  # The builder's dummy loads on the net (an inverter with no output net
  # beside each such buffer) go with it, so that no wire runs back to them.
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [opaleye_is_register $load]} continue
    set output [$load findITerm Y]
    if {$output eq "NULL" || [$output getNet] ne "NULL"} continue
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $load setLocation $cx $cy
    $load setPlacementStatus PLACED
    $load setDoNotTouch $kept
    puts "eco: its dummy load [$load getName] moved with it"
  }
}

# slew and setup repair
# Slew repair may split the loads of a net, so the registers are still free
# there: with them untouchable it stopped on a net that fed scan inputs
# (RSZ-3006, run closure-1). In setup repair they keep their size, since a
# resized register would send its scan enable, a net across the whole lane,
# back to the router. The setup margin covers the difference between the
# estimated parasitics of the rerouted nets and their extracted ones. With a
# slew margin of 10% a net buffered here on its estimated wire still reached
# 0.370 ns after routing (sign-off run of closure-2), so the margin is 30%.
repair_design -slew_margin 30 -cap_margin 20

# Slew repair estimates the wires of the nets it reads, and left routed nets
# whose extracted wire broke the limit: a 68 um net of an OA21x2 at 0.452 ns
# (sign-off run of closure-1). Each net still over the limit on the extracted
# view gets a buffer beside its driver, which then drives the wire.
set slew_buffer [$db findMaster BUFx6f_ASAP7_75t_R]
proc eco_buffer_driver {net} {
  set block [$net getBlock]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    return 0
  }
  # A clock net is the tree's: a buffer here would move its registers' clock,
  # so the net is left, and sign-off lists its slew.
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco: [$net getName] is a clock net, left"
    return 0
  }
  set name [regsub -all {\W} [$net getName] _]
  set buffer [odb::dbInst_create $block $::slew_buffer "eco_slew_buffer_$name"]
  set inner [odb::dbNet_create $block "eco_slew_$name"]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [[$driver getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "eco: [$net getName] buffered at its driver [[$driver getInst] getName] by [$buffer getName]"
  return 1
}
set ::slew_buffer $slew_buffer

# Repeaters for far loads (a level that sets OPALEYE_ECO_SLEW_REPEATERS to a
# reach in um: the top)
# A buffer beside the driver speeds only the start of a wire whose own
# resistance makes the slew. The top's router runs a tenth of its two-pin
# nets of 20 to 160 um 1.8 to 2.2 times the span of their pins or more, up to
# six times, most of them where the stub store's memories fill the channel
# between the lanes (first pass of run closure-12); there a net kept 0.46 to
# 0.50 ns of slew at SS behind a BUFx16f and the buffer put beside it, and a
# lane output, whose driver takes no buffer, 0.35 ns (second pass). On such a
# level the loads of each net still over the limit are gathered, from the
# farthest in, into groups of at most half the reach across, and each group
# farther than the reach from the driver gets a buffer at its middle, with
# one more half way to the driver where the group stands over twice the reach
# away. A net whose loads all stand within the reach gets the buffer beside
# its driver, as on any level.
set ::slew_reach [expr {[info exists ::env(OPALEYE_ECO_SLEW_REPEATERS)] ? $::env(OPALEYE_ECO_SLEW_REPEATERS) : 0}]
set ::slew_repeaters 0
proc eco_pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc eco_span {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc eco_sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "eco.tcl: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}
proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco.tcl: [$net getName] has no driver"
}
proc eco_repeat_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 0
  }
  set dbu [[$net getBlock] getDbUnitsPerMicron]
  set reach [expr {$::slew_reach * $dbu}]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set point [eco_pin_point $iterm]
      lappend loads [list $iterm $point]
    }
  }
  if {$driver eq ""} {
    return 0
  }
  set origin [eco_pin_point $driver]
  set far {}
  foreach load $loads {
    lassign $load iterm point
    lappend far [list [eco_span $origin $point] $point $iterm]
  }
  set far [lsort -real -decreasing -index 0 $far]
  set taken [dict create]
  set placed 0
  foreach seed $far {
    lassign $seed distance seed_point seed_iterm
    if {$distance <= $reach} break
    if {[dict exists $taken $seed_iterm]} continue
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach entry $far {
      lassign $entry - point iterm
      if {[dict exists $taken $iterm] || [eco_span $seed_point $point] > $reach / 2} continue
      dict set taken $iterm 1
      lappend pins [eco_sta_pin $iterm]
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    set x [expr {$sx / [llength $pins]}]
    set y [expr {$sy / [llength $pins]}]
    set name "eco_slew_repeater_[incr ::slew_repeaters]"
    insert_buffer -buffer_cell [$::slew_buffer getName] -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name ${name}_net
    # The buffer joins the module of its loads, so it is found as their driver.
    set buffer [[eco_net_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]] getInst]
    incr placed
    set away [eco_span $origin [list $x $y]]
    puts [format "eco: %s: %d loads %.1f um from its driver, buffered at their middle by %s" \
      [$net getName] [llength $pins] [expr {$away / double($dbu)}] [$buffer getName]]
    if {$away > 2 * $reach} {
      set input [eco_sta_pin [$buffer findITerm A]]
      insert_buffer -buffer_cell [$::slew_buffer getName] -net [get_nets -of_objects $input] -load_pins $input \
        -location [list [expr {([lindex $origin 0] + $x) / 2.0 / $dbu}] [expr {([lindex $origin 1] + $y) / 2.0 / $dbu}]] \
        -buffer_name ${name}_half -net_name ${name}_half_net
      set half [[eco_net_driver [[$buffer findITerm A] getNet]] getInst]
      incr placed
      puts "eco: [$net getName]: [$half getName] half way to [$buffer getName]"
    }
  }
  return $placed
}

set slew_nets [eco_slew_violators]
# Slew repair judges the nets that it changes, and at times one that it only
# read, on the estimate: a lane output over the limit on its extracted wire
# (0.347 ns at SS) read within it after the repair, though its net was the
# same, and over it again at the end of the session (second and third
# passes of the closure-12 top). On a level with repeaters, each net over the
# limit before the repair that still has the same pins is taken as well.
dict for {name pins} $first_slew_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [eco_net_pins $net] eq $pins} {
    dict set slew_nets $name $net
  }
}
dict for {name net} $slew_nets {
  if {$::slew_reach > 0 && [eco_repeat_net $net]} continue
  eco_buffer_driver $net
}

# outputs of moved registers
# A register moved to its clock driver above drives its old loads over the
# distance it moved: the port register mbist_mode_q, moved next to its leaf
# buffer 22 and 50 um from its loads, drove them at 0.360 ns of slew at SS
# against 0.320 (sign-off run of closure-4), since its wire was new and no
# extracted view showed it here. Each output net of a moved register gets a
# buffer beside the register, which then drives the wire.
foreach inst $moved_registers {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    eco_buffer_driver [$iterm getNet]
  }
}
set_dont_touch [all_registers]
# Taking a buffer out joins its nets, whose new tree is built from the
# incremental global routes, which hold only part of a detailed-routed net:
# the repair stopped there (RSZ-0074, a net of 40 pins with a route to 2, run
# lane-route-2). Buffers stay.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
unset_dont_touch [all_registers]

# setup endpoints behind a slow edge
# Setup repair can leave an endpoint whose own input edge is slow because a
# small gate drives a long wire to it: on the top of run closure-8 a NAND2x2
# drove the return unit's held and out clock gates' enables over 76 um
# (27.7 fF, 184 ps of slew, and 96 ps of setup at the ICGx4 for it), and the
# repair gave up there (RSZ-0075, -108.3 ps left in the second pass's view).
# Each endpoint still short of setup with over 100 ps of slew at SS gets a
# buffer beside the driver of its net, which then drives the wire.
sta::redirect_string_begin
report_checks -path_delay max -format end -slack_max 0 -group_path_count 1000 -endpoint_path_count 1
set setup_report [sta::redirect_string_end]
set slow_edges 0
foreach line [split $setup_report "\n"] {
  if {![regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 100.0} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  incr slow_edges [eco_buffer_driver [$iterm getNet]]
}
puts "eco: $slow_edges setup endpoints behind a slow edge buffered at their driver"

# Hold buffers go in front of register inputs, so the registers are free again.
# The flow's view read 2 ps where sign-off read -4.5 ps at FF (sign-off run of
# closure-1), and 10 ps where sign-off read 0.1 ps (closure-2): sign-off's own
# extraction reads hold 6.5 to 10 ps lower. A margin of 10 ps took 44 buffers
# (closure-2) and one of 20 ps took about 1,800, whose reroute the detailed
# router did not finish (run closure-3), so the margin is 14 ps.
set hold_margin 14
# A level that sets OPALEYE_ECO_HOLD_CELLS gives the hold repair those cells
# too, which the flow's don't-use list keeps out with the other weak cells.
# On the top about 1,000 input bits each need some 120 ps of hold delay at
# SS against their port budgets' reference register, and BUFx2 chains of four
# or five apiece crowded the west edge (run closure-6).
if {[info exists ::env(OPALEYE_ECO_HOLD_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(OPALEYE_ECO_HOLD_CELLS)]
}
# Hold within the control clock is left to the sign-off modes' sessions (the
# block below). With both corners loaded this session gives the control clock
# the slow corner's latency up to its gate at the fast corner too (the reason
# of the implementation mode's crossing exclusion in the top's SDC), so a
# path from an input port timed against that clock reads some 400 ps short of
# hold: the first pass of run closure-11 read -416.05 ps at
# u_axi/axi_rdata[15] and put 611 hold buffers in, where the func mode's own
# session at the fast corner read 7 AXI endpoints under its 5 ps margin and
# none under -30.42 ps. Closure-10's AXI inputs carried about ten hold
# buffers each from this view, about 1.0 ns at SS, and sign-off read setup
# -545.0 ps on them. This is a setting of the ECO's own session, not of any
# SDC: sign-off times these paths in full, and the modes' sessions give the
# endpoints that they read under the margin their delay cells below. The
# lane has no control clock.
if {[llength [get_clocks -quiet ctrl_clk]]} {
  set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks ctrl_clk]
  puts "eco: hold within ctrl_clk left to the sign-off modes' sessions"
}
if {[sta::worst_slack_cmd min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
if {[info exists ::env(OPALEYE_ECO_HOLD_CELLS)]} {
  set_dont_use [get_lib_cells $::env(OPALEYE_ECO_HOLD_CELLS)]
}

# hold of the sign-off modes
# The repair above sees only the flow's implementation mode with both corners
# loaded, which leaves the crossings between the core and control clocks to
# the sign-off modes and holds no test input; sign-off of run closure-7 read
# -16.5 ps at FF on 145 endpoints in func and 185 in shift there. Each
# endpoint that the modes' sessions read under the margin gets delay cells
# (HB4xp67) in front of it, enough for its worst slack less what this
# session's own repairs gave it: 30 ps a cell at the fast corner and 55 at
# the slow one are counted, below the 45 ps that the cell gave at FF on a
# stub bank's ce_in (sign-off run of closure-7). Where the endpoint's setup
# slack here does not leave 100 ps a cell (about 85 ps at SS in the kit's
# tables at 1 fF, and the 5% derate), BUFx2 cells are counted at 14 ps at
# FF, 30 at SS and 36 of setup each (17 and 33 ps in the tables): the stub
# inputs of run closure-8, some 22 ps short at FF with 75 to 90 ps of setup,
# took none in its second pass. An endpoint with room for neither is left,
# and listed.
set mode_delay_cells {HB4xp67_ASAP7_75t_R 30.0 55.0 100.0 BUFx2_ASAP7_75t_R 14.0 30.0 36.0}
set mode_margin [expr {[info exists ::env(OPALEYE_ECO_MODE_HOLD_MARGIN)] ? $::env(OPALEYE_ECO_MODE_HOLD_MARGIN) : 5}]
set mode_cells 0
set mode_endpoints 0
set mode_left {}
dict for {name corners} $mode_hold {
  set pin [get_pins $name]
  set before [dict get $mode_hold_before $name]
  set now [get_property $pin slack_min]
  # What this session's repairs gave the endpoint, where its view times it
  set gained 0
  if {[string is double -strict $before] && [string is double -strict $now] && $before < 1e9 && $now < 1e9} {
    set gained [expr {max(0.0, $now - $before)}]
  }
  set setup [get_property $pin slack_max]
  set cell ""
  foreach {candidate fast_delay slow_delay room} $mode_delay_cells {
    set count 0
    foreach {corner per_cell} [list fast $fast_delay slow $slow_delay] {
      if {![dict exists $corners $corner]} continue
      set short [expr {$mode_margin - ([dict get $corners $corner] + $gained)}]
      if {$short > 0} {
        set count [expr {max($count, int(ceil($short / $per_cell)))}]
      }
    }
    if {!$count} break
    if {![string is double -strict $setup] || $setup >= $room * $count} {
      set cell $candidate
      break
    }
  }
  if {!$count} continue
  if {$cell eq ""} {
    lappend mode_left "$name (setup slack $setup ps)"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    lappend mode_left "$name (a port)"
    continue
  }
  set box [[$iterm getInst] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set i 0} {$i < $count} {incr i} {
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
      -location [list $x $y] -buffer_name mode_hold_$mode_cells -net_name mode_hold_net_$mode_cells
    incr mode_cells
  }
  incr mode_endpoints
}
if {[dict size $mode_hold]} {
  puts "eco: sign-off modes' hold: $mode_cells delay cells in front of $mode_endpoints endpoints, [llength $mode_left] left"
  foreach entry $mode_left {
    puts "eco: modes' hold left at $entry"
  }
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# legalization of the new, resized and moved cells
# Every other cell is locked, so that no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} continue
  if {[lrange [dict get $routed $name] 0 1] ne [list [footprint $inst] [$inst getLocation]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# A hold buffer can land over a memory whose nearest free sites are all taken:
# on the top, 1,394 new and resized cells in the east arm, where the banks
# stand between full gaps, found no site within the legalizer's default
# reach with the routed cells locked, and 611 none with every cell free
# (DPL-0036, trials of run closure-3). The legalizer then runs again with
# every cell free and a reach of 100 um, and the nets of the cells it moves
# are routed again.
if {[catch {detailed_placement}]} {
  puts "eco: legalization failed with the routed cells locked, so they are freed"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement -max_displacement {100 50}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
# A cell that stayed in place keeps the wires of the pins that kept their nets.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $state} continue
  set kept [expr {[dict exists $routed $name] && [lrange [dict get $routed $name] 0 1] eq [lrange $state 0 1]}]
  foreach iterm [$inst getITerms] old [expr {$kept ? [lindex [dict get $routed $name] 2] : {}}] {
    set net [$iterm getNet]
    if {$kept && $net ne "NULL" && [$net getName] eq $old} continue
    foreach dirty [list $net [expr {$old eq "" ? "NULL" : [$block findNet $old]}]] {
      if {$dirty eq "NULL" || [$dirty getSigType] in {POWER GROUND}} continue
      dict set changed [$dirty getName] $dirty
    }
  }
}
set added [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]]} continue
  dict incr added [[$inst getMaster] getName]
}
puts "eco: [dict size $changed] nets to route again, [expr {[llength [$block getInsts]] - [dict size $routed]}] cells added"
dict for {master count} $added {
  puts "eco: added $count $master"
}
if {$eco_full_route} {
  # Every signal net is routed again, in global routing here and in detailed
  # routing in eco_route.tcl, so no wire is kept.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

if {$eco_full_route} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  # As in the flow's global-routing stage: without the pin access pass, the
  # guides of 16 clock nets whose loads the ECO had changed missed their
  # drivers' pins, and the detailed router stopped on DRT-0222 (run
  # closure-6).
  pin_access
  # Overflow left after the router's passes is kept, and the detailed route
  # in eco_route.tcl, which sign-off's routing check judges, meets it.
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -allow_congestion \
    {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
  global_route -end_incremental
}

# The detailed route runs in a session of its own (eco_route.tcl): on the top
# of run closure-5, with about 900 new cells, the incremental route here
# stopped three times on pins left with no access point (DRT-1231), and the
# full route that followed in the same session stalled at about 12,200
# violations after seven passes, where the flow's own detailed route of the
# same top, in a session of its own, had ended clean.
write_db $::env(RESULTS_DIR)/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/../$from/5_route.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
