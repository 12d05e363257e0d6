Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 25 ps setup uncertainty, in ``func`` (``mbist`` gave the
same figures in every run here), from ``scripts/placed_timing.tcl`` with
placement parasitics. Hold is with ideal clocks, before any tree. Overflow is the
global placer's weighted routing congestion at the end of its routability
passes (1.0 is its target; global routing has not run). Nothing has been routed, so no run has a DRC
count. Area is standard cells and taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - lane-place-1
     - ``kf_lane``
     - detailed placement
     - -156
     - -29.7
     - -2.2
     - not kept
     - not routed
     - 13,512
     - ``runs/lane-place-1.rst``
   * - lane-place-2
     - ``kf_lane``
     - detailed placement
     - -227
     - -61.4
     - -3.6
     - 1.018
     - not routed
     - 13,628
     - ``runs/lane-place-2.rst``
   * - lane-place-3
     - ``kf_lane``
     - detailed placement
     - -34
     - -0.44
     - -6.1
     - 1.005
     - not routed
     - 12,548
     - ``runs/lane-place-3.rst``
   * - top-place-1
     - ``opaleye_kf``
     - global placement (detailed placement failed)
     - -769
     - -40.1
     - not read
     - 1.091
     - not routed
     - not read
     - ``runs/top-place-1-3.rst``
   * - top-place-2
     - ``opaleye_kf``
     - detailed placement
     - -99
     - -0.17
     - not read
     - 1.098
     - not routed
     - not read
     - ``runs/top-place-1-3.rst``
   * - top-place-3
     - ``opaleye_kf``
     - detailed placement
     - -48
     - -0.05
     - -7
     - 1.098 (trial global route: no overflow)
     - not routed
     - not read
     - ``runs/top-place-1-3.rst``
   * - top-place-4
     - ``opaleye_kf``
     - detailed placement
     - -48
     - -0.05
     - -1.4
     - 1.176
     - not routed
     - 5,809
     - ``runs/top-place-4.rst``
