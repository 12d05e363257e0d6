=====
Power
=====

Most of the block's power goes into the refit lanes, and most of that into the
Kalman ring's multipliers and pipeline registers. Between fills and in
low-luminosity running the engine has little to do, so its clocks are gated at
the root (each lane, the stub store and the candidate path) and below that by
fine gates on register groups. The specification holds the standard cells in
idle to at most 15% of their power at full load, and at a quarter of the
candidate rate to at most 40%.

How the figures are made
========================

The testbench runs three of its runs on the final netlists of both levels,
linked into one design with four lane copies, in Verilator without cell delays.
The runs and the window over which their activity is counted are:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - load
     - bench run
     - activity window
   * - full load
     - ``workload``
     - event slots 3 to 12 of the sustained workload (3,820 core cycles),
       after the pipeline has filled
   * - quarter load
     - ``quarter``
     - slots 1 to 12, three whole periods of one event in every fourth slot
   * - idle
     - ``idle``
     - from the end of the power-up reset to the end of the run, with no
       candidates and the control port polling

Each net's toggle rate and duty go into OpenSTA with the flow's extracted
parasitics (``6_final.spef`` of each level) at the power corner, TT (0.7 V,
25 C). Standard cells are taken from their Liberty power tables and split into
internal, switching and leakage power. Glitches are not counted, because the
simulation has no delays.

The SRAM macros have no characterized power. Each is counted at the
specification's figure for full access (1.0 mW for a ``fakeregfile_32x46`` or
``fakeregfile_64x64``, 1.5 mW for a ``fakeram7_128x64``, 3.5 mW for a
``fakeram_256x128``) times the share of cycles in which it is enabled, taken
from the duty of its enable in the same run. A single-port macro counts its
``ce_in``, and a two-port register file the mean of ``ren_in`` and ``wen_in``,
so that both ports busy in every cycle is full access. The SRAM column is
therefore an estimate, and so is every total that includes it. No SRAM is
enabled in idle outside MBIST, so its idle figure is zero.

``make power-table`` writes the table below (``doc/power_table.rst``) from the
simulation that ``make power-ratio`` runs, and judges the same two ratios of the
standard cells against the specification's limits. The table is written again
whenever the final databases change.

.. include:: power_table.rst

Notes on the figures
====================

The whole block is the top's own logic plus the four lane copies. The lanes do
not carry the same load, because the dispatcher sends each group to the lane
with the most track credits, so the lane row gives the mean of the four.

The sign-off command's own power check measures the workload run on each level
alone, over the whole run rather than the steady-state window, with the macros
at the figures that the sign-off configuration gives them at full access. Its
figures therefore differ from the full-load rows here. The supply drop
analysis uses the sign-off command's figure (``doc/integration.rst``, Power and
IR drop).
