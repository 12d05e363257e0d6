Closure, thirteenth run
=======================

This run takes up the two misses of the closure-12 top's sign-off (setup
-27.6 ps at SS, 42 slew pins) in the flow, for any build, and builds the top
again from synthesis on the closure-12 lane's views. The RTL is that of
closure-11.

Causes read on the closure-12 top
---------------------------------

Read on the closure-12 databases with the flow's extracted parasitics, which
give sign-off's slews to the picosecond on every pin read:

- Setup: lane 3's ``ret_valid`` leaves the lane at its north-west corner
  (195.2, 163.0 um), 68 um from the return entries' enable logic in the
  spine (190.7, 99.8 um); the entry gates' clones stand along the channel
  at x 199 to 329 um. The tree stage took a lane output's source at the
  lane's centre (271.8, 82.1 um), so clone 3 (at x 280 um) counted as on
  the lane's side and took a copy of the enable path, and clone 4 (x 329
  um), 147 um from the pin but 282 um from it by way of the logic, did not.
- Slew, 36 pins: ``u_stub_store/net5597`` (a BUFx5 at x 303 um, 35 loads at
  x 235 to 260 um) read 131 ps on the first pass's route. The second pass
  resized one of its loads (AO21x1 to AO21x2), so the net was routed again,
  incrementally, in 272 um of wire on M2 to M7 (92 um before; 43.9 fF
  against 16.8 fF), and its loads read 589 ps. No step of the pass judges
  a net after its route.
- Slew, the other pins: nets that were over the limit on the first pass's
  extracted wires and that the second pass's slew repair judged on the
  estimate, which times a new or changed net on its pins' span: a net of a
  BUFx16f to five enable path copies and a wire buffer (routed 313 um for
  a span of 140 um, 0.496 ns), a finder wire buffer's net (300 um for
  110 um, 0.365 ns), and lane 1's ``bank_addr[13]`` to a wire and a hold
  buffer (256 um of wire, 0.347 ns), which the repair read within the limit
  after its own step though the net was unchanged. The fallback buffer that
  the pass puts beside the driver of a net still over the limit (a
  BUFx6f) does not shorten a wire whose own resistance makes the slew, and
  a lane's output takes none.
- On the first pass's route, a tenth of the top's two-pin nets of 20 to 160
  um ran 1.8 to 2.2 times their pins' span or more, up to six times, most
  of them in the 25 um channel between the lanes that the stub store's
  memories fill (the lane's own nets: 1.2 to 1.6 at the same share).

Flow
----

- Tree stage (``flow/pre_cts_top.tcl``): the source of a net that a block
  drives is the block's output pin (its shapes' mean point), not the
  block's centre; and an input of an enable's logic is on a gate's side
  when its way through the enable's driver is longer than its straight way
  to the gate by more than ``OPALEYE_ENABLE_COPY_DISTANCE`` (60 um), in
  place of the test of which of the two it stood nearer.
- ECO (``flow/eco.tcl``), on the top alone (``OPALEYE_ECO_SLEW_REPEATERS=40``
  in ``FLOW_TOP_ECO_SETTINGS``): a net still over the slew limit after the
  slew repair has its loads gathered, from the farthest in, into groups at
  most 20 um across; each group over 40 um from the driver gets a BUFx6f at
  its middle, and one more half way where it stands over 80 um away. A
  net whose loads all stand within 40 um gets the buffer beside its driver
  as before. The nets over the limit on the extracted wires before the
  repair that keep the same pins after it are taken too.
- ECO, every level: the kit's hold buffers (HB*) count as buffers at a
  port, as in sign-off's port check, so a port that an earlier pass's hold
  repair left with one takes no port buffer in front of it.
- The top runs a third ECO pass (variant ``eco_pass3``, ``flow/eco_top.mk``),
  the second's script again on the second's route; views, sign-off,
  hand-off and the own checks read it (``FLOW_TOP_FINAL`` in
  ``flow/flow.mk``).
- The lane's ECO step with the changed ``flow/eco.tcl`` writes a database
  equal to the byte to closure-12's (``5_1_grt.odb``, MD5 d5b5ac68...,
  run in a scratch folder on the closure-12 lane's final stage), since the
  lane sets none of the top's settings and had no hold buffer at a port
  when its one pass ran; the lane's detailed route, final stage, views and
  sign-off are therefore closure-12's.

Probes of a third pass on the closure-12 top
--------------------------------------------

Each ran ``flow/eco.tcl`` as a third pass on the closure-12 top's second
pass (routed database and extracted parasitics of variant ``eco``) in a
work folder of its own, at four threads, without the sign-off modes' hold
sessions (``OPALEYE_ECO_MODE_HOLD`` unset), then ``flow/eco_route.tcl``
(incremental) and the final report; sign-off's slack and electrical checks
then ran on its final database (``signoff run signoff/opaleye_kf.toml -j 4
--only slack,electrical`` in a clone naming that database, own output
folder, not recorded). None is part of the flow.

.. list-table::
   :header-rows: 1

   * - probe
     - the pass's own view
     - sign-off, setup at SS
     - sign-off, slew
   * - with the port rule of closure-12 (a hold buffer at a port counts as
       logic)
     - 113 port buffers added in front of the second pass's hold buffers;
       the incremental route stopped on pins without access point at the
       west ports and began again, and the probe was stopped by hand
     - not run
     - not run
   * - P3: repeaters by far loads, hold buffers count as buffers at ports
     - setup -27.62 ps before its repairs, +10.16 ps after; one net took a
       repeater and a half-way one (a finder net, one load 109 um away);
       18 cells added, 46 nets routed again; route 0 violations
     - -25.3 ps on 21 endpoints (``track_ready`` into the return unit's
       occupancy registers; the clone 4 enable met); TT and FF met
     - 2 pins at SS (lane 1's ``bank_addr[13]`` to a wire and a hold buffer,
       0.347 and 0.337 ns), none at TT or FF
   * - P3b: P3 and, before the setup repair, repeaters on each wire over 80
       um on the worst path to an endpoint short of setup
     - 3 wires took a repeater each (100.7 to 141.1 um); 21 cells added, 51
       nets routed again; route 0 violations
     - -74.5 ps on 13 endpoints (lane 3's ``ret_valid`` into the clone 4
       enable: the two BUFx6f repeaters, behind BUFx6f and BUFx16f wire
       buffers, took 59 and 80 ps with their wires)
     - the same 2 pins

P3b's rule was dropped: the wires on the failing paths were already
driven by wire buffers, and a repeater added more delay than it took off
the wire. P3's form is the flow's.

Top
---

``make top-views FLOW_TOP_LANE_VIEWS_TARGET=`` (eight threads, the ECO
passes at six) in a copy of the checkout with a build folder of its own,
on a copy of the closure-12 lane's views (the same files), with the flow
of commit 291130b. The first start of the tree stage had only the pin as a
lane output's source, with the test of which side a source stood nearer
(45 gates copied), and was stopped for the detour test; the first start
of the second pass carried the long-wire rule of probe P3b and was stopped,
and the pass ran again from its start without it. The
machine ran other work beside it (the probes above, ``make -k signoff`` on
the closure-12 build), so its times are long.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - netlist, synthesis, floorplan, global placement, placement
     - 1.3, 0.2, 2.4, 3.7, 1.4 min
     - placement the same as closure-12's to the byte (``3_place.odb``)
   * - tree
     - 6.8 min
     - enable paths copied for 61 gates (clones 1 to 4 of each lane 3
       return entry gate among them), 40 side nets buffered, 11 gates
       left with over 12 cells; setup +0.51 ps after the stage's repair
   * - global routing with the balance step
     - 14.7 min
     - no overflow (15.03% of the resources); port registers within 21.8
       ps (SS) and 36.6 ps (FF) of the core clock's mean; no violating
       setup endpoint after the stage's repair
   * - detailed routing, final
     - 37.4, 4.2 min
     - 21,003 violations after the first pass, 3,988 after the second, 0
       at the end
   * - first ECO pass
     - 15.3 min
     - the modes' sessions: 104 endpoints under the hold margin; in the
       ECO's own view setup -41.43 ps before its repairs and +13.86 ps
       after; 67 groups of far loads took repeaters (the lanes'
       configuration address nets among them, each far load with a
       repeater and a half-way one); 109 delay cells in front of 85
       endpoints for the modes' hold; 1,004 cells added, 2,130 nets to
       route again
   * - first ECO pass, route and final
     - 45.4, 4.1 min
     - every net again: 21,134 violations after the first pass, 4,476
       after the second, 0 at the end
   * - second ECO pass
     - 8.6 min
     - the modes' sessions: 3 endpoints under the margin; in the ECO's own
       view setup -182.52 ps before its repairs (the first pass's full
       reroute laid a repeater's input wire in 347 um for a span of 76
       um across the stub banks: 0.626 ns of slew) and +13.31 ps after;
       11 groups of far loads took repeaters; 247 cells added, 694 nets to route again
   * - second ECO pass, route and final
     - 27.3, 3.9 min
     - incremental: 5,603 violations after the first pass, 0 at the end
   * - third ECO pass
     - 3.1 min
     - no endpoint under the modes' hold margin; in the ECO's own view
       setup -44.67 ps before its repairs and +12.51 ps after; 12 groups
       of far loads took repeaters; 51 cells added, 110 nets to route again
   * - third ECO pass, route, final, views
     - 18.8, 4.0, 1.8 min
     - incremental: 1,088 violations after the first pass, 0 at the end

Sign-off's slack and electrical checks ran as probes (``--only
slack,electrical``, own output folders, not recorded) on the final
database of each of the last two passes:

- second pass: setup -44.7 ps at SS on 4 endpoints (``core_rst_n``'s
  register into a lane 3 entry gate's clone 4 enable, through its enable
  path copy), 93 slew pins at SS (worst 0.628 ns, on the copies' inputs
  from side nets), hold met (+8.0 ps at FF);
- third pass: slack and electrical pass in every mode and corner: setup
  +12.6 ps at SS (the candidate macro's ``rd_out[123]`` into the
  dispatcher's data registers), +188.7 ps at TT, +272.2 ps at FF; hold
  +20.5 ps at SS, +14.0 ps at TT, +8.0 ps at FF; no pin over the slew or
  capacitance limit.

Sign-off of the third pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/opaleye_kf.toml -j 14 --record`` on the final
database of the third ECO pass (signoff 1.6d, 38 min), in the checkout's
own folder with the copy's top build folder linked in as
``build/opaleye_kf``: **SIGNOFF OPEN**, 28 checks passed; open: drc (the
M4.W.3 ``tool:`` row); not applicable: frozen, antenna, rebuilt, faults,
record. The 16 figures went to ``runs/signoff.csv``. A first full run in
the copy's own folder read the same figures but failed levels (no run of
the lane's own there to judge its GDS), counted no lane power (54.39 mW) and
found no lock to compare, and was not kept.

- Setup met in every mode and corner: +12.6 ps at SS (the candidate
  macro's ``rd_out[123]`` into ``u_cand_path/u_dispatch/disp_data[101]``),
  +188.7 ps at TT, +272.2 ps at FF; shift +673.7 ps at SS.
- Hold met: +20.5 ps at SS, +14.0 ps at TT, +8.0 ps at FF
  (``u_axi/g_cfg[15].word[5]`` into
  ``u_cand_path/u_lane_config/image[245]``).
- Electrical: no pin over the slew or capacitance limit in any mode or
  corner.
- Clocks: clock slew 25.2 ps at TT; port skew 30.3 ps at SS on the core
  clock (of 58.8 ps), 10.6 ps on the control clock, 44.7 ps on the scan
  clock in shift (of 500 ps).
- DRC: the same 658 M4.W.3 markers on the nested register files' supply
  pins (260 of the die's 1,296 windows), the drc's other 3 items passed.
- Passed as well: lock, placement, size (37,767 cells synthesized), design,
  grid, structure, equiv, parasitics, corners, crossings, bench (15 of
  15), macros, power (275.84 mW), gatesim (24 of 24 on the final netlist),
  routing (564,510 um of wire, no violation), constrained, exceptions,
  sdc, IR (1.2843% VDD, 1.4853% VSS, of 1.9%), coverage (99.07% of lines,
  98.43% of branches), LVS, mutants (29 of 30, 19 of 20 control; 25 and
  108 survive), rtl, levels, goals.

Own checks
~~~~~~~~~~

On the closure-13 top's final database and the closure-12 lane's, in the
copy of the checkout that built the top:

- ``make physical-checks``: FAIL on the two plain bands of the
  ``plain_channels`` row (19.12 and 21.28 um in the upper spine, as on
  every top since closure-2); SLVT 17.22% of the top's instances, 1.94% of
  all with each lane counted four times; utilization 55.0% starting and
  60.3% final at the top, 54.4% and 56.7% in the lane; 99.91% of 62,451
  flops behind clock gates (fine gates alone 98.83%).
- ``make scan-shift-top``: PASS, 56 chains, 62,451 flops, longest 1,140.
- ``make flat-timing``: FAIL. Setup met in every mode (+12.6 ps at SS,
  out of the lanes +28.6 ps, into them +230.6 ps); hold at FF -0.6 ps in
  func and mbist, out of the lanes (lane 3's ``u_output/ret_data[114]``
  into ``u_return/g_lane[3].g_entry[1].entry_data[114]``), and -1.6 ps in
  shift (TNS -2.9 ps; ``axi_arvalid`` into ``u_axi/u_read_gate``'s
  enable); hold at SS +15.6 ps.
- ``make drc-nested`` on the recorded sign-off run's markers (in the
  checkout's own folder): PASS, 0 of 658 off the 472 M4 supply pins of the
  16 nested register files; its self-test (one marker added off the pins)
  fails as it must.
