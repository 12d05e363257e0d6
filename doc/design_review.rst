=============
Design review
=============

Before design work, the plan was reviewed by engineers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets, and reported only faults that they could show with a
failing case. Every finding below has a fix in the design, and the covering test
names a testbench run (``+test=NAME``), a signoff check or a project script. High
severity marks a wrong result or a hang, medium a missed target or a fault that
needs an unusual sequence.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 32 24

   * - ID
     - failing case
     - severity
     - fix in the design
     - covered by
   * - DR-1
     - With threshold 4, A and B share four stubs and form a group. C shares
       three with each, so it opens its own group, yet the merged track of A and
       B can carry five of C's stubs.
     - high
     - Matching per group. Per-layer matches are ORed by group slot, every pair
       of open groups keeps an 8-bit layer mask, and groups whose mask reaches
       the threshold merge, in two cycles per merge.
     - duplicates (both counterexamples as directed cases), and the model's
       invariant check in every run
   * - DR-2
     - Candidates c16 and c17 arrive back to back at depth 16. Stage A compares
       c17 with c0 to c15, so it misses c16, and c1 leaves the window in the
       cycle in which stage B links it to c17.
     - high
     - A comparator row for the candidate in stage B, the match vector shifted
       with the window, and the leaving entry's link and closure taken from
       stage B's result.
     - duplicates (distances 1, ``WINDOW_DEPTH`` and ``WINDOW_DEPTH`` + 1,
       and a tail that leaves in the cycle it is linked)
   * - DR-3
     - Gate enables go idle at the first edge of a reset, so gated flip-flops
       never see the synchronous reset. The lanes keep old tracks and credits,
       ``track_valid`` stays unknown, and from idle the lane collars never run.
     - high
     - Every gate enable forced on during the stretched synchronized reset and
       during MBIST, enable registers reset to on, a reset of at least eight
       core cycles, and the ``ctrl_clk`` divider reset only while both resets
       are asserted.
     - core_reset (one lane idle and one busy, then a transfer in the first
       cycle after release) and mbist (from idle); ``make four-state`` finds no
       control output unknown after reset in Icarus
   * - DR-4
     - A core reset lands while stubs of event 7 and candidates of event 6 are
       half sent. From then on candidate event k is paired with stub event
       k + 1, and no output shows it.
     - high
     - The stub word carries the event tag, events pair by tag, and the stream
       that is behind drops whole events, each counted.
     - core_reset (streams an event apart, checked against the model)
   * - DR-5
     - A lane fits an eight-stub track of event n for 112 cycles while its
       other twelve contexts finish twelve short tracks of event n + 1. An
       output buffer of eight overflows, or the ring stalls and the return
       arbiter waits forever.
     - high
     - The output stage holds every track that the lane holds credits for (16),
       and a track credit returns only when its track leaves.
     - backpressure (a long track last in an event, many short ones after it,
       and sustained ``track_ready`` backpressure)
   * - DR-6
     - After MBIST every bank word is zero, and a 4-bit sequence number of zero
       matches the first event, so a stub that never came is fitted at r = phi
       = z = 0. The number also wraps after 16 events.
     - medium
     - A 128-bit valid vector per event buffer in flip-flops, set on write,
       cleared on release and at core reset, and returned with the read data.
     - mbist (a missing stub after the test) and limits (a missing stub after
       16 events), checked against the model and ``MISSING``
   * - DR-7
     - The first candidate after idle is announced only by ``cand_valid``. A
       root-branch flip-flop that opens the gate in time leads the port
       registers by about 250 ps, outside the port-register window, and a
       registered ``cand_valid`` opens the gate one edge late and loses the
       candidate.
     - medium
     - The west input registers and one holding stage stay on a balanced
       ungated branch, the wake-up enables come from them, and a ready output
       is high only while the gate behind it is open.
     - quarter (a first transfer after idle at every event, because the
       engine idles between events), core_reset, and signoff's port-register
       skew check at both levels
   * - DR-8
     - A variance write must take effect at the next event boundary, but a lane
       holds tracks of two events for up to 112 cycles, and switching static
       ``cfg_`` ports at dispatch changes tracks already in the ring.
     - medium
     - Two configuration copies per lane, chosen per event by a bit sent with
       the leader. A copy is rewritten only after every lane has returned its
       last event, and ``cfg_`` is timed like the other lane ports.
     - limits (variance and covariance changes between events under full load,
       checked against the model)
   * - DR-9
     - The lane blocks M1 to M6, so all 196 west signals enter through the arm.
       On M4 with a pin on every second track, a 15 um arm has 156 pin slots.
     - medium
     - Arms about 30 um tall, with pins on M4 and M6.
     - ``scripts/check_floorplan.py`` (pin sides and layers) on the placed
       design
   * - DR-10
     - The first outline, 235 um square less four lanes of 84 x 110 um, leaves
       18,265 um2 for 8,758 um2 of top cells and SRAM (48%), and three macro
       columns keep the spine near 60 um.
     - medium
     - The stub banks move into the arms next to their lanes, giving 30 um
       arms, a 45 um spine with one candidate-store column, lanes of 92 x 100
       um and a die of about 230 um. The outline now follows the first
       synthesis (151.2 x 167.4 um lanes), as derived in the specification.
     - ``scripts/check_floorplan.py`` and the placed utilization of both levels

The review also recomputed these and found them sound: the word formats, 95.5
tracks per slot at 94.2% ring occupancy and a six-stub track every three cycles,
10 to 12 union reads per track, about 270 accesses per candidate-store macro over
its 764 cycles, single-port sharing of the stores without deadlock, link writes
that always land on a tail still in the window, the link walk at one read per
cycle, and the split of the static drop into 1.9% and 0.5%.


Second reading
==============

A second reading of the plan, against the fixes above, found five more cases.
Their fixes are part of the design.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 32 24

   * - ID
     - failing case
     - severity
     - fix in the design
     - covered by
   * - DR-11
     - A core reset in mid-event lets the rest of that event through as if it
       were a whole event. Its first stubs are lost, and both streams carry the
       same tag, so pairing does not catch it.
     - high
     - A mid-event flag per input stream, reset only while both resets are
       asserted. After a core reset, a stream whose flag is set discards its
       words through its next end-of-event word and counts one dropped event.
     - core_reset
   * - DR-12
     - End-of-event words take no credit in the lane output. During a long
       output stall with many empty events the markers can be lost, and the
       return arbiter then waits forever.
     - high
     - Four event credits per lane. The top takes one for each end-of-event
       word, and the lane returns it when its marker leaves on ``ret_``.
     - backpressure
   * - DR-13
     - Only the core reset forces the clock gates on. Control registers behind
       a gate miss their own reset, and they are overwritten when a core reset
       or MBIST forces their gates on.
     - high
     - Each gate enable is forced on by the reset of the domain that it clocks.
       MBIST forces on only the root gates and the gates of the collars and the
       MBIST logic.
     - ctrl_reset and mbist; ``make four-state`` finds no control output unknown
       after reset in Icarus
   * - DR-14
     - An asynchronous reset assertion reaches synchronous logic while the
       other domain samples it, so bits of one register can reset in different
       cycles.
     - medium
     - Both resets are synchronized in assertion and in release on the ungated
       core clock before they reach any synchronous logic, gate enable or
       ready output.
     - core_reset and ctrl_reset; signoff's crossings check (synchroniser
       scheme on both resets), passed on the placed top of run top-place-4
       (each reset pin reaches only the first stage of its synchronizer), to be
       repeated on the final netlist
   * - DR-15
     - After a core reset alone, nothing reloads the lanes' configuration, so
       the lanes fit with cleared copies while the registers hold the
       programmed values.
     - high
     - After every core reset, the lane copies and the finder's threshold are
       loaded from the AXI registers before the first candidate is processed.
     - ctrl_reset (the programmed configuration is still used after a core
       reset alone)


After the review
================

Design work on the duplicate finder and its model showed one more fault in the
plan.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 32 24

   * - ID
     - failing case
     - severity
     - fix in the design
     - covered by
   * - DR-16
     - With W = 2 and T = 2, c0 = (2, -, 1, -), c1 = (2, -, 0, 1),
       c2 = (-, -, 1, 1) and c3 = (2, -, 1, 1) in layers 0 to 3. Each of c1
       and c2 shares one layer with c0 and opens its own group. c0's group
       closes when c3 arrives, and c3 then merges c1 and c2, so the merged
       group shares layers 0 and 2 with c0. The plan's invariant (no two
       output tracks from candidates within one window share the threshold)
       does not hold when a group closes as its tail leaves the window.
     - high
     - None in the design, which guarantees less: when a group closes, no
       group still open shares the threshold or more layers with it,
       counting member pairs that arrived within ``WINDOW_DEPTH`` and layers
       that both tracks fitted. The README lists the requirement's invariant
       as missed.
     - the model's invariant check in every run, and duplicates

Closure review
==============

The first full pass (runs lane-route-2 and top-route-3) changed the floorplan,
the clock structure and the grid. The changed plan was reviewed in the same way
before the closure runs, and these are its findings.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 32 24

   * - ID
     - failing case
     - severity
     - fix in the design
     - covered by
   * - DR-17
     - A lane clock wire on M6 would run between the lane's supply straps, on
       the tracks that the top now uses over the lanes. It would either short
       to a top wire on the same track or take the track from the top, and a
       top signal beside it would couple to it with no extraction holding that
       coupling.
     - high
     - The lane routes its clock, like every signal, on M1 to M5, with the
       clock nets at double spacing on M4 and M5 (``flow/kf_lane/config.mk``).
     - the lane's sign-off routing check (no signal above M5, runs closure-1
       and closure-2); the top's macros check on this abstract passes on the
       trial top of closure-2 (trial T, ``runs/closure-2.rst``)
   * - DR-18
     - In run top-route-3, 6,344 of the 6,699 overflowing edges lay on M3, M5
       and M7, the vertical layers. The 351.54 um outline narrows the spine by
       about 2 um, some 60 M3, 45 M5 and 34 M7 tracks in each cross-section.
       Opening M6 over the lanes adds horizontal tracks only.
     - high
     - The lanes' ``disp_``, ``ret_`` and ``cfg_`` pins gather at the lane
       corner at the junction, so their wires no longer run along the spine.
       The bank traffic stays in the arms, and M6 over the lanes stays open so
       that M7 over them can be reached.
     - global-route probe with the tree built on the 351.54 um outline
       (``runs/closure-1.rst``, 170 overflowing edges) and the top's global
       routing stage on the final lane views with M6 and M7 kept free of
       reserve (run closure-2, no overflow; ``runs/closure-2.rst``)
   * - DR-19
     - The junction is about 36 x 25 um (900 um2), while the candidate path
       synthesizes to 15,396 cells, about 3,900 um2 at 55%. A 168 um column of
       candidate stores in a 162 um half of the spine either crosses the
       junction, leaving 19.5 um beside it, or is split from the finder, which
       trial F showed to be worse (82,362 edges).
     - high
     - The candidate path takes the full width of the lower half of the spine
       next to the junction, and the store column stands in the upper half and
       reaches into the junction (``flow/floorplan.py``).
     - the same probe (``runs/closure-1.rst``) and the global routing stage
       of run closure-2 (no overflow); detailed routing to zero violations,
       the spine included, in the routability probe and trial T of run
       closure-2, whose sign-off routing and LVS checks pass
       (``runs/closure-2.rst``)
   * - DR-20
     - A lane at 58.5 mW loads each 0.288 um VDD strap on M6 with about
       0.018 mA per um at 1.3 ohm per um. Fed every 50 um, the strap drops
       about 7.3 mV (1.05%) between feeds, twice the lane's 0.5% share. A lane
       analysis fed along whole M6 straps counts none of it, and the top counts
       none inside the lane.
     - high
     - The lane's drop analysis takes its feeds where the top's M7 straps
       cross its M6 straps (``signoff/kf_lane.sources.toml``), and the top keeps
       that crossing pitch at about 10.7 um.
     - the lane's sign-off ir check with those feeds (runs closure-1 and
       closure-2: 0.693% VDD and 0.725% VSS, over the lane's share)
   * - DR-21
     - Mirroring about x keeps x, so ``u_lane0`` and ``u_lane2`` have their
       ``bank_`` pins at the same place along the west arm. With the row of four
       banks grouped by lane, one lane's 62 bank signals cross about 48 um over
       the other lane's banks, where M1 to M4 are blocked.
     - medium
     - Each arm's bank row is interleaved by lane, and each lane spreads its
       ``bank_`` pins over the row.
     - the floorplan check (bank order and pin edges, with a self-test fault
       for each, passing on the placed lane and top of run closure-1) and the
       global-route probe (run closure-1)

Input stream review
===================

The change that lets the two input streams run on their own (pairing in the
dispatcher, the group closure in the tail's store word, run closure-11) was
reviewed in the same way by an engineer who had not written it, with the
requirements, the plan and the changed documents. No fault was shown. The
cases worked through the RTL in simulation and found to hold were these:
either stream two events ahead, drops on both sides in turn, empty events
dropped on either side, a dropped event of 257 candidates followed by a
paired event of 256 with a 40-member group, 300 random pairings with losses
on either stream and random ``track_ready``, a core reset alone with the
streams up to two events apart and in or between events, a configuration
change carried by a dropped candidate event, and the release of a stub
buffer against the lanes' last reads. The bench's cases
``stream_first``, ``cand_ahead``, ``ready_start`` and ``tag_eight`` cover the four faults
that led to the change.

The review also measured the six-stub rate with merged tracks, which the
``six_stub`` run (one candidate per track) does not: 3.138 cycles per track
at 1.5 candidates per track and 4.665 at 2.0 (3.674 and 4.610 before the
change). The README lists it among the weaknesses.

The finder also departs from the plan in two ways that change no result at the
ports beyond the order of members and the cycles taken.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - change
     - reason
     - covered by
   * - A younger group merged into an older one goes in just before the
       newest candidate. The leader is still the oldest member and the newest
       candidate the tail.
     - Chaining whole groups oldest head first, as the plan words it, puts
       the newest candidate inside the list when its own group has the older
       head, and leaves an older member as the tail. The group would then
       close when that member leaves the window, while its newest member can
       still be matched.
     - duplicates (cascades), the model's order of members in every run
   * - Every merge, including the first join of a new candidate, costs two
       stall cycles: one to select the youngest partner and one to apply the
       links, group slots and masks.
     - The plan counted one stall cycle per merge and none for a join. A
       workload event has 46 merges, which cost 92 cycles and leave about 150
       of the 382 cycles after its 138 candidates.
     - workload (``FIGURE tracks_per_slot``), duplicates

The idle run covers the target of no SRAM enabled in idle outside MBIST. The
macro models (``tb/macros/``) flag any access after the first 40 ns of that run.
