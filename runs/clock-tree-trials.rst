Clock tree trials
=================

Before routing either level we built the clock tree several times on the
placed databases (lane from ``make lane-place``, top from run top-place-4 with
the lane's placement views) and read the latencies, the worst paths and the
repair logs. Each trial ran the flow's tree step with its hooks; the analysis
trials stopped after the tree and wrote ``report_checks`` and
``report_clock_latency`` at the slow and fast corners, with placement
parasitics and clock wires on M5.

What they showed
----------------

The tree builder balances every register of the core clock, and the top has
three levels of gating (root gate, unit gate, collar gate), each with a tree of
its own below it. With the builder's latency balancing on, it added 221 delay
buffers at the top and 57 in the lane, and the top's flip-flops ended between
800 and 1,100 ps of insertion delay at the slow corner. With it off
(``-no_insertion_delay``) the top's registers spread from 186 to 1,328 ps, so
balancing stays on.

The control clock is generated at the divider gate, and the builder does not
follow a generated clock back to its master. It balanced the gate itself as a
leaf of the core clock, 16 delay buffers deep, and hung the whole control tree
below that, so control registers sat 500 ps after the core registers and the
core paths into clock gate enables missed setup by up to 1,092 ps. The flow now
deletes the control clock for the tree step and reads the SDC again afterwards.

The memories need their own handling. Left on the tree, they share a macro tree
of their own. Hung on the nearest leaf of their clock's register tree, the
lane's four register files all landed on the one leaf of the ungated clock (up
to 111 um away) and the lane missed setup by 109 ps and hold by 374 ps at their
pins. Hung on the clock of the registers that drive them, a memory moved to
another gated clock, which changes its function, and that was dropped. The flow
now gives each memory a buffer of its own beside its clock pin, fed from the
nearest net of its own clock's tree.

With a zero input delay in the implementation mode, the static test inputs
showed 1,050 ps hold misses against the built tree. The lane counts them from
the mean clock arrival; at the top, where they also reach the root gates near
the root, they leave at the clock's source and their hold is not checked.

Stitched by location alone, the top's scan chains hop between gated trees that
end a few hundred picoseconds apart, and hold repair after the tree faced
461 ns of total hold slack on scan inputs. The top's chains now run through one
clock net's flip-flops at a time.

.. list-table::
   :header-rows: 1

   * - trial
     - level
     - change
     - delay buffers
     - setup before repair (ps)
   * - 2
     - top
     - stock tree, control clock present
     - 226
     - -1,092
   * - 3
     - top
     - ``-no_insertion_delay``
     - 0
     - -431
   * - 4
     - top
     - control clock deleted for the tree
     - 221
     - -323
   * - s2b
     - lane
     - memories on the nearest register leaf
     - 57
     - -318
   * - s2d
     - lane
     - a buffer per memory
     - 57
     - -93

Not done: a tree with the root gates' enable registers on the ungated root
branch, as the plan has it. The tree builder balances those registers with all
the others, so each root gate enable loses the insertion delay from its cycle.
