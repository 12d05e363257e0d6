=====================
Opaleye-KF interfaces
=====================

This document gives what is seen at the ports of the top ``opaleye_kf`` and of
the refit lane ``kf_lane``, and at the control registers. The design itself is
described in ``doc/specification.rst``.

Every stream port is sampled on the rising edge of ``clk`` (``core_clk``), and the
AXI4-Lite ports on the rising edge of ``ctrl_clk``. A valid/ready stream transfers
one word on every edge at which both valid and ready are high. The engine takes a
word only on a transfer, so a source may lower valid or change its data at any
time before one. Every ready output comes from a flip-flop.

The input ready outputs follow valid, because each one is high only while the
root clock gate behind its port is open. In idle, ``stub_ready`` and
``cand_ready`` are low. When valid rises, the gate opens and ready rises within
two cycles: a word offered at a rising edge is taken at the latest at the second
rising edge after it. Ready then stays high while valid stays high and the
engine has room.
A source therefore holds its word offered until the transfer. On the output,
``track_valid`` and ``track_data`` hold until the transfer once offered, except
through a core reset.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 12 26 8 8 46

   * - edge
     - port
     - dir
     - width
     - meaning
   * - west
     - ``stub_valid``
     - in
     - 1
     - a stub word is offered
   * - west
     - ``stub_ready``
     - out
     - 1
     - the engine can take a stub word
   * - west
     - ``stub_data``
     - in
     - 64
     - stub word
   * - west
     - ``cand_valid``
     - in
     - 1
     - a candidate word is offered
   * - west
     - ``cand_ready``
     - out
     - 1
     - the engine can take a candidate word
   * - west
     - ``cand_data``
     - in
     - 128
     - candidate word
   * - east
     - ``track_valid``
     - out
     - 1
     - a track word is offered
   * - east
     - ``track_ready``
     - in
     - 1
     - the consumer takes the track word
   * - east
     - ``track_data``
     - out
     - 128
     - track word
   * - south
     - ``clk``
     - in
     - 1
     - core clock, 850 MHz (scan clock, 100 MHz, in ``shift``)
   * - south
     - ``core_rst_n``
     - in
     - 1
     - core reset, asynchronous, active low, at least 8 core cycles
   * - south
     - ``ctrl_rst_n``
     - in
     - 1
     - control reset, asynchronous, active low, at least 8 core cycles
   * - south
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - write address channel
   * - south
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data channel
   * - south
     - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - write response channel
   * - south
     - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - read address channel
   * - south
     - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data channel
   * - south
     - ``ctrl_phase``
     - out
     - 1
     - high in the core cycle that ends with a ``ctrl_clk`` rising edge
   * - south
     - ``test_mode``
     - in
     - 1
     - opens every clock gate (test enable), held in each mode
   * - south
     - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 56, 56
     - scan chains. Chains 12k to 12k+11 run through lane k, chains 48 to 55
       are the top's own.
   * - south
     - ``mbist_mode``
     - in
     - 1
     - static. Hands every macro to its MBIST collar.
   * - south
     - ``mbist_start``
     - in
     - 1
     - asynchronous. A rising edge starts the memory test.
   * - south
     - ``mbist_done``
     - out
     - 1
     - the memory test has finished
   * - south
     - ``mbist_fail``
     - out
     - 1
     - some macro failed the memory test

The AXI4-Lite port has no prot signals. ``bresp`` and ``rresp`` are always OKAY
(``00``).

The external delays of the stream and AXI ports are given against the mean clock
arrival at the port registers, for inputs and outputs alike: ``cand_`` 470 ps,
``stub_`` 590 ps, ``track_`` 530 ps on ``core_clk`` and ``axi_`` 1,180 ps on
``ctrl_clk``, with minimum delays of 0.


Word formats
============

Stub word
---------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 63
     - end of event
   * - 62:59
     - event tag
   * - 58:56
     - layer (0 to 7)
   * - 55:49
     - stub ID (0 to 126, 127 reserved)
   * - 48:35
     - r, unsigned, LSB 2^-7 cm
   * - 34:15
     - phi, signed, LSB 2^-20 rad, relative to the sector centre
   * - 14:0
     - z, signed, LSB 2^-6 cm

A stub word with ID 127 writes nothing. With the end-of-event bit set it only
closes the event, so an event without stubs is sent as one such word.

Candidate word
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 127
     - end of event
   * - 126:123
     - event tag
   * - 122:108
     - curvature C/2 (half of 1/R), signed, LSB 2^-22 /cm
   * - 107:92
     - phi0, signed, LSB 2^-16 rad
   * - 91:77
     - tan lambda, signed, LSB 2^-11
   * - 76:64
     - z0, signed, LSB 2^-5 cm
   * - 63:56
     - layer mask (bit L set: layer L has a stub ID)
   * - 55:0
     - stub IDs, layer L at [7L+6:7L]

A layer is empty when its mask bit is clear (its ID field is then ignored) or
when its ID is 127. A word whose layers are all empty and whose end-of-event bit
is set closes its event without carrying a candidate. A word whose layers are all
empty and whose end-of-event bit is clear is discarded and not counted.

Track word
----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 127
     - end of event (set on the last word of the event)
   * - 126:123
     - event tag
   * - 122:105
     - curvature C/2, signed, LSB 2^-25 /cm
   * - 104:87
     - phi0, signed, LSB 2^-18 rad
   * - 86:69
     - tan lambda, signed, LSB 2^-14
   * - 68:53
     - z0, signed, LSB 2^-8 cm
   * - 52:41
     - chi-square r-phi, unsigned, LSB 2^-4, saturating at 4095
   * - 40:29
     - chi-square r-z, unsigned, LSB 2^-4, saturating at 4095
   * - 28:21
     - stub mask (layers whose stub entered the fit)
   * - 20:16
     - candidates merged, saturating at 31
   * - 15:8
     - missing mask (layers named by some member where no valid stub of that
       layer was found)
   * - 7:0
     - reserved, zero

An event without candidates gives one word with bit 127 set, its tag, and every
other field zero. A group whose stubs are all missing still gives a track: the
seed as parameters (rescaled to the track LSBs), both chi-squares zero and the
stub mask zero.


Events
======

Both input streams are framed into events by their end-of-event bit. Every word
of an event carries the event's tag, and the word with the end-of-event bit is the
last word of its event. Events are sent with consecutive tags modulo 16, so an
event lost upstream shows as a skipped tag.

Pairing
-------

A stub event and a candidate event are paired when their tags are equal. When the
tags of the next stub event (s) and the next candidate event (c) differ, the
stream that is behind drops whole events, each counted in ``DROPPED``, until they
agree:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - (s - c) mod 16
     - outcome
   * - 0
     - the events are paired
   * - 1 to 7
     - the candidate stream is behind and drops its event c
   * - 8 to 15
     - the stub stream is behind and drops its event s

A dropped event is taken at the port as usual and leaves no output. Paired events
are processed in order.

The two streams do not wait for each other. The stub stream can run up to two
events ahead of the candidate stream, one in each stub buffer, and the candidate
stream up to two events ahead of the stub stream, one in each candidate-store
macro, with further words held in front of the finder until a macro is free.
A stream that is further ahead sees its ready fall until the other stream
catches up.

Pairing recovers from a loss of up to seven consecutive events on the stub
stream and eight on the candidate stream. After a longer loss, later events are
paired with the stubs of another event, and only ``DROPPED`` shows it.

Output order
------------

Every track of event n leaves before any track of event n+1, and the last word of
an event has bit 127 set. Within an event the order of the tracks is free. Each
paired event gives at least one word, so the consumer sees every paired tag.

Duplicate merging
-----------------

The finder works on the candidates of one event, numbered 0 to 255 in arrival
order, with W = ``WINDOW_DEPTH`` and T the event's threshold. These rules are
exact, and the reference model (``model/engine.py``) follows them step by step.

1. Two candidates match in layer L when both carry the same stub ID there. An
   empty layer never matches.
2. A new candidate c is compared with the W candidates before it in the event.
   It first opens a group of its own. Its layer mask towards every open group is
   the OR of its matches with the members of that group among those W
   candidates.
3. Every pair of open groups keeps such a layer mask. It holds the matches of
   every pair of members, one from each group, that arrived within W of each
   other. When two groups merge, their masks towards every other group are ORed.
4. After c is compared, let A be its group. While some open group g has a mask
   with A of at least T layers, A merges with the youngest such g (the one whose
   head arrived last). If g's head is older than A's, the merged list is g's
   members followed by A's. Otherwise g's members go in just before c. The
   merged group becomes A, its head is its oldest member and c stays its tail.
   All merges of c finish before the next candidate is compared, so a candidate
   that matches several groups chains them oldest head first, with itself last.
5. Candidate i is compared with candidates i + 1 to i + W, can still be linked
   during the merges of candidate i + W, and leaves when candidate i + W + 1
   arrives. If it is then the tail of its group, the group closes.
6. At the end of the event the remaining candidates leave oldest first, closing
   their groups.
7. Groups are dispatched in the order in which they close, each with its head
   (the leader) first and then its members in list order.

A merged group gives one track, whose ``candidates merged`` field saturates at
31. A group has no size limit. The finder takes no new candidate for two cycles
per merge. Because c first opens a group of its own (rule 2), joining a group is
a merge as well, so a candidate that gathers three open groups into one group
with itself costs six cycles. A run of merges can lower ``cand_ready`` once the
buffers in front of the finder are full.

The guarantee holds at the moment a group closes: no group that is then open
shares matching stubs with it in T or more layers, counting pairs of members that
arrived within W of each other. A group that has closed can no longer be linked,
so a later merge of two open groups can still give a track that shares T layers
with it. The reference model checks the guarantee on the output tracks of every
run, counting only layers in which both tracks fitted a stub. The requirement's
wording, that no two output tracks from candidates within one window share T
stubs, is not met, and ``doc/specification.rst`` gives a case (Duplicate
finder).

As an example, take T = 4 and three candidates in a row. A carries stubs 10, 20,
30, 40, 50, 60, 70 and 80 in layers 0 to 7, B carries 10, 20, 30, 40, 51, 61, 71
and 81, and C carries 10, 21, 31, 41, 51, 61, 70 and 80. B matches A in four
layers and joins it, giving the group (A, B). C matches that group in layers 0,
4, 5, 6 and 7, five layers, so it joins as well, and the three give one track.
Had we matched pairs only, C would have shared three layers with each and kept a
track of its own, which could share five stubs with the track of A and B.

In the lane, the merged track takes the leader's seed and, for each layer, the
member stub with the smallest r-phi residual against that seed. A tie is broken by
the z residual, then by the member earlier in the group's list (leader first). Only a stub that arrived in the event
with the layer that names it can be chosen. The residuals are taken in the stub
LSBs, with the seed fields of the leader and arithmetic shifts:

* r-phi: ``|phi - ((phi0 << 4) - ((r * curvature) >> 9))|``
* z: ``|z - ((z0 << 1) + ((r * tan_lambda) >> 12))|``

The stub mask has a bit for every layer in which a stub was chosen. The missing
mask has a bit for every layer that some member names and in which no stub was
chosen. The chosen stubs are fitted in layer order with the bit-exact filter of
``model/kalman.py``, whose formats are given in ``doc/specification.rst``.


Control registers
=================

The AXI4-Lite slave runs on ``ctrl_clk`` with a 12-bit address and 32-bit data.
The write address and write data channels are independent: they may be taken in
either order or in the same cycle, and the write takes effect once both have been
taken, before its response is offered. One write and one read may be in progress
at once. Writes take effect one at a time and in order: the next write address
and data may be taken while a response waits, but that write takes effect only
after the response has been taken. A new read address is taken only after the
previous read data has been taken, and the read value is that of the cycle in
which the address was taken. Address bits 1:0 are ignored, so an address
reaches the register of its 32-bit word (0x012 reads ``VAR_RPHI[0]``).

.. list-table::
   :header-rows: 1
   :widths: 13 16 8 12 51

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - THRESHOLD
     - RW
     - 4
     - [3:0] shared-stub threshold. A value below 1 is written as 1, above 8
       as 8.
   * - 0x010 + 4L
     - VAR_RPHI[L]
     - RW
     - package
     - [15:0] r-phi measurement variance of layer L (L = 0 to 7), unsigned,
       LSB 2^-40 rad2
   * - 0x030 + 4L
     - VAR_RZ[L]
     - RW
     - package
     - [15:0] r-z measurement variance of layer L, unsigned, LSB 2^-14 cm2
   * - 0x050
     - P0_CURV
     - RW
     - package
     - [15:0] initial r-phi P00 (curvature), unsigned, LSB 2^-40 /cm2
   * - 0x054
     - P0_PHI0
     - RW
     - package
     - [15:0] initial r-phi P11 (phi0), unsigned, LSB 2^-32 rad2
   * - 0x058
     - P0_TANL
     - RW
     - package
     - [15:0] initial r-z P00 (tan lambda), unsigned, LSB 2^-20
   * - 0x05C
     - P0_Z0
     - RW
     - package
     - [15:0] initial r-z P11 (z0), unsigned, LSB 2^-12 cm2
   * - 0x100
     - EVENTS
     - RO
     - 0
     - events sent on ``track_``
   * - 0x104
     - CANDIDATES
     - RO
     - 0
     - candidates accepted into the window
   * - 0x108
     - GROUPS
     - RO
     - 0
     - groups closed
   * - 0x10C
     - TRACKS
     - RO
     - 0
     - tracks sent on ``track_`` (framing-only words excluded)
   * - 0x110
     - MISSING
     - RO
     - 0
     - sum of the missing-mask bits of the tracks sent
   * - 0x114
     - OVERFLOW
     - RO
     - 0
     - candidates discarded beyond 256 in an event
   * - 0x118
     - DROPPED
     - RO
     - 0
     - events dropped by pairing or after a core reset. A stub event and a
       candidate event count separately. A candidate event dropped by pairing
       has passed through the duplicate finder, so it also counts in
       ``CANDIDATES``, ``GROUPS`` and ``OVERFLOW``. Any other dropped event
       counts only here.
   * - 0x120
     - COUNTER_CLEAR
     - WO
     - 
     - writing 1 to bit 0 clears every counter
   * - 0x200
     - MBIST_STATUS
     - RO
     - 0
     - [0] done, [1] fail, [2] running

The reset values marked "package" are those of ``rtl/kf_config_pkg.sv``. They
stand for a resolution of 30 um in r-phi at the layer radii (22 to 108 cm), 1 mm
in z in layers 0 to 2 and 5 cm / sqrt(12) in layers 3 to 7, and initial errors
of 2e-5 /cm in C/2, 1 mrad in phi0, 0.02 in tan lambda and 5 mm in z0.

Register access rules:

* A partial write updates only the bytes whose strobe is set. The threshold clamp
  applies to the value after the strobes.
* Unused bits read as zero, and writes to them are ignored.
* Reads of unmapped addresses return zero with OKAY. Writes to unmapped
  addresses, to read-only registers and of zero to COUNTER_CLEAR are ignored with
  OKAY. COUNTER_CLEAR reads as zero.
* The counters are 32 bits wide and wrap. They are cleared by the core reset and
  by COUNTER_CLEAR, and are kept through a control reset alone.
* A threshold, variance or covariance write takes effect at the next event
  boundary, as given below.


Refit lane ports
================

Every lane port is registered inside the lane, and a path that crosses the lane
boundary gives each side half of the core period. The lane has no valid/ready
stream: dispatch and return are pushed under credits held by the sender.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 65

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - lane clock, behind the top's root gate for this lane
   * - ``rst_n``
     - in
     - 1
     - synchronous, active low, from the top's core reset pipeline
   * - ``disp_valid``
     - in
     - 1
     - one dispatch word (a candidate or an end-of-event word)
   * - ``disp_data``
     - in
     - 124
     - dispatch word, below
   * - ``disp_word_credit``
     - out
     - 1
     - pulse: one input-buffer entry freed
   * - ``disp_track_credit``
     - out
     - 1
     - pulse: one track slot freed, when its track leaves on ``ret_``
   * - ``disp_event_credit``
     - out
     - 1
     - pulse: one end-of-event slot freed, when its marker leaves on ``ret_``
   * - ``bank_ren``
     - out
     - 1
     - stub bank read
   * - ``bank_addr``
     - out
     - 8
     - {event buffer, stub ID}
   * - ``bank_data``
     - in
     - 53
     - {valid, layer[2:0], r[13:0], phi[19:0], z[14:0]}
   * - ``ret_valid``
     - out
     - 1
     - one track word or end-of-event marker
   * - ``ret_data``
     - out
     - 128
     - track word, bit 127 set for a marker
   * - ``ret_credit``
     - in
     - 1
     - pulse: the top freed one entry of its receive buffer for this lane
   * - ``cfg_valid``
     - in
     - 1
     - one configuration word
   * - ``cfg_copy``
     - in
     - 1
     - which of the two configuration copies
   * - ``cfg_addr``
     - in
     - 5
     - word within the copy, below
   * - ``cfg_data``
     - in
     - 16
     - unsigned value
   * - ``mbist_mode``
     - in
     - 1
     - static. Forces the lane's root gate and collar gates on and hands the
       macros to the collars.
   * - ``mbist_valid``
     - in
     - 1
     - one March operation this cycle
   * - ``mbist_write``
     - in
     - 1
     - 1 write, 0 read and compare
   * - ``mbist_addr``
     - in
     - 8
     - word address. A macro acts only when the address is below its depth.
   * - ``mbist_data``
     - in
     - 1
     - background bit: every data bit is written as, or expected to read as,
       this value
   * - ``mbist_fail``
     - out
     - 1
     - sticky. Cleared while ``rst_n`` is low or ``mbist_mode`` is low.
   * - ``test_mode``
     - in
     - 1
     - clock gate test enable
   * - ``scan_en``
     - in
     - 1
     - scan shift enable (used by the inserted scan)
   * - ``scan_in``
     - in
     - 12
     - scan chain inputs (stitched by scan insertion)
   * - ``scan_out``
     - out
     - 12
     - scan chain outputs (stitched by scan insertion, zero in RTL)

Dispatch word
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 123
     - end-of-event word (no candidate, only the tag and the buffer are
       meaningful)
   * - 122
     - first member of the group (the leader)
   * - 121
     - last member of the group
   * - 120
     - configuration copy of this event
   * - 119
     - stub event buffer of this event
   * - 118:115
     - event tag
   * - 114:56
     - seed: curvature [114:100], phi0 [99:84], tan lambda [83:69], z0 [68:56],
       as in the candidate word
   * - 55:0
     - stub IDs, layer L at [7L+6:7L], 127 for an empty layer

A group's members arrive in order, leader first, and a group of one member has
both flags set. The members of one group may be separated by other cycles but
never by another group's words on the same lane. After the last group of an
event, every lane receives one end-of-event word for that event, including a lane
that received no group of it.

Credits
-------

The top holds each lane's credits, and the lane returns each as a one-cycle pulse
from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 18 10 36 36

   * - credit
     - after reset
     - taken by the top
     - returned by the lane
   * - word
     - 16
     - every dispatch word
     - when the word leaves the lane's input buffer
   * - track
     - 16
     - every group, with its leader
     - when the group's track leaves on ``ret_``
   * - event
     - 4
     - every end-of-event word
     - when the lane's end-of-event marker leaves on ``ret_``
   * - return
     - 4 (held by the lane)
     - by the lane, every ``ret_`` word
     - by the top on ``ret_credit``, when it frees a receive-buffer entry

The top never sends a dispatch word without the credits for it, and the lane
never sends a ``ret_`` word without a return credit. The behaviour of either side
after a word sent without credit is not defined.

The lane returns the tracks of each event, in any order, followed by one
end-of-event marker (bit 127 set, the event's tag, every other field zero). It
keeps the tracks of event n+1 until its marker of event n has left. Because it
holds room for every credited track and marker, a finished fit never waits for
``ret_``.

Stub bank read
--------------

The lane launches ``bank_ren`` and ``bank_addr`` from a flip-flop in cycle t. They
reach the macro pins without a top register, and the macro takes them at the edge
that ends cycle t. The top reads the valid bit from the buffer's valid vector into
a flip-flop at the same edge. The lane captures ``bank_data`` at the next edge, so
it sees the word two edges after it launched the address. ``bank_data`` is
meaningful only for a read. The lane treats a word whose valid bit is clear, or
whose layer differs from the layer that named the stub, as a missing stub. A lane
reads only the buffer of an event that has been dispatched to it, and that buffer
is not written until every lane has finished with it.

Configuration words
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``cfg_addr``
     - word
   * - 0 to 7
     - r-phi variance of layer 0 to 7
   * - 8 to 15
     - r-z variance of layer 0 to 7
   * - 16
     - r-phi initial P00 (curvature)
   * - 17
     - r-phi initial P11 (phi0)
   * - 18
     - r-z initial P00 (tan lambda)
   * - 19
     - r-z initial P11 (z0)

An event's configuration is the register contents when its first candidate word
reaches the duplicate finder. An event whose 20 lane words equal those of the
event before it uses the same copy. Otherwise it takes the other copy, and the top
writes all 20 words of that copy to every lane before it dispatches the event's
first word. It rewrites a copy only after every lane has returned the last event
that used it, and until then the event's dispatch waits.
After every core reset both copies count as unknown, so the first event loads its
copy first.

Lane MBIST port
---------------

While ``mbist_mode`` is high, each operation on ``mbist_valid`` goes to all four
lane macros (two ``fakeregfile_64x64`` of depth 64 and two ``fakeregfile_32x46``
of depth 32). A write sets every data bit of the addressed word to
``mbist_data``. A read compares every data bit with ``mbist_data`` and sets the
sticky ``mbist_fail`` on a mismatch.


Where requests meet
===================

These are the cases in which two requests meet on one address or resource, or in
which a limit is reached, with the outcome seen at the ports. Where the order is
free, both outcomes are correct.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - a stub ID written twice in one event
     - The later word wins, with all its fields. The valid bit stays set.
   * - stub ID 127
     - In a stub word it writes nothing, and with the end-of-event bit it only
       closes the event. In a candidate word it marks the layer empty.
   * - a candidate names a stub that did not arrive in its event
     - The layer is missing: its bit is set in the missing mask and counted in
       ``MISSING``. This holds after MBIST and after any number of events,
       because the valid vectors are cleared at every release and core reset.
   * - a candidate names a stub whose layer differs
     - The layer is missing, as above.
   * - empty layer masks
     - With the end-of-event bit, the word closes its event and carries no
       candidate. Without it, the word is discarded and not counted. A
       candidate event of only such a closing word gives one framing word.
   * - the 257th candidate of an event
     - It and every later candidate of that event are discarded and counted in
       ``OVERFLOW``, not in ``CANDIDATES``. The event still closes on its
       end-of-event word.
   * - merges while candidates arrive
     - The finder pauses for two cycles per merge, joins included, and
       ``cand_ready`` falls
       once the buffers in front of it are full. No candidate is lost.
   * - the candidate store port, wanted by a write and a dispatch read
     - Writes have priority. Dispatch reads use the free cycles. The candidate
       port has no fixed rate beyond the throughput targets.
   * - a stub bank port, wanted by a stub write and a lane read
     - Never happens: a lane reads only a full buffer, and a buffer is refilled
       only after every lane has finished with it.
   * - a threshold, variance or covariance written during an event
     - It takes effect at the next event boundary, that is, for the first
       event whose first candidate word reaches the duplicate finder after the
       write. In an engine that holds no earlier event, that word reaches the
       finder two core cycles after its transfer, whether or not the event's
       stubs have begun. A ``THRESHOLD`` write whose response is taken up to
       three core cycles after that transfer applies to the event, and one
       taken four or more cycles after it applies to the next (``bready``
       high). A write that completes within 16 core cycles of the moment the
       word reaches the finder takes effect at either event.
   * - a lane configuration copy still in use when a new one is needed
     - Dispatch of the new event waits until every lane has returned the last
       event that uses the copy, and the copy has been rewritten.
   * - output backpressure (``track_ready`` low)
     - Nothing is lost. The lane output holds every credited track and
       end-of-event marker, dispatch stops when the credits run out, and
       ``stub_ready`` and ``cand_ready`` fall once the stores are full. Traffic
       resumes when ``track_ready`` rises. ``track_valid`` and ``track_data``,
       once offered, hold until the transfer.
   * - AXI read and write at once
     - They are independent. A read of a register written in the same cycle
       returns the old or the new value (order free).
   * - ``COUNTER_CLEAR`` in the cycle in which a counter counts
     - The count is kept or lost (order free).
   * - two writes to one register
     - They take effect in order, one at a time.
   * - ``mbist_start`` rising while ``mbist_mode`` is low, or again before
       ``mbist_mode`` falls
     - Ignored.


Resets
======

Each reset must be held low for at least eight core cycles. Both are
synchronized in assertion and release inside the engine, so a reset takes effect
and ends a few core cycles after the pin changes, and a source must follow the
ready outputs rather than count cycles. A domain's ready and valid outputs are
low from the fifth rising edge of ``clk`` after its reset pin falls (core reset)
or from the seventh (control reset). RTL simulation gives the fourth and the
sixth at the latest, and a synchronizer that resolves late adds one. When a reset ends, a word offered in the
first cycle in which its ready output is high is taken like any other.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - at the ports while it is asserted
     - after it ends
   * - core alone, in mid-traffic
     - ``stub_ready``, ``cand_ready`` and ``track_valid`` are low. Every word in
       the engine is lost, including words taken in the cycles before the
       synchronized reset arrived. An event whose tracks were leaving ends
       without its end-of-event word. The AXI port keeps working,
       ``ctrl_phase`` keeps toggling, and the counters read zero.
     - The registers kept their values, and every lane's configuration copies
       and the finder's threshold are loaded from them before the first
       candidate is processed. A stream that was in mid-event discards its
       words through its next end-of-event word and counts one dropped event.
       Pairing then goes on by tags.
   * - control alone, in mid-traffic
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
       ``axi_rvalid`` are low, and a transaction in progress is abandoned
       without a response. Stream traffic goes on. A write whose address and
       data were both taken may take effect before the reset reaches the
       registers, and an event that starts meanwhile can use it.
     - The registers hold their reset values, and the core takes them at its
       next event boundary. The counters keep counting.
   * - both
     - Every ready and valid output is low, and so is ``ctrl_phase``.
     - Every register and counter holds its reset value, and neither stream
       discards anything.

As an example, a core reset comes while the stub stream is in the middle of event
7 and the candidate stream in the middle of event 6. After release, the stub
stream discards the rest of event 7 and the candidate stream the rest of event 6
(two dropped events). The next events are stub 8 and candidate 7, so the
candidate stream drops event 7 (three in all), and the engine goes on from event
8. ``DROPPED`` then reads 3.


Memory test
===========

``mbist_mode`` must be raised only when both input streams are idle and every
event has left on ``track_``. While it is high, ``stub_ready`` and ``cand_ready``
are low and the macros belong to their collars. Traffic that is in flight when
``mbist_mode`` rises is lost.

A rising edge of ``mbist_start`` with ``mbist_mode`` high starts March C- on all
26 macros in parallel, up to 256 addresses, each macro acting only below its
depth: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
``mbist_start`` is synchronized inside the engine, apart from ``mbist_mode``.
Raise ``mbist_start`` at least three core cycles after ``mbist_mode``; an
earlier start may be ignored. ``mbist_done`` rises when every
compare has come back, and it stays high with ``mbist_fail`` until ``mbist_mode``
falls. ``MBIST_STATUS`` shows the same bits and the running bit. The AXI
registers are not changed by the test. After ``mbist_mode`` falls, a core reset
must come before new traffic.


Scan
====

In ``shift`` mode ``clk`` carries the 10 ns scan clock, and ``test_mode`` and
``scan_en`` are held high. Each of the 56 chains holds at most 1,500 flip-flops.
In ``func`` and ``mbist`` modes ``test_mode`` and ``scan_en`` are held low.
``scan_out`` carries defined data only in ``shift`` mode. In ``func`` and
``mbist`` it shows whatever the last flip-flop of each chain holds, and nothing
may use it, so the SDC drops the setup check from the lanes' lockup latches to
``scan_out`` outside ``shift``.
