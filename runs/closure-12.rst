Closure, twelfth run
====================

This run builds both levels from an empty build folder with the flow as
committed, so that ``make signoff`` needs nothing that one build alone made.
The RTL is that of closure-11.

Flow
----

- The top's views, sign-off, hand-off and own checks read the final
  database of its second ECO pass (variant ``eco``). The third and fourth
  passes of closure-11 (variants ``eco3`` and ``eco4``, in the flow from
  commit c4e3082 to commit 5ff0e73) are gone: the third found its cells by
  the names of the closure-11 database and stops with an error on any other
  build, and the fourth put back at the lanes' clock pins a driver that
  only the views under which that top was balanced held.
- The top's tree stage (``flow/pre_cts_top.tcl``) copies enable paths
  beside far clock gates: a gate or clone that stands over 60 um
  (``OPALEYE_ENABLE_COPY_DISTANCE``) from the driver of its enable gets its
  own copy of the cells on the paths from the enable logic's inputs on its
  side (a port or register nearer to it than to that driver), placed beside
  it, where those cells are at most 12 (``OPALEYE_ENABLE_COPY_CELLS``)
  within 8 levels (``OPALEYE_ENABLE_COPY_DEPTH``). The copy's inputs from
  the far side come through one BUFx6f a net beside the net's source. This
  is the general form of what the closure-11 third pass did by name for one
  clone.

Probe of the enable path copies
-------------------------------

The top through global routing, at six threads, on the lane's tree-stage
views of this run (``make lane-views-cts``), in two copies of the checkout
with build folders of their own, not part of the flow: A with the copies,
B with ``OPALEYE_ENABLE_COPY_CELLS=0`` (no copy). Placement is the same in
both. The endpoints below are timed in a session of their own on the tree
stage's database with placement parasitics (``estimate_parasitics
-placement``, both corners loaded, the flow's implementation mode); the
stage figures are the flow's own after its repair.

.. code-block:: text

   endpoint (setup slack at the tree stage, ps)        B (no copy)    A (copies)
   u_return/u_out_gate/u_icg_clone_1/ENA                  -78.34       +146.23
   u_return/u_out_gate/u_icg/ENA                          +79.55        +49.91
   u_return/u_held_gate/u_icg_clone_1/ENA                 -22.23       +173.76
   u_return/u_held_gate/u_icg/ENA                         +99.15        +36.00
   u_input/u_cand_port/u_in_gate/u_icg/ENA                 -3.75       +233.26
   u_input/u_stub_port/u_in_gate/u_icg/ENA                -75.17       +203.96
   worst endpoint                                         -78.34        -10.93 (a finder count)

   stage                                             B (no copy)    A (copies)
   tree, setup after repair                          -74.69 ps      +6.37 ps
   global routing, setup after repair                -17.26 ps      +2.47 ps
                                                     (out gate       (a return-unit
                                                      clone 1 ENA)    occupancy D)
   global routing, resources used, overflow          14.78%, none   15.05%, none
   port registers from the core clock's mean          33.1 / 36.5   32.5 / 34.6 ps
   (SS / FF, after the balance step)

In A, 47 gates took copies (2 to 12 cells each, 49 side nets buffered); six
finder gates whose paths from their side hold 13 to 25 cells were left.
Two earlier trials of A ran to the tree stage: one copied each enable's
whole cone back to registers and ports, up to 8 cells (-51.95 ps after the
stage's repair, at the output gate's clone, whose cone was over the
limit); one copied the paths, up to 8 cells, with the copies' side inputs
read straight from the original nets, which left the output gate's clone
(a 9-cell path) at -108.50 ps and cost the original gates by the unit's
centre up to 91 ps (held gate +99.15 to +7.82 ps), since every far copy
hung a long wire on their nets.

Lane
----

``make lane-views`` (eight threads, the ECO at six) from an empty build
folder.
