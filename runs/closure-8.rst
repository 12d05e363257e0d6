Closure, eighth run
===================

This run rebuilt the top from synthesis on the signed-off lane's final views
(closure-7), so that its database holds the abstract that sign-off compares,
traced the top's M4.W.3 markers, and added to the top's ECO a session per
sign-off mode and corner for hold. The lane was not rebuilt: it is the
signed-off lane of closure-7. The top's stages ran at eight threads and its
ECO at six, in the main build folder.

M4.W.3 at the top
-----------------

All 658 markers of M4.W.3 in the top's sign-off run of closure-7 lie on the
M4 supply rails of the 16 register files inside the four lane copies
(``scripts/drc_nested_macros.py``, ``make drc-nested``). The lane's
register-file grid (``flow/pdn_lane.tcl``, M5 straps 0.216 um wide since
commit d13c6e5) lands M4-M5 vias whose M4 pads are 0.216 x 0.096 um on the
register files' M4 rails, which are 0.096 um high and 1.536 um apart. The
lane's own drc takes the register files, black boxes with no layout, as their
LEF pins, so each pad merges with its rail. The top's drc takes only its own
black boxes (the SRAMs) as their LEF pins, not those inside the lanes' GDS,
so each pad stands alone, and a 0.096 um edge is an even multiple of the
minimum width. The pending row is marked ``tool:``; ``make drc-nested``
stands in for the rule: it passes only if every marker of the rule lies on a
supply pin of a nested register file, and fails with one marker added off
those pins (``make drc-nested-selftest`` expects that failure). Why the
closure-6 top (0.12 um register-file straps in its lanes) showed no such
marker on the windows that its run drew was not examined.

Hold of the sign-off modes
--------------------------

``flow/mode_hold.tcl`` times one sign-off mode at one corner on the routed
database that the ECO reads, as sign-off does (one corner loaded, the
constraints of that mode, the extracted parasitics), and lists each endpoint
under 5 ps of hold slack; ``flow/mode_hold.sh`` runs func, shift and mbist
at SS and FF side by side (48 s on the top). Sign-off times shift with no
case analysis (its constraints of shift in closure-7 hold none), so the
session leaves the mode's case analysis out too. On the closure-7 top's ECO
final the sessions read, to the picosecond, the sign-off run's worst hold:
-16.54 ps at FF in func and shift (144 and 184 endpoints below 0, against
sign-off's 145 and 185), -6.88 ps at SS in func and -11.58 ps at SS in
shift. The ECO (``OPALEYE_ECO_MODE_HOLD``, the top's two passes) then puts
delay cells in front of each listed endpoint, enough for its worst slack
less what its own hold repair gave it; a trial on the closure-7 top put 360
HB4xp67 in front of 360 of 364 endpoints.

Top
---

Built with ``make ... top-views`` (the lane's stages held by ``-o``), on the
views of the signed-off lane, from the scripts of commit 6396f0d:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis to final
     - 69 min
     - floorplan 1.8, placement 3.8, tree 6.4, global routing 9.8 (no
       overflow left), detailed routing 43.9 (20,700 violations in the
       first pass, 0 at the end), final 3.3 min
   * - ECO pass 1 (``eco1``)
     - 10.5 min
     - view setup -168.23 / hold -99.87 ps to -147.91 / +14.01 ps; the
       sign-off modes' sessions listed 1,122 endpoints, 67 delay cells went
       in front of 65 of them after the pass's own hold repair (1,353 hold
       buffers), 3 were left; 1,713 new cells (1,420 HB4xp67); 3,600 nets;
       legalizer displacement up to 108.4 um
   * - ECO pass 1 route (full)
     - 49.7 min
     - 21,421 violations in the first pass, 0 at the end
   * - ECO pass 2 (``eco``)
     - 5.0 min
     - view setup -243.33 / hold -48.33 ps to -108.29 / +10.76 ps; the
       sessions listed 361 endpoints, 150 delay cells for 150 of them, 67
       left (stub inputs with 75 to 90 ps of setup, too little for an
       HB4xp67); 546 new cells; 1,229 nets; displacement up to 81.6 um
   * - ECO pass 2 route (incremental)
     - 20.7 min
     - 7,181 violations in the first pass, 0 at the end; no pin without
       access point this time
   * - ECO final and views
     - 4.2 min
     -

The first pass's setup miss is new: the return unit's held and out clock
gates' enables come from the ``track_ready`` input (530 ps of its budget
outside) over about 320 um of wire (the port at the east edge, the enable
logic at the junction 176 um west, the gates 76 um back east at x = 256 um),
and the gates' clock arrives 380 ps before the registers' mean (691 against
1,071 ps at SS), since the tree below them is long. The NAND2x2 that drives
both enables over 76 um (27.7 fF) gave 184 ps of slew and 96 ps of setup at
the ICGx4. Setup repair gave up on it (RSZ-0075). In the closure-7 top,
whose placement differed, the same path met.

Sign-off run 1 (second pass of 6396f0d)
---------------------------------------

``signoff run signoff/opaleye_kf.toml -j 12 --record`` (signoff 1.6d, 27
min): SIGNOFF FAIL, 25 checks passed; failed: slack, clocks, electrical;
open: drc (only M4.W.3, the ``tool:`` row).

- New passes: macros (15 of 15: the database holds the final abstract),
  and every check that passed in closure-7 passed again; levels passes.
  IR 1.49% VSS (limit 1.9%), power 275.0 mW.
- Slack: setup -660.5 ps at SS on 43 endpoints (``u_stub_store/write_buffer``
  into a stub bank's ``addr_in``), -290.2 ps at TT, -94.7 ps at FF; output
  setup -6.1 ps on ``track_data[127]``; hold -33.0 ps at SS on 73
  endpoints, -72.3 ps at FF on 180, in every mode (worst
  ``u_return/held_data[110]`` into ``track_data[110]``).
- Electrical: 225 slew pins at SS (worst ``u_stub_store/_3208_/B``, 2.008
  ns), 3 capacitance pins (``u_stub_store/wire12622/Y``, a BUFx2 wire
  buffer at x = 209.7 um driving loads at x = 302 um, 121.5 fF against
  92.16; ``hold12800/Y``, an HB4xp67, 38.3 fF against 23.04).
- Clocks: port skew 166.4 ps at SS (120 of 371 port registers over, the
  return unit's output registers ``track_data`` at 1,055 ps against a mean
  of 888.6 ps), clock slew 66.4 ps at TT on one return-entry register.

Cause: the ECO's resizer timed every net that it made or changed with no
wire (EST-0027 in its log: the extracted parasitics were read, and nothing
told the resizer to estimate new nets). Its wire buffers, hold buffers and
the leaves that its port-register step hung one stage up were sized and
judged on zero wire: the second pass's view read -108.3 ps and +10.8 ps
where sign-off read -660.5 and -72.3 ps; the return unit's output leaves,
hung up to 1,005 ps in the view, stood at 1,055 ps at sign-off behind their
new long clock wires.

Commit bd49232 sets the resizer's parasitics source to placement once the
extracted parasitics are read, so that it estimates the nets that it makes
or changes and keeps the extracted ones for the rest. A trial of the second
pass with it (from the same first pass) reads setup -256.7 ps after slew
repair and -228.5 ps on 41 endpoints after setup repair, near sign-off's 43.
Commit a01410e, in the same trial, lets the modes' hold take BUFx2 cells
where an HB4xp67 leaves too little setup (67 endpoints left to 22) and
buffers a setup endpoint left with over 100 ps of slew at its driver.

A trial of freeing the routed cells within 4 um of each new cell for the
legalizer (20,580 cells freed) left the largest displacement at 81.6 um and
raised the nets to route again from 1,356 to 4,558, so it was not kept.

The second pass was then run again on the scripts of bd49232 (the first
pass kept, ``make -o top-eco1 -o top-eco1-route -o top-eco1-final
top-views``): ECO 6.2 min (view setup -243.33 / hold -48.33 ps to -220.18 /
+10.76 ps; one setup endpoint behind a slow edge buffered at its driver;
230 delay cells for the modes' hold in front of 195 endpoints, 22 left;
627 new cells; 1,365 nets; displacement up to 79.9 um), incremental route
26.1 min to 0 violations (no pin without access point), final and views 6.7
min. The eco.tcl of that run holds a01410e's changes as well.

Sign-off run 2 (second pass of bd49232)
---------------------------------------

``signoff run signoff/opaleye_kf.toml -j 12 --record`` (signoff 1.6d, 28
min): SIGNOFF FAIL, 25 checks passed; failed: clocks, electrical; open:
drc (M4.W.3, the ``tool:`` row), slack (its rows).

- Passed: lock, placement, size, grid, structure, design, equiv,
  parasitics, corners, crossings, bench, macros (15 of 15), gatesim (22 of
  22; ``mbist`` and ``mbist_fault`` on the final netlist), exceptions,
  constrained, sdc, routing (0 router violations), power (275.0 mW), IR
  (1.31% VDD at a clock buffer of the path gate's tree, 1.49% VSS at a stub
  bank, against 1.9%), coverage, LVS, mutants, RTL, levels, goals.
- Slack: setup -246.4 ps at SS on 41 of 17,650 endpoints (worst
  ``u_return/read_pointer[0][1]`` into ``u_return/held_data[104]``, behind
  1.09 ns of slew), -20.9 ps at TT on 1 (``track_ready`` into the held
  gate's enable), met at FF; hold -16.2 ps at SS on 47, -41.0 ps at TT on
  79, -57.6 ps at FF on 138, the same in every mode (worst
  ``u_return/held_data[110]`` into ``track_data[110]``, an output register
  that captures late). The crossing and shift-mode misses of closure-7 are
  gone.
- Electrical: 107 slew pins at SS, 86 at TT, 79 at FF (worst
  ``u_return/held_data[104]`` D, 1.093 ns); one HB4xp67 at 30.0 fF against
  23.04 fF.
- Clocks: port skew 154.2 ps at SS, 145.1 at TT, 140.5 at FF on 120 of 371
  port registers (the return unit's output registers, ``track_data[20]`` at
  1,043 ps against the mean of 888.7 ps); clock slew 68.6 ps at TT on one
  return-entry register, which the ECO's far-register step left (20.0 um
  from its net).
- DRC: 658 M4.W.3 markers, all on the nested register files' supply rails
  (``make drc-nested`` passes; its self-test fails as it must).

Against run 1 the second pass with estimated new nets took setup from
-660.5 to -246.4 ps (43 to 41 endpoints), FF hold from -72.3 to -57.6 ps
(180 to 138), slew pins from 225 to 107 and the worst slew from 2.008 to
1.093 ns, and capacitance pins from 3 to 1; port skew stayed (166.4 to
154.2 ps). What is left comes mostly from the first pass, which sized its
1,713 cells on zero-wire nets and whose legalizer moved them up to 108 um,
and from the return unit's output gates (above).

The pending rows were rewritten from run 2: rows for clock slew, port skew
and capacitance are new (closure-7's top had passed them), and the macros
row is gone (it passes). ``signoff run --only clocks,electrical,slack`` with
the new rows (its own output folder) was started: electrical and slack were
read as open (their rows match), but the session and its machine ended
before the clocks part finished, so the clock rows were not seen to match,
and the report of that run is lost.

After the run: ``make scan-shift-top`` on the top's final netlist passed (56
chains, 62,535 flops, longest 1,140; 6.1 min), ``make scan-shift-lane`` on
the signed-off lane's final netlist passed (12 chains, 13,670 flops, longest
1,140), ``make physical-checks`` on the top's final stage before its ECO
(``PHYS_TOP_RESULTS`` naming the base variant) failed on the two plain
channels of the ``plain_channels`` row and passed the rest (SLVT 2.08% of all
instances, 19.28% of the top's; 99.91% of 62,535 flops gated; top 55.1%
starting and 59.0% final utilization). Not run on this top: ``make
flat-timing``, ``make handoff`` for the top, ``make power-table`` and ``make
signoff`` from a clean clone.

Next
----

- Run both ECO passes again with bd49232 and a01410e, so that the first pass
  also sizes its repairs on estimated new nets (about two hours with the
  sign-off run).
- Move each of the top's clock gates to the middle of its registers before
  the tree is built (the return unit's output gates stand about 76 um from
  theirs), so that the trees below them are short, their clock arrives
  later for their enables, and the output registers come nearer the mean.
- Keep new ECO cells near where the repairs put them: the legalizer moved
  them up to 108 um with the routed cells locked, and freeing the cells
  within 4 um did not help.
