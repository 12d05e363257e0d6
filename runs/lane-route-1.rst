Lane routing, first run
=======================

The first routing run took the lane from the placement of ``make lane-place``
(same inputs as run lane-place-3) through the clock tree, global routing and
detailed routing, with ``make lane-cts``, ``make lane-grt`` and ``make
lane-route`` at ``FLOW_CORES=8`` (9 for detailed routing). Figures are from the
flow's own logs: the repair tables after the tree and after global routing (slow
and fast corners together, 25 ps setup and 8 ps hold uncertainty, a hold margin
of 15 ps), the global router's congestion report and the detailed router's
iteration reports. Areas are standard cells and taps from the databases.

What it showed
--------------

The tree added 57 delay buffers. Setup before repair was -93 ps, and repair
closed it (+0.5 ps) with 15 buffers and 79 resized cells. Hold repair then
added 10,637 buffers, mostly on scan inputs, where the chains run between gated
trees that end up to 150 ps apart. Standard-cell area grew 12%, from 12,548 to
14,094 um2.

Global routing on M2 to M5 had no overflow, with M2 at 41%, M3 at 37%, M4 at 14%
and M5 at 3% of their derated capacity::

   M2              585263        238925           40.82%
   M3              852185        315812           37.06%
   M4              652858         90593           13.88%
   M5              629934         20419            3.24%

Setup repair on global-route parasitics went from -51.7 ps to 0.0 ps, and hold
repair added 936 buffers.

Detailed routing took 2 hours 36 minutes on 9 threads, peaking at 29.9 GB. Its
first pass took 39 minutes and left 20,852 violations, mostly end-of-line
keep-out, shorts and spacing on M2, where the global router had put the
pin-dense wiring. The next passes left 2,262, 1,359, 36 and then 5 violations
(one short on M2, spacing on M2, M3 and M5), which took three passes of about
ten minutes each to clear. The seventh pass ended with none. Signal wire length
is 383 mm (M2 118 mm, M3 190 mm, M4 68 mm, M5 10 mm) with 863,386 vias.

.. list-table::
   :header-rows: 1

   * - stage
     - instances
     - area (um2)
     - setup WNS (ps)
     - hold
     - overflow
     - router violations
   * - placement
     - 86,038
     - 12,548
     - -34 (placed, ideal clocks)
     - not repaired
     - 
     - 
   * - clock tree
     - 99,034
     - 14,094
     - +0.5
     - met with 15 ps margin
     - 
     - 
   * - global routing
     - 100,027
     - 14,168
     - 0.0
     - met with 15 ps margin
     - 0
     - 
   * - detailed routing, pass 7
     - 100,027
     - 14,168
     - not read
     - not read
     - 
     - 0

Sign-off run
------------

``signoff run signoff/kf_lane.toml -j 12 --record`` on the routed lane took 30
minutes and ended in SIGNOFF FAIL, with 20 checks passed: bench, gatesim (every
run on the synthesized and the final netlist), equiv, crossings, coverage,
mutants, placement, macros, grid, routing, parasitics, corners, power
(58.7 mW), DRC, LVS, sdc, constrained and exceptions among them. Its figures are
in ``runs/signoff.csv``. The misses, each in ``signoff/pending``::

   FAIL  slack        setup/func/SS: -0.036864 ns, 7 of 27548 endpoints miss
   FAIL  electrical   slew/func/SS: 26 pins over; worst u_output/_7471_/B 0.368 ns (at most 0.32)
                      port_buffers: scan_out[4], scan_out[5], scan_out[6]
   FAIL  clocks       port_skew/func/SS/core_clk: 0.06541 ns (at most 0.0588)
   FAIL  ir           drop/VDD: 1.4304 % (at most 0.5), 10 mV at u_rphi_file/u_macro
   FAIL  rtl          outputs: disp_track_credit; registers: 5903 of 10872
   FAIL  structure    constant_output: ret_data[7:0]
   OPEN  size         80329 cells (at most 78000)

The worst setup path launches from an ungated register that the tree builder
put behind 13 delay buffers, 158 ps later than the union register that captures
it. The reserved bits of the track word are constant by the word format and are
now listed as allowed, and structure then passes (``--only structure``). The rtl
check's unmatched points begin at the write address and enable of the two list
register files, while equiv and every gate-level bench run pass; its cause is
not found yet.

Next run
--------

The global router left M4 and M5 nearly empty while M2 carried the pin access
and most of the wiring, and detailed routing took most of the run. The next run
raises the global router's adjustment on
M2 and M3 (in a ``PRE_GLOBAL_ROUTE_TCL`` hook, so that the placer keeps its
own) to push wiring up, and stops the detailed router after a bounded number of
passes, leaving any last markers to a scripted ECO on the routed database. The
hold buffers on scan inputs would shrink with chains that keep to one clock net
at a time, as the top's do now. A scripted ECO on the routed database would
repair the slew and setup misses and buffer the three scan outputs, and the
register files need straps of their own to reach the M6 pins.
