Closure, fifth run
==================

This run changed the lane's power grid for its static drop and its ECO for
the registers that it moves, rebuilt the lane with both, and changed the
top's clock below the unit roots where the routed top of closure-4 missed
hold: the memories' clock buffers and the gates that drive several chains.
The top was rebuilt and taken through its ECO on the lane views of closure-4
(a copy of ``build/kf_lane/views`` of that run, named here the closure-4
views), since the lane of this run had no final views until late in the
session. Commits fcbe9ca to c6021a9 hold the flow of this run.

Why the routed top of closure-4 missed hold
-------------------------------------------

A trial script read the top's final database of closure-4 (before its ECO)
with its extracted parasitics and sorted the 1,210 failing hold endpoints by
the units at both ends:

- 570 from the lanes into the return unit's entries (worst -58.0 ps at SS).
  The entry gate ``u_return/g_lane[3].g_entry[3].u_entry_gate`` (an ICGx4)
  drove the first buffers of three chains itself: 49.6 fF and 209 ps of
  slew at SS, 81.8 ps in the gate and 95.7 ps in the next buffer, so its
  registers arrived at 1,049.8 ps against the lanes' registers at about
  870 ps.
- 156 inside the stub store, 134 inside the candidate path and 105 from the
  MBIST unit into the stub banks, all into the memories' inputs (worst
  -161.6 ps, ``op_write`` into a stub bank's ``we_in`` at FF). The memories'
  clock buffers hung on the nearest leaf net of the top's own cluster tree
  after the tree was built, and for the stub banks that leaf lay 75 to 144 um
  away: the wire to ``macro_clkbuf_5`` took 183.3 ps at FF and its input
  slew was 0.42 ns at TT.
- about 330 input ports into the input unit and scan inputs (-48 to -79 ps),
  which the ECO repairs with its port and hold buffers.

Two changes to ``flow/pre_cts_top.tcl`` follow:

- Each memory on a unit's net gets its clock buffer before the tree is
  built, beside its clock pin, and the buffer's input joins the unit's
  registers in its quarter of the die as one more sink of their cluster tree
  (the buffer is made by one procedure for both levels,
  ``flow/macro_clock.tcl``).
- A gate whose net has more than one node in its last level drives one tree
  buffer beside it, which drives the chains.

Lane grid
---------

The lane's static drop of closure-4 (0.693% VDD, 0.725% VSS against 0.5%)
lay at the two west register files (5.5 mW each, read from the sign-off run's
own power figures) and at the cells just east of them: 29 of 201,564 supply
pins were over 0.5%, all at x below 10 um and y 100 to 130 um; the mean drop
was 0.047%. A probe script took the lane's final database of closure-4,
removed its grid and its signal wires, laid the grid again from a variant of
``flow/pdn_lane.tcl`` and ran ``analyze_power_grid`` with the same instance
powers, fed at the M7 crossings:

.. list-table::
   :header-rows: 1

   * - variant
     - VDD drop
     - worst place
   * - as built (M5 and M6 every 5.4 um, register-file M5 every 1.08 um)
     - 0.69% (the sign-off run's 0.693%)
     - the two register files
   * - register-file M5 every 0.54 um
     - 0.52%
     - cells at the rail ends east of the register files
   * - the same and lane M5 every 2.7 um
     - 0.51%
     - the register files
   * - register-file M5 every 0.54 um and M6 every 2.7 um (feeds doubled)
     - 0.48%
     - cells at the rail ends east of the register files
   * - all three
     - 0.35%
     - the register files
   * - register-file M5 every 0.54 um, M6 every 2.7 um, M5 every 5.4 um from 3.9 um
     - 0.84%
     - a strap inside a register file's halo
   * - register-file M5 every 0.54 um, M6 every 2.7 um, M5 every 5.4 um from 4.2 um
     - 0.35% (VSS 0.30%)
     - the register files
   * - register-file M5 every 1.08 um, M6 every 2.7 um, M5 every 5.4 um from 4.2 um
     - 0.47% (VSS 0.50%)
     - the register files

The first lane rebuild took the variant with all three. Its global routing
left 12 overflowing edges (10 on M4) in one column at the lane's south-east
corner, x 152.2 to 152.8 um and y 0 to 6.3 um, where the spine interfaces
gather their pins; the likeliest cause, not shown, is the via stacks from
the M2 rails to twice as many M5 straps, which take tracks of M3 and M4. A second try with a tenth of M4 and M5 in
reserve (instead of a quarter) routed globally without overflow (548.7 mm),
but its incremental routing after the repair stopped on congestion
(GRT-0232) after 42 minutes. The third and fourth kept the M5
straps every 5.4 um and started them 4.2 um into the lane, so that one runs
just east of each register file's halo, with M6 every 2.7 um and the
register-file straps every 0.54 um (commit fcbe9ca). The lane's feed points
were written again from its tree-stage abstract (1,785 feeds of ``u_lane0``, 901 before).

Lane rebuilds
-------------

Four lane rebuilds ran in this session (``make lane-views``, eight threads,
each from the stage that its change touched):

- grid with M5 and M6 every 2.7 um: global routing overflowed on 12 edges at
  the south-east corner (above);
- the same with a tenth of M4 and M5 in reserve: its incremental routing
  after the repair stopped on congestion (GRT-0232, 42 minutes in);
- grid of commit fcbe9ca (M5 every 5.4 um from 4.2 um): global routing
  without overflow (546.2 mm), and the incremental routing after hold repair
  stopped with a heap underflow in the maze router on the clock net
  ``clknet_0_u_output/g_result[6].rphi_clk`` (GRT-0183). The help of the
  sign-off command reports the same error on a clock net on sky130, cured by
  taking the net's spacing rule off. The lane's global routing now takes the
  clock nets' spacing rule off for the incremental routes after the repairs
  and puts it back for the detailed router (commit 39d93b5).

The fourth rebuild, on commit 39d93b5, passed its hold repair (275 hold
buffers for 302 endpoints) and then stopped in the incremental route after
it, this time on congestion (GRT-0232, 27.7 minutes into the stage), with
the main route of the same stage free of overflow (546.2 mm; M5 8.1% used).
The register-file straps every 0.54 um leave about two M5 tracks between
each pair over the four register files and their halos, against about seven
every 1.08 um, which is the likeliest cause; it was not shown. The probe
read 0.47% VDD and 0.50% VSS for the same grid with the register-file straps
every 1.08 um, which leaves no margin.

So the lane's grid, its global-routing change and its feed points went back
to those of closure-4 (commit c6021a9), since that grid routes, and the
static drop stays open at its closure-4 figures. The grid variants of this
run, in the terms of ``flow/pdn_lane.tcl``::

    # fcbe9ca: 0.35% VDD / 0.30% VSS in the probe; global routing stopped
    add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 4.2
    add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
    add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.3

The lane's ECO step for moved registers does not need a new grid: the ECO
ran again on the routed lane of closure-4 (``make -o lane-final
lane-views``), below.

Top on the closure-4 views
--------------------------

The top was rebuilt from synthesis on the closure-4 views with the flow of
commit fcbe9ca's top changes (``make -o lane-views top-final
LANE_VIEWS=...``, six threads):

.. list-table::
   :header-rows: 1

   * - stage
     - closure-4
     - closure-5
   * - cluster-tree buffers of ``pre_cts_top.tcl``
     - 1,309 (199 of 203 nets)
     - 1,470 (199 of 203 nets; ten memory clock buffers among the sinks)
   * - tree stage: hold endpoints / hold buffers
     - not read / 2,724
     - 1,816 / 2,295
   * - tree stage, port registers from their mean (flow's estimate), SS / FF
     - 75.2 / 17.2 ps
     - 83.8 / 18.3 ps
   * - global routing
     - no overflow, 603.4 mm
     - no overflow, 599.4 mm (7.9 minutes)
   * - hold endpoints failing at global routing, placement parasitics
     - not read
     - 776 (memory inputs worst -49.0 ps, input ports -68 ps)
   * - detailed routing
     - 46.8 minutes, 1 violation
     - 38.3 minutes, 0 violations
   * - final stage
     - 3.4 minutes
     - 3.4 minutes

A sign-off run of selected checks on the final stage before the ECO (a
scratch copy of the configuration that names the base variant and the
closure-4 views; ``--only slack,clocks,electrical,routing,ir,grid,corners,
parasitics,sdc,constrained,exceptions,lvs,placement,size,macros``, six
threads, 17 minutes) gave:

.. list-table::
   :header-rows: 1

   * - check
     - closure-4 (same checks, base variant)
     - closure-5
   * - setup at SS
     - -13.6 ps, 1 endpoint
     - -2.5 ps, 1 endpoint (``track_ready`` into the return unit's held gate enable)
   * - hold
     - -182.9 ps at FF, 1,244 endpoints
     - -90.9 ps at SS, -90.6 ps at FF, 1,110 endpoints at FF
   * - port skew, core clock
     - 92.6 ps at SS, 122 of 371 port registers over
     - 104.3 ps at SS (95.2 TT, 89.6 FF), 1 of 371 over: ``u_return/g_lane[1].g_entry[1].entry_data[87]``
   * - clock slew at TT
     - passes
     - passes, 24.0 ps
   * - slew
     - 86 pins at SS (24 TT, 30 FF)
     - 31 pins at SS, none at TT and FF; worst ``scan_out_51__scan_buffer/Y`` 0.45 ns
   * - routing
     - 1 violation
     - passes
   * - IR drop VDD / VSS
     - 1.44% / 1.56%
     - 1.44% / 1.56%
   * - grid, LVS, macros, placement, size, corners, parasitics, sdc, constrained, exceptions
     - pass
     - pass

The trial script's hold tally on the same database (extracted parasitics)
counts 1,036 endpoints: 426 from lane 1 into the return unit's entries (worst
-82.2 ps, 214 at -55.3 ps in closure-4), 179 from lane 3 (-22.5 ps), 119
inside the return unit (scan paths, -52.4 ps), 53 into the stub banks'
inputs from their collars (-45.3 ps; 156 at -161.6 ps in closure-4), 17
into the candidate stores' (-40.0 ps; 134), 11 from the MBIST unit and the
lanes into the banks (105 and 8 in closure-4), and the input ports. The
memories' inputs now need a few buffers each, as the help of the sign-off
command expects; the return unit's entries of lane 1 remain late, the cause
of both the one port register over the skew limit and the worst hold.

The top's ECO did not finish. It read the routed top, repaired 387 slew
violations (172 cells resized, 186 buffers), found no setup violation, and
inserted 716 hold buffers for 1,545 endpoints, leaving -27.5 ps
(RSZ-0064, ``u_return/g_lane[1].g_entry[0].entry_data[126]`` SI); 6,415 nets
were to be routed again and 3,924 cells counted as added. The incremental
global route took minutes this time, but the incremental detailed route
stopped three times on a scan flop's SE pin with no access point (DRT-1231,
on SE nets that the ECO had not touched), and the full reroute that follows
went from 35,151 violations to 12,220 in seven passes and then hardly moved
(shorts and spacing on every layer from M2 to M7), so it was stopped after
40 minutes. The flow's own detailed route of the same top ran clean in 38.3
minutes, so the ECO's reroute in the same session as its incremental
attempts is the suspect; the next ECO writes its placed and globally routed
database and routes it in a session of its own.

Own checks on the top before its ECO
------------------------------------

``make physical-checks`` and ``make flat-timing`` ran with
``PHYS_TOP_RESULTS`` naming the top's base variant (its final stage before
the ECO) and the lane's final database of closure-4:

- physical checks: 99.91% of 62,535 flip-flops behind clock gates (fine
  gates alone 98.83%), SLVT 2.06% of all instances with each lane counted
  four times (the top's own 19.76%, the lane's 0%), utilization 54.4%
  starting and 56.7% final for the lane, 55.1% and 58.4% for the top; the
  check fails on the same two plain bands in the upper spine as in trial T
  of closure-2 (19.3 and 35.6 um wide, ``plain_channels``).
- flat timing, slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - into the lanes, setup / hold
     - out of the lanes, setup / hold
   * - func and mbist, SS
     - +15.6
     - -123.3
     - +70.0 / +96.3
     - +106.3 / -111.7
   * - func and mbist, FF
     - +228.5
     - -116.2
     - +483.1 / +51.5
     - +347.4 / -116.2
   * - shift, SS
     - +598.4
     - -111.7
     - +5,114.6 / +129.6
     - +4,711.9 / -111.7
   * - shift, FF
     - +768.7
     - -116.2
     - +5,370.2 / +62.5
     - +4,759.4 / -116.2

Setup is met flat in every mode for the first time (lane-route-2 with
top-route-3: -261.9 ps, into the lanes -154.4 ps); hold out of the lanes is
the return entries' miss above, which the ECO has to repair.

Lane ECO on the routed lane of closure-4
----------------------------------------

``make -o lane-final lane-views`` ran the ECO of commit fcbe9ca on the lane's
routed database of closure-4 (its final stage and parasitics were those of
closure-4; six threads, 53 minutes to its end, then 3.3 for its final stage
and 1.7 for the views). It read setup +9.2 ps and hold -9.1 ps, moved the
port registers ``mbist_fail`` and ``mbist_mode_q`` (65 and 79 um from their
new clock net) and one slot-table register next to their clock drivers as in
closure-4, and now buffered the output nets of all three at their drivers
(``_010_``, ``_011_``, ``u_slot_table/_0366_``); it inserted 79 slew buffers
and 161 hold buffers, ended at +14.07 ps setup and +14.01 ps hold in the
flow's view, and routed its 481 changed nets clean in the first attempt
(2,002, 124, 58, then 1 and 0 violations).

The lane's sign-off run on it (``signoff run signoff/kf_lane.toml -j 6
--record``) passed electrical with no pin over the slew limit at any corner:
the only failing item of that check was the pending row
``kf_lane:electrical:slew/*``, which no longer fails and is removed. Slack
passed in all 54 items (every mode and corner).

The whole run took 21 minutes and ended in SIGNOFF FAIL with 26 checks
passed (equiv, LVS, DRC, routing, grid, macros, crossings, clocks, slack,
gatesim 22 of 22, bench, coverage, mutants, size, power 55.36 mW among them),
setup +14.9 ps and hold +7.8 ps (+15.2 and +6.3 in closure-4), electrical
failing only on the removed pending row, and the static drop open at 0.693%
VDD and 0.725% VSS (``runs/signoff.csv``).
