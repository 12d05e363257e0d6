=========================
Opaleye-KF specification
=========================

Opaleye-KF takes the stubs and candidate tracks of one detector sector, merges
candidates that share stubs, and refits each merged track with a linearized
Kalman filter. It sits in the track-trigger processor of the Level-1 trigger.
The system uses 162 of these processors (nine detector sectors, each
time-multiplexed 18 ways), so each engine sees a new bunch crossing every 450 ns,
which is 382 core cycles at 850 MHz. Between fills the engines sit idle, and
low-luminosity runs use a quarter of the rate.

The physics follows "Level 1 Track Finder at CMS", section "Track trigger
algorithm". Candidates that share at least four stubs are duplicates and are
merged before the fit. The fit is a Kalman filter with the beamline constraint,
so only four helix parameters are fitted: curvature, phi0, tan lambda and z0. We
fit them as two decoupled views of two parameters each, r-phi (curvature, phi0)
and r-z (tan lambda, z0). The shared-stub threshold is programmable (1 to 8,
four after reset).

The engine is built in ASAP7 with OpenROAD-flow-scripts as two hardened levels:
the top ``opaleye_kf`` and the refit lane ``kf_lane``, which is placed four times
(``u_lane0`` to ``u_lane3``). It contains 26 SRAM macros. The specification
estimates about 122,000 placed instances, but the placed design holds about
370,000, as explained under Size. Every port, word format and register is
defined in ``doc/interface.rst``.

.. list-table:: Names used by every script and by the limits
   :header-rows: 1
   :widths: 25 75

   * - item
     - names
   * - levels
     - ``opaleye_kf`` (top), ``kf_lane`` (lane)
   * - modes
     - ``func``, ``shift`` (scan shift), ``mbist`` (at-speed memory test)
   * - clocks in ``func`` and ``mbist``
     - ``core_clk`` on port ``clk``, 1.176 ns, and ``ctrl_clk``, generated
       from ``core_clk`` divided by two, 2.353 ns (top only)
   * - clock in ``shift``
     - ``scan_clk`` on port ``clk``, 10 ns, and no other clock
   * - sizing parameter
     - ``WINDOW_DEPTH``, set to 12 (16 planned, 12 to 24 allowed)


Data flow
=========

Stubs and candidates enter on the west edge, and fitted tracks leave on the east
edge.

::

   west            spine and arms                                 east

   stub_ --> input stage --> stub store --- bank_ ---+
                                                     |
   cand_ --> input stage --> duplicate finder        v
                                  |             lanes 0 to 3 -- ret_ --+
                                  v                  ^                 |
                           candidate store           |                 v
                                  |                  |         return arbiter --> track_
                                  v                  |
                              dispatcher --- disp_ --+

Both input streams are framed into events by an end-of-event bit, and every word
carries a 4-bit event tag. The two streams run independently, each into its
own store. Each stub is written into the stub store at its stub ID. Each
candidate passes through the duplicate finder, which compares it in one cycle
with the last ``WINDOW_DEPTH`` candidates and joins it to a group of duplicates.
When the candidate leaves the window it is written to the candidate store with a
link to the next member of its group, and the tail of a group that closes carries
the group's head and size. The dispatcher pairs the stub event with the candidate
event of the same tag, and once the stub store holds the whole event, it streams
each group's members, leader first, to a lane that has credits.
The lane unions the members' stubs, keeping one stub per layer, fits the merged
track and returns one 128-bit track word. The return arbiter forwards the tracks
event by event, so every track of event n leaves before any track of event n+1.
The order of tracks within an event is free.

As an example, take an event with tag 5 that brings 40 stubs and 60 candidates,
of which 20 pairs share four or more stubs. The stub store holds the 40 stubs in
one of its two event buffers. The finder forms 40 groups, 20 with two members and
20 with one. The dispatcher spreads the 40 groups over the four lanes, and the
event leaves as 40 track words with tag 5, the last one with its end-of-event bit
set.

Duplicates are merged, never dropped. The finder guarantees that when a group
closes, no group still open shares matching stubs with it in as many layers as
the threshold, counting pairs of members that arrived within ``WINDOW_DEPTH`` of
each other. The requirement asks for more, that no two output tracks from
candidates within one window share the threshold of stubs, and the design does
not meet it. The README lists it as a miss, and an example is under Duplicate
finder.


Top units
=========

Input stage
-----------

The west input registers and one holding stage stay on a balanced branch of the
clock tree with no root gate, so they meet the port-register skew, and the
wake-up enables of the stub store and the candidate path are computed from them.
The two streams do not wait for each other. A stub event opens as soon as its
first word is at the head and the next stub buffer is free, and its first word is
written in the same cycle, so ``stub_ready`` has no bubble at an event start.
The input stage keeps the tag of the event in each stub buffer for the
dispatcher. Every candidate word goes on to the duplicate finder. After a core
reset alone, a stream whose source was inside an event discards its words
through the next end-of-event word, and each such event is counted.

Stub store
----------

The stub store has eight single-port ``fakeram7_128x64`` banks. Bank (e, k) holds
a full copy of event buffer e for lane k, so each lane reads its own copy without
arbitration. An arriving stub is written into the four banks of the buffer being
filled, at the address given by its stub ID, and sets that ID's bit in the
buffer's 128-bit valid vector. The valid vectors are flip-flops. The valid bit
travels with the read data to the lane, and a lane that reads a stub whose bit is
clear, or whose layer differs from the layer that named it, treats the layer as
missing. A valid vector is cleared in one cycle when its buffer is released and at
core reset, so neither a stale word nor an MBIST pattern can pass as a stub.

A buffer is released when all four lanes have passed that event's end in their
union stage, or at once when the dispatcher drops its event. While no buffer is
free, ``stub_ready`` is low. Stub events fill the two buffers in turn, dropped
events included, so the stub stream can run up to two events ahead of the
candidate stream.

Candidate store
---------------

The candidate store has two single-port ``fakeram_256x128`` macros, one event
each, so an event holds at most 256 candidates. A candidate is written when it
leaves the window. The storage format drops the event tag, encodes an empty layer
as stub ID 127 and adds the 8-bit index of the next member of its group and two
flags. The tail of a group is written in the cycle in which the group closes,
and its closing flag is set. For a group of several members its second flag is
set too, its link field holds the head's index and its seed field the number of
further members, since the lane takes the seed from the leader alone. Writes
have priority, and reads for dispatch use the cycles in which no write is due. A
257th candidate in one event is discarded and counted, and the event still closes
on its end-of-event word. A macro is refilled only after every group of its event
has been dispatched.

In the workload an event brings about 135 candidates (90 tracks at 1.5
candidates each), which is about 270 accesses per macro over its life of two
event slots (764 cycles), so the shared port is far from busy.

Duplicate finder
----------------

The window holds the last ``WINDOW_DEPTH`` candidates of the current event in
flip-flops, each with its group slot, candidate index and next-member link.
Matching is done per group, not per candidate pair, because the lane takes stubs
from several members. A candidate that shares three stubs with each of two merged
candidates, and four with neither, can still share five stubs with their merged
track, so a pairwise test would break the invariant. The interface document works
through this example.

The finder has two stages. Stage A compares the new candidate layer by layer with
every window entry and with the candidate in stage B, so a duplicate that arrives
right behind its partner is seen. Stage B shifts the match bits to the window's
new alignment, ORs them by group slot, and keeps for every pair of open groups an
8-bit mask of the layers in which a member of one and a member of the other carry
the same stub. The new candidate joins every group with which it shares at least
the threshold of layers, and any two open groups whose mask reaches the threshold
are merged. The new candidate first opens a group of its own, so joining a group
is itself a merge. Each merge costs two stall cycles, one to select the youngest
partner and one to apply the links, group slots and masks, and no new candidate
enters the window meanwhile. A two-entry intake buffer in front of the finder
absorbs short stalls. A merge always removes one group, so an event has as many
merges as candidates less groups. A workload event (138 candidates in 92 groups)
has 46 merges, which cost 92 cycles and leave the finder well inside the
382-cycle slot.

A merge joins the group of the new candidate with its youngest partner. If the
partner's head is older, the new candidate's group is linked behind the
partner's tail. If the partner is younger, its members go in just before the
newest candidate. Either way the leader is still the oldest member and the newest
candidate is the tail. When a candidate matches several groups, they are chained
oldest head first with the candidate last. Every tail of an open group is still
in the window, so all link writes are flip-flop writes, and the entry that leaves
the window takes its link and closure from stage B's result of the same cycle. A
group closes when its tail leaves the window, or at the end of its event, and its
tail is written to the candidate store with the group's closure. Tails leave in
arrival order, so the dispatcher finds the groups in the order in which they
close. A group has no size
limit. The exact join, merge, closure and link rules are in
``doc/interface.rst``.

What the finder guarantees
^^^^^^^^^^^^^^^^^^^^^^^^^^

When a group closes, no group still open shares matching stubs with it in T or
more layers (T is the event's threshold), counting pairs of members that arrived
within W = ``WINDOW_DEPTH`` of each other. On the output tracks only layers in
which both tracks fitted a stub are counted. The reference model
(``model/engine.py``) checks this at every closure in every testbench run, and
the duplicates run aims directed cases at it.

The specification words the invariant as: no two output tracks from candidates
arriving within one window share the threshold of stubs. The design does not
meet that wording, because a group closes when its tail leaves the window, and a
later candidate can merge two open groups that each share fewer than T layers
with a closed group and together share T. Take W = 2, T = 2 and four candidates with stubs in layers 0 to
3 (a dash is an empty layer):

.. list-table::
   :header-rows: 1

   * - candidate
     - layer 0
     - layer 1
     - layer 2
     - layer 3
   * - c0
     - 2
     - \-
     - 1
     - \-
   * - c1
     - 2
     - \-
     - 0
     - 1
   * - c2
     - \-
     - \-
     - 1
     - 1
   * - c3
     - 2
     - \-
     - 1
     - 1

c1 shares layer 0 with c0, and c2 shares layer 2 with c0 and layer 3 with c1,
so each opens a group of its own. When c3 arrives, c0 leaves the window and its
group closes, sharing one layer with each open group. c3 then shares layers 0
and 3 with c1 and layers 2 and 3 with c2, so c1, c2 and c3 merge into one group
led by c1. That group shares layers 0 and 2 with c0, through c1 and c2, which
arrived within two of c0. Keeping c0's group open for such a case would mean
waiting for every later candidate of the event.

Dispatcher
----------

The dispatcher pairs events. It compares the tag of the oldest candidate event
in the candidate store with the tag of the oldest stub event that is neither
paired nor dropped, and the stream that is behind drops its event by the rule in
``doc/interface.rst``: a candidate event once the finder has written all of it,
a stub event once it has arrived whole. A dropped candidate event frees its
macro, a dropped stub event its buffer, and nothing of either is dispatched.

Dispatch of a paired event waits until the stub store holds that event's last
stub. The dispatcher then reads the event's words in address order, as far as
the finder has written them. A word that closes a group of one is sent at once
as a whole group. A word that closes a larger group gives its head and size,
and the dispatcher picks the lane with the most track credits (the lowest index
on a tie), then walks the group's links from the head and sends one member per
cycle on the lane's ``disp_`` port, with first and last flags. The
leader, the oldest member, goes first. The top holds three kinds of credit per
lane: word credits (16, one per dispatch word), track credits (16, one per group)
and event credits (4, one per end-of-event word). After the last group of an
event, an end-of-event word goes to every lane. The dispatcher also keeps each
lane's two configuration copies, described below with the lane.

Return arbiter
--------------

Each lane returns its tracks already in event order, and closes each event with
an end-of-event marker. The arbiter has a receive buffer of four entries per lane,
which it credits back to the lane on ``ret_credit``. It forwards event n from all
lanes, round-robin, and moves on when all four lanes have ended event n. The last
track of an event carries the end-of-event bit, and an event without tracks
produces one framing word.

Control and MBIST
-----------------

An AXI4-Lite slave on ``ctrl_clk`` holds the threshold, the measurement variance
per layer and view, the initial covariance, seven counters and the MBIST status. An
event's configuration is the register contents when the event's first candidate
word reaches the duplicate finder, so a write takes effect at the next event
boundary. The MBIST controller runs March C- on all 26 macros in parallel at core
speed. Lane macros are reached over each lane's ``mbist_`` port, and each lane
compares its own read data, so only a fail flag returns.


The refit lane
==============

Union
-----

The lane keeps the leader's seed and, for each layer, the best stub ID and its
residual. For every member stub whose ID differs from the current best in its
layer, the lane reads its own stub bank (``bank_`` port, two cycles), computes the
r-phi residual against the leader's seed and writes the winner's coordinates
straight into the merged stub list. A tie in the r-phi residual is broken by the
z residual, then by the member earlier in the group's list (leader first). The list is two two-port
``fakeregfile_64x64`` macros holding 16 tracks of eight layers. A layer named by
some member where no valid stub of that layer was found is marked in the track's
missing mask.

Measurement preparation
-----------------------

For a complete track, the stubs are read in layer order and turned into per-view
coordinates (h, measurement and variance, 46 bits). These are written into two
two-port ``fakeregfile_32x46`` macros, one for r-phi and one for r-z. Each of the
14 filter contexts has two entries there, the current stub and the next.

Kalman loop
-----------

Both views have the same form. The state is two parameters (x0, x1) with a
covariance of three terms (P00, P01, P11), and a stub gives the scalar
measurement ``m = x1 + h x0`` with variance V. In r-phi, x0 is the curvature
C/2, x1 is phi0, h is -r and m is the stub's phi. In r-z, x0 is tan lambda, x1
is z0, h is r and m is the stub's z. One datapath therefore serves both views,
and it updates one view of one stub per cycle:

1. residual ``res = m - (x1 + h x0)``
2. ``PH = P (h, 1)'``
3. ``S = h PH0 + PH1 + V``
4. ``1/S`` by table and one Newton step
5. gain ``K = PH / S``
6. state update ``x = x + K res``
7. covariance update ``P = P - K PH'``
8. chi-square accumulation ``chi2 = chi2 + res res / S``

The loop is exactly 14 cycles from state read to write-back, and the state
travels with its context around the ring, so 14 contexts (seven tracks, two views
each) are in flight. A context that finishes a track hands its result to the
output stage and takes the next track's seed in the same revolution, so the ring
has no bubble while merged tracks are queued. A track whose stubs are all missing
still gives a track word, with the seed as parameters and zero chi-square.

The ring is pipelined so that no stage holds a full multiply. Every product
leaves its stage as a sum and a carry vector, and the adder tree of the next
stage finishes it together with the other terms of that stage (for example, the
four partial products of ``h h P00`` enter the ``S`` sum of stage 2 in carry-save
form). The seed of a new track is merged into the state at write-back, one cycle
before stage 1 reads it, so stage 1 starts with no select in front of its
multipliers. With these two measures the lane met the period with RVT and LVT
cells alone on its synthesized netlist (+114 ps), and placement came within
35 ps (``runs/lane-place-3.rst``).

Output
------

The two views of a track finish in consecutive cycles. The output stage builds
the track word and holds tracks of later events until the lane's last track of the
current event and its end-of-event marker have left. It has room for every track
(16) and every end-of-event marker (4) for which the lane holds credits, so a
finished context never waits. A track credit returns when its track leaves on
``ret_``, and an event credit returns when the marker leaves.

Configuration
-------------

Each lane keeps two copies of its configuration (the 16 variances and the four
initial covariance terms). The dispatcher sends, with each group's leader, which
copy its event uses. If an event's variances or initial covariance differ from
the previous event's, the dispatcher rewrites the other copy over the ``cfg_``
port, but only after every lane has returned the last event that used that copy.
Until then the event's dispatch waits. The ``cfg_`` ports are timed like the
other lane ports.


Throughput
==========

A lane updates one view of one stub per cycle. An eight-stub track takes 16
updates (eight stubs, two views), so four lanes finish at most
4 x 382 / 16 = 95.5 eight-stub tracks per event slot. The target of 90 tracks
therefore needs the rings busy 90 / 95.5 = 94.2% of the time, so the union,
preparation and dispatch must run ahead of the filter. A six-stub track takes 12
updates, which across four lanes is one track every three cycles.

In the ring, one context completes an eight-stub view in eight revolutions of 14
cycles (112 cycles), and seven tracks are in flight, so a lane completes one
eight-stub track every 16 cycles. The union reads at most one stub per cycle, so
it keeps up while a group brings at most 16 new stubs per track. The workload has
1.5 candidates per merged track on average, which is 10 to 12 stub reads per
track.

The testbench prints ``FIGURE tracks_per_slot`` (eight-stub tracks completed per
382 cycles in steady state, workload run) and ``FIGURE
cycles_per_six_stub_track`` (steady state, six_stub run, seven events of 140
six-stub tracks with one candidate each). With both streams offered
continuously the event boundary costs no cycles in steady state, because the
lanes overlap events: events of 16, 40, 92, 127, 140 and 240 unmerged six-stub
tracks gave 2.98 to 3.01 cycles per track (a simulation probe of run
closure-11). Single events still vary by up to about 30 cycles, as the lanes
finish their shares unevenly.


Word formats
============

The bit positions of every word are given in ``doc/interface.rst``. The widths
were chosen for these ranges:

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - field
     - bits
     - LSB
     - range
   * - stub r
     - 14, unsigned
     - 2^-7 cm
     - 0 to 128 cm, beyond the outer barrel layer
   * - stub phi
     - 20, signed
     - 2^-20 rad
     - +-0.5 rad around the sector centre, which covers a sector of 2 pi / 9
       (+-0.35 rad)
   * - stub z
     - 15, signed
     - 2^-6 cm
     - +-256 cm
   * - seed curvature C/2
     - 15, signed
     - 2^-22 /cm
     - +-2^-8 /cm, so radii from 128 cm (about 1.5 GeV at 3.8 T), below the
       2 GeV threshold of the track finder
   * - seed phi0
     - 16, signed
     - 2^-16 rad
     - +-0.5 rad
   * - seed tan lambda
     - 15, signed
     - 2^-11
     - +-8
   * - seed z0
     - 13, signed
     - 2^-5 cm
     - +-128 cm
   * - track curvature C/2
     - 18, signed
     - 2^-25 /cm
     - as the seed, three more bits
   * - track phi0
     - 18, signed
     - 2^-18 rad
     - as the seed, two more bits
   * - track tan lambda
     - 18, signed
     - 2^-14
     - as the seed, three more bits
   * - track z0
     - 16, signed
     - 2^-8 cm
     - as the seed, three more bits

The stub word is 64 bits (end of event 1, tag 4, layer 3, stub ID 7, r 14, phi
20, z 15). The candidate word is 128 bits (end of event 1, tag 4, seed 59, layer
mask 8, eight stub IDs of 7 bits). The track word is 128 bits (end of event 1,
tag 4, parameters 70, two chi-squares of 12, stub mask 8, candidates merged 5,
missing mask 8, eight reserved bits).


Fixed-point formats
===================

Both views run the same integer datapath, and only the shifts at its input and
output differ. The formats below are those of the bit-exact reference model
(``model/kalman.py``). Every right shift is arithmetic (rounding toward minus
infinity), and the results are rounded half up to the track word LSBs.

.. list-table::
   :header-rows: 1
   :widths: 13 10 20 18 39

   * - quantity
     - width
     - r-phi LSB
     - r-z LSB
     - notes
   * - h
     - s15
     - -r, 2^-7 cm
     - +r, 2^-7 cm
     -
   * - hh
     - u28
     - 2^-14 cm2
     - 2^-14 cm2
     - h h
   * - m
     - s26
     - phi, 2^-24 rad
     - z, 2^-14 cm
     - stub phi shifted left by 4, z by 8
   * - V
     - u26
     - 2^-44 rad2
     - 2^-24 cm2
     - register value shifted left by 4 (r-phi) or 10 (r-z)
   * - x0
     - s25
     - C/2, 2^-31 /cm
     - tan lambda, 2^-21
     - seed shifted left by 9 (r-phi) or 10 (r-z)
   * - x1
     - s26
     - phi0, 2^-24 rad
     - z0, 2^-14 cm
     - seed shifted left by 8 (r-phi) or 9 (r-z)
   * - P00
     - u28
     - 2^-52 /cm2
     - 2^-32
     - initial value: register shifted left by 12
   * - P01
     - s28
     - 2^-48 rad/cm
     - 2^-28 cm
     - initial value 0
   * - P11
     - u28
     - 2^-44 rad2
     - 2^-24 cm2
     - initial value: register shifted left by 12
   * - PH0
     - s28
     - as P01
     - as P01
     - (h P00 + (P01 << 11)) >> 11, saturated
   * - PH1
     - s28
     - as P11
     - as P11
     - (h P01 + (P11 << 11)) >> 11, saturated
   * - S
     - u32
     - as P11
     - as P11
     - (hh P00 + (h P01 << 12) + ((P11 + V) << 22)) >> 22, saturated, and
       clamped to at least 2^8
   * - residual
     - s20
     - as x1
     - as x1
     - (((m - x1) << 14) - h x0) >> 14, saturated
   * - 1/S
     - u17 (y1)
     - 
     - 
     - 1/S = y1 2^(-16-e), e = floor(log2 S). A 64-entry table of 16-bit seeds,
       indexed by the six bits below the leading one, then one Newton step.
   * - K0
     - s22
     -
     -
     - (PH0 y1) >> (e - 1), saturated, and dx0 = (K0 res) >> 14
   * - K1
     - s22
     -
     -
     - (PH1 y1) >> e, saturated, and dx1 = (K1 res) >> 16
   * - chi-square
     - u20
     - 2^-8
     - 2^-8
     - saturating. Each term is (rc rc y1) >> (e + 8), with rc = res >> 2
       (s18).
   * - chi-square out
     - u12
     - 2^-4
     - 2^-4
     - saturating at 4095

The covariance update is P00 -= (K0 PH0) >> 17, P01 -= (K0 PH1) >> 17 and
P11 -= (K1 PH1) >> 16. The LSBs of the configuration registers follow from the
shifts in the table and are given with the register map in ``doc/interface.rst``.


Accuracy of the fixed-point fit
===============================

The fixed-point fit is compared with the double-precision fit of the reference
model (``fit_double``), which takes the same merged stubs, seed and
configuration. The model accepts the fixed-point fit when every parameter is
within 2 LSB of the track word, and every chi-square within 0.1 + 1% of its value
(below 250, where the track word saturates).

On the tracks of the workload run (1,288 tracks of eight stubs) and the six_stub
run (980 tracks of six stubs), as ``model/cases.py`` generates them, the errors
are these. Parameters are in track word LSBs and chi-squares in chi-square
units, and the typical figure is the median of the absolute error.

.. list-table::
   :header-rows: 1

   * - quantity
     - workload, worst
     - workload, typical
     - six_stub, worst
     - six_stub, typical
   * - curvature C/2
     - 0.61
     - 0.26
     - 0.89
     - 0.25
   * - phi0
     - 0.60
     - 0.28
     - 0.82
     - 0.25
   * - tan lambda
     - 0.75
     - 0.25
     - 0.66
     - 0.25
   * - z0
     - 0.68
     - 0.25
     - 0.61
     - 0.25
   * - chi-square r-phi
     - 0.14
     - 0.04
     - 0.23
     - 0.04
   * - chi-square r-z
     - 0.08
     - 0.04
     - 0.08
     - 0.04

Every parameter is within 0.9 LSB, which is at most 0.05 of the double fit's own
error, and the model accepts all 2,268 tracks. The residual ``rc`` of the
chi-square term is 18 bits wide, so it holds every 20-bit residual shifted by
two and never saturates. With a 16-bit ``rc`` it saturated at 8 cm in r-z, and
61 of these tracks (45 in the workload run, 16 in six_stub), all with a poor r-z
fit of 31 to 86 in the double fit, came out 0.7 to 17.8 low. The state update
takes the full residual, so the parameters did not change with the width.

The accuracy target holds on every track of four or more stubs in the
testbench's runs, and the testbench checks it on every such track of every run.
Over random tracks it fails rarely on four and five stubs. ``python3 -m
model.accuracy --tracks 1000000 --seed 1 --jobs 4`` fits a million tracks per
row (pT from 4 GeV, stubs on randomly chosen layers, seeds smeared by the reset
initial errors), and the model's own check rejects these:

.. list-table::
   :header-rows: 1

   * - configuration
     - four stubs
     - five stubs
     - six stubs
     - seven and eight stubs
   * - reset values
     - 655 (worst 5.2 LSB in curvature)
     - 9 (2.2 LSB)
     - none
     - none
   * - every register within a factor of two of its reset value
     - 2,265 (9.3 LSB)
     - 159 (4.6 LSB)
     - 9 (2.5 LSB)
     - none

Lower momenta and stubs on the outer layers alone fail far more often: with pT
from 2 GeV, 2.3% of four-stub tracks at the reset configuration, and on layers 4
to 7 alone 3.3%. One four-stub track at the reset configuration has the seed
curvature 10175, phi0 3849, tan lambda 893 and z0 -351 (candidate-word LSBs)
and the stubs (layer, r, phi, z) = (4, 8212, -101655, 976), (5, 9720, -131778,
1505), (6, 11810, -173296, 1922) and (7, 13815, -213112, 2203), and its curvature
comes out 2.70 LSB from the double fit. ``model/cases.py`` writes the allowed
range of both chi-square fields of each expected track into
``tests/cases/*.chi2.hex``, beside the expected output, and a received track
whose chi-square lies outside it fails the run like a wrong word. With the
16-bit ``rc`` the check fails on 72 tracks of four runs. Tracks of one to three
stubs are not judged, because a view then has at most one degree of freedom and
its last innovation variance is a difference of nearly equal terms. On the
bench they miss the bound in the model's own fit: three three-stub tracks of the
backpressure run come out 0.27 to 0.52 high in r-phi (bound 0.20 to 0.30), and
11 tracks of one and two stubs in the saturation events of the limits run, whose
initial covariance is the largest that the registers hold, are far off. The
parameters of 98 such short or saturated tracks are also more than 2 LSB from
the double fit (up to 6.3 LSB in curvature). These are listed weaknesses of the
fit for short tracks (``runs/bench-chi-square.rst``).

The figures come from the model alone, run from the top of the checkout::

   python3 - <<'EOF'
   from statistics import median
   from model import cases, engine, lane

   reports = []
   for run in (cases.workload, cases.six_stub):
       case = run()
       case.finish()
       for segment in case.segments:
           pairs, _ = engine.pair_events(segment.stub_events, segment.cand_events)
           configs = dict(zip(map(id, segment.cand_events), segment.configs))
           for (tag, stub_words, cand_words), result in zip(pairs, segment.results):
               stubs = engine.stub_table(stub_words)
               for group in result.groups:
                   members = [result.members[index] for index in group]
                   reports.append(lane.accuracy(members, stubs, configs[id(cand_words)].cfg))

   print(len(reports), "tracks,", sum(not r["accepted"] for r in reports), "rejected")
   for name in ("curv", "phi0", "tanl", "z0", "chi2_rphi", "chi2_rz"):
       error = [abs(r[name]["lsb"] if isinstance(r[name], dict) else r[name]) for r in reports]
       print(name, "worst %.2f, median %.2f" % (max(error), median(error)))
   EOF

Run over one of the two runs at a time (``for run in (cases.workload,)``), it
gives the columns of the table. The case generator prints, for each run, the
number of tracks whose chi-square lies outside the range.


Clocks, resets and gating
=========================

Clocks
------

One clock port ``clk`` on the south edge feeds the root in the middle of the
spine. ``ctrl_clk`` is the core clock through a clock gate whose enable toggles
every cycle, so both clocks share one tree and ``ctrl_clk`` is synchronous to
``core_clk``. Its high phase is one core high phase in every second core cycle.
While both resets are asserted the divider is held, and the gate of ``ctrl_clk``
is forced open, so ``ctrl_clk`` then runs at the core rate and the control
flip-flops see their synchronous reset. ``ctrl_phase`` is a ``core_clk``
flip-flop output that is high in the core cycle that ends with a ``ctrl_clk``
rising edge, so the integrator can align its AXI master. In ``shift`` mode the
same port carries the 100 MHz scan clock.

Clock gating
------------

Root clock gates cover each lane, the stub store, and the candidate path behind
the input stage. Their enables are registered by flip-flops on the ungated root
branch, because an enable launched from the balanced tree would lose the clock's
insertion delay from its cycle. A lane's root gate is open while any credit of
that lane is out, while a dispatch word or configuration word is going to it,
while the core reset is asserted, and in MBIST. A ``ready`` output is high only
while the gate behind it is open.

Fine clock gates (``opaleye_clock_gate``) cover register groups so that at least
92% of flip-flops are gated. Every gate has its test enable driven by
``test_mode``. Each gate enable is forced on while the reset of the domain that
it clocks is asserted: core gates by the stretched core reset, the control gates
by the control reset. Without that, gated flip-flops would never see their
synchronous reset. ``mbist_mode`` forces on only the root gates and the gates of
the collars and the MBIST logic. The other fine gates keep their own enables, so
no control register is overwritten during MBIST.

No SRAM is enabled in idle outside MBIST. The testbench's idle run checks this
with assertions in the macro models (``tb/macros/``), which flag any access
after the first 40 ns of the run.

Clock tree
----------

The tree builder balances every register of the core clock, including those
below the root gates, the fine gates and the collar gates, by adding delay
buffers to the shallower branches. The control clock is taken out of the SDC
while the tree is built, because the builder does not follow a generated clock
back to its master and would otherwise balance the divider gate as a leaf and
hang the whole control tree below it. The SDC is read again once the tree is
built, and the port budgets then count from the tree's mean arrival.

The memories are taken off the tree before it is built, because the builder
would put them on a macro tree of their own that clocks them well ahead of
their registers. Afterwards each memory gets a clock buffer of its own beside
its clock pin, just beyond the macro's halo, fed from the nearest net of its own
clock's tree. A memory never moves to another clock, so its gating is
unchanged. The clock wires are estimated on M5 before routing.

In the lane the tree is built for low insertion and spread. Leaf clusters hold
at most 16 registers within 30 um on an LVT BUFx8, the buffers above them are
LVT BUFx8 to BUFx16f, and the builder balances the number of gate levels on
every branch. The clock nets take double spacing on M4 and M5 once the tree is
repaired, and never leave M4 and M5, because the top routes over the lane on
M6. The lane's timing view gives this clock tree path from the lane's clock pin
to its registers, with the 5% OCV derate (run closure-1, tree stage):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest register
     - latest register
   * - SS
     - 382 ps
     - 506 ps
   * - FF
     - 234 ps
     - 329 ps

Without the derate that is an insertion of about 400 to 480 ps at SS, so the
spread among the lane's registers is about 80 ps. The top balances its own
registers to the middle of this range.

At the top the clock runs from the ``clk`` port on the south edge to a root
buffer at the junction, and from there on eight branches of equal length (five
BUFx12f each) to the four lanes' root gates, each placed beside its lane's clock
pin, to the stub, path and control gates, and to the root of the ungated
registers (``flow/pre_cts_top.tcl``). The tree builder then builds only the
trees below these ends. After it, each unit's subtrees get strings of BUFx4 at
their roots so that the top's registers arrive with the lanes' registers, whose
insertion the script takes from the lane's timing view
(``flow/post_cts_top.tcl``). On the top of run closure-1 at SS the eight ends
arrive at 376 to 382 ps and the lanes' registers at about 1,050 ps. On the
placed top of the older floorplan the top's registers came within about 30 ps
of one another and the port registers within 58.8 ps of their mean. The root gates' enable registers
stay on the balanced tree, so the path from each to its gate loses the
insertion of the trunk and of the gate's own branch. Clocking them from the
trunk would need their wake logic one gate deep, and in the present RTL it is
about 14 cells deep (``runs/top-clock-trunk.rst``).

A scan chain at the top runs through the flip-flops of one clock net at a time,
because the gated trees there end up a few hundred picoseconds apart, and every
hop of a chain between trees is a hold path with no logic on it.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` are asynchronous inputs, each held for at least
eight core cycles. Each is synchronized in assertion and in release by two plain
flip-flops on the ungated core clock before any synchronous logic, gate enable or
ready output sees it. The control reset then reaches the ``ctrl_clk`` logic
through one ``ctrl_clk`` flip-flop. Every other flip-flop has a synchronous reset,
because ASAP7 scan flip-flops have no asynchronous reset, and an asynchronous
assertion would let bits of one register reset in different cycles. The core
reset is stretched for the depth of the reset pipeline into the lanes plus one
cycle.

The divider flip-flop of ``ctrl_clk`` and the mid-event flag of each input
stream are reset only while both resets are asserted (after the synchronizers).
The control clock therefore keeps running through a reset of either domain
alone. While both are asserted, its gate is held open, as described under
Clocks.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - clears
     - keeps, and what follows
   * - core alone
     - stub store valid vectors, candidate store state, window, dispatcher and
       credits, lanes, return path, counters
     - the AXI registers. After release, every lane's configuration copies and
       the finder's threshold are reloaded from the registers before the first
       candidate is processed. A stream that was in mid-event discards its words
       through its next end-of-event word and counts one dropped event.
   * - control alone
     - the AXI registers, which return to their reset values
     - all core state and traffic. The core takes the reset values at its next
       event boundary, as any configuration change.
   * - both
     - everything, including the ``ctrl_clk`` divider and the mid-event flags
     - nothing

While a domain is in reset, every ready output of that domain is low. What the
ports show during and after each reset is given in ``doc/interface.rst``.


Test
====

Scan
----

The scan chains hold at most 1,500 flip-flops each. There are 56 chains: chains
12k to 12k+11 run through lane k on its own ``scan_in[11:0]`` and
``scan_out[11:0]`` ports, and chains 48 to 55 are the top's own. The number per
lane is ``LANE_SCAN_CHAINS`` in ``rtl/opaleye_pkg.sv``. Twelve are needed
because the lane's 13,670 flip-flops (final netlist of run closure-9) do not
fit in eight chains of 1,500, and twelve give at most 1,140 each. The top's 7,857 flip-flops give about 1,000 per
chain. A lockup latch is placed where a chain leaves a lane. ``test_mode`` and
``scan_en`` are held by case analysis in each mode, and ``test_mode`` opens
every clock gate. At 100 MHz a chain of 1,500 flip-flops shifts in 15 us.

MBIST
-----

With ``mbist_mode`` high (static) and a rising ``mbist_start``, the controller
runs March C- on all 26 macros in parallel at core speed:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). That is ten
operations per address, 2,560 operations over the 256 addresses of the deepest
macro, about 3 us. Each macro acts only below its own depth. Every macro sits
behind a wrapper that holds its collar. The collar registers the operation,
drives the macro while ``mbist_mode`` is high, compares the read data locally and
keeps a sticky fail. The ``mbist`` mode times the collars at 1.176 ns.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 16 38

   * - macro
     - count
     - where
     - size (um)
     - use
   * - ``fakeram7_128x64``
     - 8
     - top
     - 16.72 x 21.6
     - stub store, two event buffers for each of four lanes
   * - ``fakeram_256x128``
     - 2
     - top
     - 16.72 x 84.0
     - candidate store, one event each
   * - ``fakeregfile_64x64``
     - 2 per lane
     - lane
     - 8.36 x 28.0
     - merged stub lists
   * - ``fakeregfile_32x46``
     - 2 per lane
     - lane
     - 6.08 x 16.8
     - coordinates in flight, r-phi and r-z

``fakeram7_128x64`` ships no model, and the shipped ``fakeregfile_64x64`` model is
single-port while its LEF and Liberty are two-port, so the project has its own
models for both (``tb/macros/``). The SRAM views are typical-only. Timing through
them is derated by 10%, and every figure that rests on them (macro timing, power
and IR drop) is an estimate.

The macros have no characterized power. We take 1.0 mW per ``fakeregfile_32x46``
or ``fakeregfile_64x64``, 1.5 mW per ``fakeram7_128x64`` and 3.5 mW per
``fakeram_256x128`` at full access. That is 4 mW per lane and 19 mW in the top,
35 mW in all.


Floorplan
=========

The die is square. A vertical spine of top logic runs down the middle, and a
horizontal arm of top logic runs at mid-height on each side. The lanes fill the
four quadrants as flipped copies, so that every lane faces the spine with the
same edge and the arm with the same edge. Where spine and arms cross we call it
the junction.

::

          +------------+-------+------------+
          |  u_lane0   | store |  u_lane1   |
          |   (R0)     | column|   (MY)     |
          |156.6x162.0 |       |            |
   west   +------------+       +------------+   east
   pins   | west arm   | junct.| east arm   |   pins
          | banks 0,2  |       | banks 1,3  |
          +------------+ cand. +------------+
          |  u_lane2   | path  |  u_lane3   |
          |   (MX)     |       |  (R180)    |
          +------------+-------+------------+
                    south: control and test pins

The lane abstract obstructs M1 to M5 over the whole lane. On M6 it holds only
the lane's supply straps, so the top routes horizontally on M6 between them and
reaches M7 over every lane. The west arm takes the stub and candidate pins, the
stub write path and one row of four stub banks, interleaved by lane:
``u_lane0`` buffer 0, ``u_lane2`` buffer 0, ``u_lane0`` buffer 1 and
``u_lane2`` buffer 1, counted from the junction. The east arm holds the banks of
``u_lane1`` and ``u_lane3`` in the same order, the return stage and the track
pins. The spine's upper half holds the column of the two candidate stores on its
east side, which reaches down into the junction. The lower half, next to the
junction, is left to the candidate path (mostly the duplicate finder) over the
full width of the spine, with no SRAM beside it. The dispatcher and the return
arbiter sit between the finder, the stores and the lane corners, and control,
MBIST and the clock root below them. Control and test pins sit on the south edge
where the spine meets it. Any gap between a lane and another object that holds
no logic is at most 12 um.

Lane pins are placed by interface. In the R0 lane the south edge faces the arm
and the east edge the spine, and the south-east corner is the one at the
junction. Every orientation maps these edges and that corner the same way.

.. list-table::
   :header-rows: 1

   * - interface
     - edge and layer
     - place
   * - ``bank_``
     - south, M5
     - spread over the span of the arm's bank row, so that each lane reaches
       both of its banks within one bank pitch
   * - ``ret_``
     - south, M5
     - packed from the junction corner
   * - ``disp_``, ``cfg_``
     - east, M4
     - packed from the junction corner
   * - ``mbist_``, ``rst_n``, ``test_mode``, ``scan_``
     - east, M4
     - above the corner group
   * - ``clk``
     - east, M4
     - middle of the edge

Mirroring in x keeps y and mirroring in y keeps x, so the two lanes on one arm
have their ``bank_`` pins at the same place along it. The interleaved bank row
is what lets both lanes reach their own banks. The lane origins are whole sites
and whole M5 pitches in x (0.432 um steps) and meet the M4 tracks in y, so the
pins of every copy fall on the top's tracks.

Inside a lane, the union sits by the pins, the four macros are flush with the
lane's outer edge with their pins toward the core, and the Kalman datapath fills
the outer part of the lane. The output stage returns to the pins.

Main sizes
----------

Utilization, for the starting targets of 54% in the lane and 55% at the top,
is counted as in the first estimate of the floorplan. In the lane it is the area
of the standard cells and macros over the core area. At the top it is the area
of the top's own standard cells and SRAM macros over the core area less the four
lane outlines. The floorplan script (``flow/floorplan.py``) sizes each level from
its synthesized netlist, adds the growth of the swap to scan flip-flops, and
reports its planned utilization as the cell area over the core area left free by
the macros (and at the top by the lanes). Its figure is therefore lower than the
one defined here, most of all at the top, where the SRAM is a large share of the
content.

That first estimate (lanes of 92 x 100 um and a die of about 230 um, from
26,000 instances per lane at about 0.17 um2 each) is replaced by the figures
below, which follow the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - derivation
   * - lane
     - The first synthesis gives 11,784 um2 of cells (0.131 um2 per cell), and
       the swap to scan flip-flops adds 956 um2. With the four macros (672 um2)
       the floorplan script sets the die to 151.2 x 167.4 um, with a core of
       149.04 x 165.24 um inside a 1.08 um margin. That is a planned 53.2% by
       the script's measure and 54.5% by the definition above. The outline is a
       multiple of 5.4 um, which is ten row pairs and the pitch of the M5 and M6
       straps, so the flipped copies land on the rows and straps of the top.
   * - top content
     - The top's own logic synthesized to 37,663 cells, about 4,900 um2 at the
       lane's 0.131 um2 per cell, before the scan swap. The ten macros take
       5,700 um2, so the content is about 10,600 um2, which needs about
       19,000 um2 at 55%.
   * - arms
     - at least 29.8 um tall: a 21.6 um row of four stub banks with a 6 um
       buffer channel and the macro halos. The row, 96.9 um long with its
       channels, fits within the lane's 151.2 um width. The 196 west signals
       (66 of ``stub_``, 130 of ``cand_``) also need the height. On M4 (0.048
       um pitch) with a pin on every second track, a 15 um arm gives only 156
       pin slots, and 30 um gives 312. With M6 (0.064 um pitch, 234 slots at
       every second track) the pins use well under half of the edge. The 130
       ``track_`` signals on the east arm fit the same way.
   * - spine
     - at least 33.0 um wide: the 16.72 um column of the two candidate-store
       macros (168 um tall) with 12 um of logic beside it and the halos. The
       228 south signals (clock, resets, 106 AXI signals, 112 scan signals,
       test and MBIST) take about 22 um of the spine's south edge on M5 at
       every second track, and they are spread over M5 and M7.
   * - die
     - The square die follows from the lane outline and the top's area. With
       the first lane (151.2 x 167.4 um) a square die needed a 14 um arm for
       55%, lower than a stub bank, so the die grew to 362.9 um and the top was
       39% full (``runs/top-place-1-3.rst``). The lane was then made one strap
       pitch taller than wide (156.6 x 162.0 um). At 55% the floorplan script
       gives a 351.54 um square die (123,581 um2), which the limits hold as a
       goal. The lane origins on 0.432 um steps leave a 35.64 um spine and a
       24.84 um arm, 55.1% full at the start. The first tops at this outline
       did not route (``runs/top-floorplan-trials.rst``), and tops at 51%
       (353.70 um) routed with thousands of violations in the spine
       (``runs/top-route-3.rst``). The present floorplan gathers the lane
       interfaces at the junction and frees the lower half of the spine for the
       candidate path (``runs/closure-1.rst``).
   * - lane pins
     - 384 lane signals. The 192 south pins (62 ``bank_``, 130 ``ret_``) and
       the 191 east pins (151 ``disp_`` and ``cfg_``, 40 test, reset and
       MBIST) sit on every second track of M5 and M4. The ``ret_`` group takes
       12.5 um of the south edge from the corner, the ``disp_`` and ``cfg_``
       group 14.5 um of the east edge, and the ``bank_`` pins spread over
       the 90.9 um of the bank row.

Layers and power
----------------

The lanes route signals on M1 to M5 and carry M6 straps. The top routes signals
up to M7, and its grid runs on M8 and M9, fed by bumps on a 50 um grid with VDD
and VSS alternating. West and east pins use M4 and M6, south pins M5 and M7. RVT
is the main flavour, for flip-flops and clock buffers, with LVT and SLVT on
critical paths, and SLVT stays under 32% of instances.

The static drop limit is 3% per rail at 1.25 times the power of the sustained
workload. Drop scales with current, so this is 3% / 1.25 = 2.4% at the workload
power, which is the power that signoff measures. The lane drop adds to the top
drop, because a lane is fed from the top's grid. We give 1.9% to the top grid,
which carries the current of the whole die from the bumps, and 0.5% to the inside
of a lane, whose current only runs from its M6 straps to the rails. At the
typical supply of 0.7 V that is 13.3 mV and 3.5 mV.

Power grid
----------

The top grid carries the current of the whole die from the bumps down to the
top's rails and to the lanes' M6 straps, which are the lanes' supply pins.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - layer
     - straps
     - role
   * - M1, M2
     - 0.018 um rails on every row
     - standard cells
   * - M5
     - 0.12 um, VDD and VSS every 5.4 um
     - rails and the SRAMs' M4 pins
   * - M6
     - 0.288 um, VDD and VSS every 5.4 um, outside the lanes
     - top logic
   * - M7
     - 0.544 um, a VDD and a VSS strap 0.256 um apart, the pair every
       10.71 um, with a pair on the centre line of each lane column
     - feeds the lanes' M6 straps where they cross
   * - M8
     - 2.0 um, a VDD and a VSS strap 1.0 um apart, the pair every 6.25 um,
       with a pair centred on each bump row
     - mesh
   * - M9
     - as M8, vertical, with a pair centred on each bump column
     - mesh, bump landing and the top's supply pins

Bumps stand on a 50 um grid centred on the die, as many per row and column as
fit with their pads, with VDD where the row and column indices add up to an
even number. On the 351.54 um die that is 7 x 7 bumps from 25.77 um, 25 on VDD
and 24 on VSS. The specification gives the pitch but not the pad, and we take a
16 um pad. Each bump row and column has a pair of straps centred on it with VDD
on the low side, so under every pad a strap of its own net crosses another of
its own net 1.5 um from the centre, on both layers. At the 6.25 um pitch a
second strap of its own net lies within the pad 4.75 um away on the other side,
and the bump is fed along both (``signoff/opaleye_kf.bumps.toml``, ten points a
bump). ``flow/pdn_top.tcl`` and ``scripts/bumps.py`` derive the bumps and the
straps from the die outline by the same rule, and ``scripts/bumps.py --check``
tests a built database against both generated files.

Current. Sign-off charges the top grid with 290.3 mW at the workload: each lane
with its own run's 58.5 mW (run lane-route-2) and the top's own cells and
memories with 56.3 mW (run top-route-3), where the memories carry their Liberty
power plus the specification's figures. That is more than the 205 mW that the
bench's activity gives for the whole die in place (170.3 mW of standard cells
and 35 mW of memories), so the grid is sized for 290.3 mW. At 1.25 times that
power and 0.7 V each rail carries 518 mA, 21.6 mA for each VSS bump. The top's
share of the limit at 1.25 times the workload is 1.9% x 1.25 = 2.4% (16.6 mV),
the same criterion as 1.9% (13.3 mV) at the workload power.

Mesh. A layer of straps of width w every p for one net has a sheet resistance
of r p / w along the straps, with r = 0.40 ohm per square on M7 to M9 in
sign-off's extraction. The current of one bump spreads from its pad (radius
about 8 um) over its share of the die (5,000 um2, a circle of 40 um radius),
and the drop to the edge of the share is about I Rs (ln(40 / 8) - 1/2) / 2 pi,
or 0.18 I Rs. For example, the previous grid had 1.6 um straps every 50 um per
net (12.5 ohm per square), which gives 0.18 x 17.3 mA x 12.5 ohm = 39 mV at the
workload. That is what sign-off read on VSS, whose bumps sat on their M8 straps
(run top-route-3). The layers below M8 and the lanes' feed take about 6 mV at
1.25 times the workload (run top-grid-1, with M7 to M9 made ideal), which leaves
about 10 mV for the mesh, so Rs must stay below 10 mV / (0.18 x 21.6 mA), that
is 2.6 ohm per square, or 16% of each layer per net. The drop analysis, however,
draws a lane's current at the middle of each of its M6 straps, so each lane
loads the mesh as a line down its centre rather than over its area, which
roughly doubles the mesh drop. We therefore make the mesh as dense as the rules
allow. M8 and M9 straps are at most 2.0 um wide, and straps of 1 um or more
need 1.0 um between them, so a pair takes 5.0 um. The densest pitch that
divides 50 um and leaves 1.0 um between pairs is 6.25 um, which covers 32% of
each layer per net (1.25 ohm per square). With pairs every 10 um instead, and
bumps fed along one strap, the analysis read 22.4 mV on VDD at 1.25 times the
workload, against 15.5 mV at 6.25 um.

Lane feed. The M7 pairs cross the lanes' M6 straps about every 11 um. Their
pitch is stretched from 10.8 um so that both lane columns get a pair on their
centre line (192.78 um apart on the 351.54 um die, 18 pitches of 10.71 um),
because the analysis loads each M6 strap at its middle. A lane's VDD strap
carries about 0.018 mA per um (58.5 mW at 0.7 V over 30 straps of 154 um), and
over the 1.32 ohm per um of a 0.288 um M6 strap a stretch of L = 10.71 um
between feeds drops i r L^2 / 8 = 0.33 mV (0.05%), inside the lane's 0.5%. The
lane's own analysis takes its feeds at these crossings
(``signoff/kf_lane.sources.toml``, in lane coordinates) rather than along whole
straps, so the drop along the lane's M6 is counted once, in the lane. The
mirrored copies swap the VDD and VSS strap of each pair, so their crossings
differ by 0.8 um. Every copy has 901 feeds and the same longest stretch, and the
file holds those of ``u_lane0``.

The analysis of run top-grid-1, on a placed top of the 351.54 um outline with
the power of the last sign-off runs, gave the figures below. They rest on the
memories' assumed power and on a placement that the new floorplan will change,
so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 42

   * - rail
     - workload
     - 1.25 x workload
     - worst place
   * - VDD
     - 11.0 mV (1.57%)
     - 13.7 mV (1.96%)
     - ``u_lane1`` (the lane as the analysis models it)
   * - VSS
     - 11.2 mV (1.61%)
     - 14.0 mV (2.00%)
     - the stub bank of ``u_lane2``, buffer 1, in the west arm
   * - share
     - 13.3 mV (1.9%)
     - 16.6 mV (2.4%)
     -


Size
====

The specification estimates about 26,000 instances and four macros per lane and
about 18,000 instances and ten macros for the top's own logic, about 122,000
placed instances in all. The locked limits first held a ``cells`` figure of
52,000 for the lane and 36,000 for the top, and the sign-off size check fails a
level whose synthesized cell count, buffers and ties aside, is above 1.5 times
that figure. The lane's figure is now 85,000, as corrected below. The first
synthesis and placement gave these figures:

.. list-table::
   :header-rows: 1

   * - level
     - macros
     - estimate
     - synthesized cells
     - flip-flops
     - placed instances
     - ``cells`` figure
     - 1.5 times
   * - ``kf_lane``
     - 4
     - 26,000
     - 84,876
     - 13,661
     - 83,243
     - 52,000, now 85,000
     - 78,000, now 127,500
   * - ``opaleye_kf`` (own logic)
     - 10
     - 18,000
     - 37,663
     - 7,857
     - 37,510
     - 36,000
     - 54,000
   * - whole
     - 26
     - 122,000
     -
     -
     - about 370,000
     -
     -

The lane figures come from the third lane run (``runs/lane-place-3.rst``), with
the rebuilt Kalman ring; the first synthesis had 89,866 cells and 13,117
flip-flops (``runs/lane-place-1.rst``). The top's figures come from the synthesis
of its own logic (run ``top-netlist``, ``WINDOW_DEPTH`` 12) and the fourth top run
(``runs/top-place-4.rst``). Placed instances exclude taps. Four lanes of 83,243
and 37,510 for the top give about 370,000 placed instances, three times the
estimate.

The lane is far above its estimate. The excess is in the lane's 14-stage Kalman
ring, which takes about 44,000 cells and 4,700 flip-flops of multipliers and
pipeline registers. They have the widths at which the fitted parameters stay
within 2 output LSBs of the double-precision fit (see Accuracy of the
fixed-point fit), and the estimate of 26,000 per lane did not allow for them.
The planned size of the lane is therefore corrected to 85,000 cells, the
``cells`` figure that the lane's limits now hold. With the 18-bit chi-square
residual the lane synthesizes to 86,607 cells, 82,057 without buffers and ties,
well within 1.5 times that figure, and the size check passes (sign-off run of
closure-1). The top keeps its figure of 36,000, and its 37,663 cells are within
1.5 times it (1.05). No function was cut and nothing was added to reach a size.

Window depth
------------

The window is the largest part of the top that scales: about 150 flip-flops and
nine rows of eight comparators per entry, and the group-pair masks, which grow
with the square of the depth. The candidate path was synthesized alone at each
allowed depth step (yosys ``synth`` and ``abc`` to the ASAP7 RVT library at the
SS corner, before buffering):

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - mapped cells
     - flip-flops
   * - 12
     - 15,396
     - 4,146
   * - 16
     - 19,850
     - 5,325
   * - 20
     - 24,793
     - 6,635
   * - 24
     - 31,128
     - 8,089

The specification sets the depth after the first synthesis to bring the total
nearest 122,000 placed instances. With the lane as it is, every allowed depth
leaves the design far above 122,000, so the smallest, 12, brings it nearest, and
``WINDOW_DEPTH`` is 12 (``rtl/opaleye_pkg.sv``).


Targets
=======

These are the specification's targets. Every one of them must hold at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - value
   * - core clock
     - 850 MHz (1.176 ns) on ``clk``
   * - control clock
     - 425 MHz (2.353 ns), divided from the core clock and synchronous
   * - scan shift clock
     - 100 MHz (10 ns)
   * - uncertainty
     - 25 ps setup, 8 ps hold, every clock and mode
   * - corners
     - SS (0.63 V, 100 C) with 5% OCV for setup and hold, FF (0.77 V, 0 C) for
       hold, TT (0.7 V, 25 C) for power
   * - modes
     - ``func``, ``shift``, ``mbist``
   * - port budgets
     - external delay against the mean clock arrival, both directions, in
       ``func`` and ``mbist``: ``cand_`` 470 ps, ``stub_`` 590 ps, ``track_``
       530 ps, ``axi_`` 1,180 ps on ``ctrl_clk``. Minimum delays are 0. At lane
       ports each side gets half the period (588 ps).
   * - throughput
     - at least 90 merged tracks of up to eight stubs per event slot, and a
       six-stub track every three cycles
   * - floorplan
     - square top with the lanes 2 x 2 as flipped copies around the spine.
       Starting utilization 54% in the lanes and 55% at the top. Plain channels
       at most 12 um.
   * - pin edges
     - stubs and candidates west, tracks east, control and test south
   * - layers
     - lanes route signals on M1 to M5 with M6 straps. The top routes signals
       to M7. M8 and M9 grid fed by bumps at 50 um pitch.
   * - Vt mix
     - SLVT at most 32% of instances
   * - IR drop
     - static, at most 3% per rail at 1.25 times the workload power: 1.9% for
       the top grid and 0.5% inside a lane at the workload power
   * - idle power
     - no candidates, control port polling: standard-cell power at most 15% of
       full load
   * - quarter load
     - a quarter of the candidate rate: at most 40% of full load
   * - clock gating
     - at least 92% of flip-flops behind clock gates
   * - SRAM idle
     - no SRAM enabled in idle outside MBIST


RTL freeze
==========

The RTL of both levels is frozen from the commit that declares it in the
README. A change to it from then on needs a reason from a report, a review or a
failing test, named in its commit. The outlines that the starting utilizations
give are 351.54 x 351.54 um (123,580 um2) for the top at 55% and 156.6 x
162.0 um (25,369 um2) for each lane. The top is built on that 351.54 um die
at 55.1% (run closure-10).


Risks
=====

The stage B loop of the duplicate finder (group masks and merges) must close in
one cycle, and each candidate's IDs fan out to every comparator in the window.
The 14-cycle Kalman loop holds the reciprocal and the chained gain and covariance
multiplies, under the SLVT cap. The root gate enables lose the clock's insertion
delay, and each root gate drives a large tree across a lane boundary. The 94%
ring occupancy needed for 90 tracks per slot leaves little slack for the union
and dispatch. The static drop at the top is set by bumps at 50 um.

The lane is far above its size estimate and fails the sign-off size check, as
given under Size. Its shape also sets the square die; a lane much taller than
wide leaves the top's own area too empty, so the lane outline is kept one strap
pitch taller than wide.
