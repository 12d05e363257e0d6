=================
Integration notes
=================

``opaleye_kf`` is a square hard block in ASAP7, with one clock pin, two reset
pins, stream ports on the west and east edges and control and test ports on the
south edge. The ports and their rules are in ``doc/interface.rst``, and the
design in ``doc/specification.rst``. The placed top is 351.54 um
square, with lanes of 156.6 x 162.0 um (``runs/top-place-4.rst``), far above the
first estimate of 230 um. The pin places
given here follow the block's LEF once it is built.


Clocks
======

The block takes one clock on ``clk``: 850 MHz in functional use and for MBIST,
and 100 MHz for scan shift. The clock must run whenever a reset is asserted,
because every flip-flop past the reset synchronizers has a synchronous reset.

The 425 MHz control clock is made inside the block, as the core clock through a
clock gate that opens every second cycle. It is synchronous to ``clk`` and rises
with every second rising edge of ``clk``. ``ctrl_phase`` is high in the core
cycle that ends with a ``ctrl_clk`` rising edge. While both resets are asserted,
the divider is held and the gate is forced open, so ``ctrl_clk`` then follows
``clk`` at the core rate and ``ctrl_phase`` is low. The division starts once
either reset has ended. The AXI master can run on the core clock and use
``ctrl_phase`` as its clock enable: it changes its outputs and samples the
block's AXI outputs only at the core edges that end a cycle with ``ctrl_phase``
high.

The time allowed outside the block is counted from the mean clock arrival at the
block's port registers, whose insertion delay is in the block's Liberty view. The
block's constraints take a ``BUFx4`` driver on every input and a 10 fF load on
every output.

.. list-table::
   :header-rows: 1
   :widths: 42 18 40

   * - ports
     - clock
     - outside the block (max), both directions
   * - ``cand_*``
     - ``core_clk``
     - 470 ps
   * - ``stub_*``
     - ``core_clk``
     - 590 ps
   * - ``track_*``
     - ``core_clk``
     - 530 ps
   * - ``axi_*``
     - ``ctrl_clk``
     - 1,180 ps of 2,353 ps
   * - ``ctrl_phase``, ``mbist_done``, ``mbist_fail``
     - ``core_clk``
     - 588 ps (outputs from flip-flops)
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 4,000 ps of 10,000 ps in shift
   * - ``core_rst_n``, ``ctrl_rst_n``, ``mbist_start``
     - none
     - asynchronous, synchronized inside
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - none
     - static in each mode

The minimum delay outside is 0 for every clocked port.


Resets
======

``core_rst_n`` and ``ctrl_rst_n`` are asynchronous, active low, and must each be
held low for at least eight core cycles. At power-up both are asserted together,
which also resets the control clock divider. Either one can later be pulsed
alone: a core reset empties the data path and keeps the control registers, and a
control reset returns the registers to their reset values while traffic goes on.
The sources should follow the ready outputs after a reset rather than count
cycles.


Memory test and scan
====================

To run the memory test, stop both input streams, wait until the last event has
left on ``track_``, and raise ``mbist_mode``. Then raise ``mbist_start`` and hold
it high for at least two core cycles, because it is sampled by a synchronizer.
When ``mbist_done`` is high, ``mbist_fail`` gives the result, which can also be
read in ``MBIST_STATUS``. Lowering ``mbist_mode`` clears both. A core reset
then comes before new traffic, and the control registers keep their values
through the test and the reset.

Scan shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high, over 56
chains of at most 1,500 flip-flops on ``scan_in[55:0]`` and ``scan_out[55:0]``.
Chains 0 to 47 pass through the lanes, twelve per lane, with a lockup latch
where a chain leaves a lane. Chains 48 to 55 stay in the top's own logic. In
functional use and in MBIST, ``test_mode`` and ``scan_en`` must be held low.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - edge
     - ports
     - layers
     - place
   * - west
     - ``stub_*``, ``cand_*`` (196 signals)
     - M4, M6
     - on the west arm, at mid-height
   * - east
     - ``track_*`` (130 signals)
     - M4, M6
     - on the east arm, at mid-height
   * - south
     - ``clk``, resets, ``axi_*``, ``ctrl_phase``, test and MBIST ports (228
       signals)
     - M5, M7
     - where the spine meets the south edge

The data ports face the neighbouring blocks of the trigger processor: the stub
and candidate sources on the west, and the track consumer on the east.


Power
=====

The block has one supply (``VDD``, ``VSS``), 0.7 V nominal, signed off at
0.63 V for setup. Its grid runs on M8 and M9 and takes its supply from bumps on a
50 um grid, VDD and VSS alternating. Within the block the static drop is at most
2.4% at the power of the sustained workload (3% at 1.25 times that power), shared
as 1.9% in the top grid and 0.5% inside each lane. The chip's bumps and package
are taken as ideal, so their own drop must fit the chip's budget outside these
figures.

The power figures of the block (full load, quarter load and idle) come from the
testbench's activity on the final netlist. The SRAM macros have no
characterized power and only typical timing views, so their power is taken as
1.0 mW per lane register file, 1.5 mW per stub bank and 3.5 mW per candidate
store at full access, and every figure that rests on them is an estimate.


Views
=====

The Makefile builds the hand-off views of both levels from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - content
   * - GDS
     - the top with the four lanes merged, and the lane alone
   * - LEF
     - abstracts of the top and the lane. The lane's abstract blocks M1 to
       M6.
   * - Liberty
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written
       in a session with one corner and without a driving cell on the clock
       port. Paths through the SRAM macros are estimates.
   * - netlist
     - the final Verilog netlist of each level, scan chains included
   * - SPEF
     - parasitics of each level at each corner
   * - SDC
     - one file for each level, holding the modes ``func``, ``shift`` and
       ``mbist``, chosen by the variable ``SIGNOFF_MODE``

Which targets were met at sign-off, and which stand open, is listed in the README.
