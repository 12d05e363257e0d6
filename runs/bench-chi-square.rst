Bench chi-square check
======================

The testbench compared every track word with the reference model's word bit for
bit, so a fit that was wrong in the model and in the RTL alike still passed. That
is how the 16-bit chi-square residual ``rc`` went through every bench run while
it left the r-z chi-square up to 17.8 low. The residual is now 18 bits wide in
``kf_kalman`` and in ``model/kalman.py``, and the bench now also judges each
chi-square against the double-precision fit.

``model/cases.py`` writes ``tests/cases/NAME.chi2.hex`` beside each expected
output, one word per expected word. For a track it holds the lowest and highest
12-bit field (LSB 2^-4) of each view that ``kalman.accuracy()`` accepts, that is
within 0.1 plus 1% of the double fit's chi-square. Where the double fit gives 250
or more, every field is allowed. When a received word has matched an expected
one, the bench checks both of its chi-square fields against that track's range
and reports a miss through its usual failure path::

   BENCH FAIL [workload] cycle 370: event 0 of segment 0: chi2 r-z 36.6250 outside 37.8750 to 38.8125 of the double fit: eoe 0 tag 0 curv -35123 phi0 27261 tanl 7993 z0 -111 chi2 377/586 stubs ff merged 1 missing 00 low 00

The range memory is filled with an impossible range before the file is read, so
a missing or short range file stops the run. This was seen once on a copy of
the cases, with the bench that the old-width run below had built::

   BENCH FAIL [workload] .../workload.chi2.hex missing, short or malformed at word 0
   BENCH FAIL [six_stub] .../six_stub.chi2.hex missing, short or malformed at word 699

``python3 model/cases.py --check`` compares the range files as well, and it
failed on the same copy (``stale or missing in ...: workload.chi2.hex
six_stub.chi2.hex``).

Old width
---------

A copy of the checkout had ``RC_BITS = 16`` in the model and the old 16-bit
saturation of ``rc`` in ``kf_kalman``, with its cases generated from that
model. ``signoff run signoff/kf_lane.toml --only lock,design,bench -j 4`` then
failed the bench on six of its eleven runs (the lock check had nothing to compare
in the copy). The generator counts 95 tracks outside their range in those six
runs, 61 of them in workload and six_stub. The bench printed each one until a
run reached its eighth error and stopped::

   FAIL  bench        8 of 14 items passed, 70 s
   fail run/test=six_stub: BENCH FAIL [six_stub] cycle 2386: event 5 of segment 0: chi2 r-z 28.3750 outside 31.6250 to 32.4375 of the double fit: ...
   BENCH FAIL [quarter] cycle 3428: event 2 of segment 0: chi2 r-z 60.0625 outside 70.1875 to 71.7500 of the double fit: ...

.. list-table::
   :header-rows: 1

   * - run
     - tracks outside (generator)
     - lines printed by the bench
     - worst track (model)
   * - workload
     - 45
     - 8, then stopped
     - r-z 70.19 against 86.33
   * - six_stub
     - 16
     - 8, then stopped
     - r-z 29.00 against 46.84
   * - quarter
     - 7
     - 7
     - r-z 60.06 against 70.97
   * - duplicates
     - 4
     - 4
     - r-z 43.13 against 59.73
   * - backpressure
     - 4
     - 4
     - r-z 17.00 against 22.22
   * - limits
     - 19
     - 8, then stopped
     - r-phi 0.19 against 211.18

No track word differed from the model's in any run, so the word comparison
alone could not see these tracks.

New width
---------

With the 18-bit ``rc`` the same command was run on the checkout for both levels,
``signoff/kf_lane.toml`` and then ``signoff/opaleye_kf.toml``. Both give the same
result: lock and design pass, and the bench passes on nine of its eleven runs
(workload 91.89 tracks per slot, six_stub 3.000 cycles per track, as before)
but fails on backpressure and limits::

   FAIL  bench        12 of 14 items passed, 73 s
   BENCH FAIL [backpressure] cycle 527: event 1 of segment 0: chi2 r-phi 10.2500 outside 9.8125 to 10.1250 of the double fit: ...
   BENCH FAIL [backpressure] cycle 644: event 1 of segment 0: chi2 r-phi 20.5000 outside 19.8125 to 20.3750 of the double fit: ...
   BENCH FAIL [backpressure] cycle 663: event 1 of segment 0: chi2 r-phi 12.5000 outside 11.8125 to 12.1875 of the double fit: ...
   BENCH FAIL [limits] cycle 10275: event 33 of segment 0: chi2 r-phi 25.7500 outside 100.4375 to 102.5625 of the double fit: ...
   BENCH FAIL [limits] too many errors, stopping

These tracks miss the bound in the model's own fit as well, for reasons other
than ``rc``. The three in backpressure are three-stub tracks whose last stub
follows two on the outer layers (layers 1, 6, 7 and 4, 5, 7 and 0, 6, 7). After
those two updates the fixed-point covariance is about 1% off, the innovation
variance of the last stub, a difference of nearly equal terms, comes out 1.7 to
4.4% low, and the r-phi chi-square ends 0.27 to 0.52 high against a bound of
0.20 to 0.30. The eleven in limits are tracks of one and two stubs in its first
two saturation events, whose initial covariance is 65535 in every register. There
``PH`` and ``S`` saturate in every track and the residual in most, which is what
these events are for. No track of four or more stubs misses the bound in any run.

.. list-table::
   :header-rows: 1

   * - tracks outside the chi-square bound
     - 16-bit ``rc``
     - 18-bit ``rc``
   * - workload, six_stub, quarter, duplicates
     - 72
     - 0
   * - backpressure
     - 4
     - 3
   * - limits
     - 19
     - 11
   * - bench runs failing
     - 6 of 11
     - 2 of 11

Scope of the check
------------------

We hold the bound to tracks of four or more stubs, where the specification
states its accuracy target (section Accuracy of the fixed-point fit), and the
generator writes the full range 0 to 4095 for tracks of one to three stubs
(``ACCURACY_MIN_STUBS`` in ``model/cases.py``). With this scope the generator
counts no track outside its range in any run at 18 bits, and 72 at 16 bits
(workload 45, six_stub 16, quarter 7, duplicates 4). The old-width copy, with
the scoped cases and this bench, failed again::

   FAIL  bench        10 of 14 items passed, 86 s
   fail run/test=workload: BENCH FAIL [workload] cycle 370: event 0 of segment 0: chi2 r-z 36.6250 outside 37.8750 to 38.8125 of the double fit: ...
   fail run/test=six_stub: BENCH FAIL [six_stub] cycle 2386: event 5 of segment 0: chi2 r-z 28.3750 outside 31.6250 to 32.4375 of the double fit: ...
   fail run/test=quarter: BENCH FAIL [quarter] cycle 536: event 0 of segment 0: chi2 r-z 37.6250 outside 42.1250 to 43.1250 of the double fit: ...
   fail run/test=duplicates: BENCH FAIL [duplicates] cycle 2534: event 12 of segment 0: chi2 r-z 40.0625 outside 40.5625 to 41.5000 of the double fit: ...

At 18 bits ``signoff run signoff/opaleye_kf.toml --only lock,design,bench -j 4``
passed with 14 of 14 items (91.89 tracks per slot, 3.000 cycles per six-stub
track).

Open and unchecked
------------------

The 14 short tracks above stay outside the bound, and they are listed as a
weakness of the fit for short tracks. The lane-level bench was not run again
after the scope was set. Coverage, mutants and the gate-level runs were not run
for this record.

The chi-square is judged only on words that matched an expected word. The
fitted parameters are still judged only through the word match, and
``kalman.accuracy()`` rejects 98 tracks of the bench on them: 12 two- and
three-stub tracks of backpressure (up to 6.3 LSB in curvature), 8 two-stub
tracks of limits at the reset configuration, and 78 tracks in the five
saturation events of limits. The four-state script built the changed bench in
Icarus and ran the workload run for 3,000 cycles without a failure.
