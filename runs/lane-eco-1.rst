Lane ECO, first run
===================

The first ECO run takes the routed lane of run lane-route-1 through
``flow/eco.tcl`` as the ORFS variant ``eco``, with ``make lane-eco`` at 6
threads in a build folder of its own. It is meant to mend four of the lane's
sign-off misses: the three scan outputs without a port buffer, the 26 pins over
the slew limit, the 7 setup endpoints at -36.9 ps, and the port-register skew.
Figures in the session are the flow's own, with the parasitics of the routed
lane read for the slow and the fast corner, in the implementation mode.

What the script does
--------------------

It reads ``5_route.odb`` and the parasitics that the final stage extracted
from it, takes out the fill cells and starts incremental global routing. Every
output port whose driver is not a buffer (or a tie cell, as on the reserved
track bits) gets a ``BUFx2`` at its pin. The registers on port paths are found
by tracing each port through combinational cells, and any whose clock arrives
more than 5% of the period from their mean is moved one buffer up its own clock
branch, which keeps it behind the same gate. Then ``repair_design`` (10% slew
and capacitance margin), ``repair_timing -setup`` with a 10 ps margin, and
``repair_timing -hold`` with 2 ps if hold is negative. Registers are kept out
of the repair. Only new and resized cells may move in legalization. The wires
of every net that gained, lost or moved a pin are destroyed, global routing is
finished and the detailed router runs.

What it showed
--------------

Before any edit the session reads exactly what the sign-off run of lane-route-1
read (-36.86 ps setup, +0.39 ps hold, the same 26 slew pins). The 26 pins are
the loads of two nets in ``u_output``, and ``repair_design`` split them with
four buffers. The late port registers are the nine on the ungated branch
``clk_regs`` near the return and dispatch ports, which sit behind 13 delay
buffers that balance that branch against the gated trees::

   eco: 373 port registers, mean clock arrival 586.3 ps
   eco: u_output/ret_valid$_SDFF_PN0_ from 651.5 to 593.6 ps, on clknet_2_3_0_clk_regs
   eco: reset_n$_DFF_P_ from 646.7 to 593.6 ps, on clknet_2_3_0_clk_regs
   eco: mbist_fail$_SDFF_PN0_ from 649.0 to 594.1 ps, on clknet_2_1_0_clk_regs

(arrivals with the 5% late derate, so about 5% above the sign-off figures).
Setup repair then met the 10 ps margin with 16 resized cells (12 of them only a
threshold-voltage swap), one clone and one pin swap, and hold repair added five
buffers (the worst endpoint a scan input)::

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -36.864 |      -40.9 |      -65.2 |     33 | u_union/pending\[3\]$_DFF_P_/D
       final |       0 |      16 |        0 |      1 |     1 |    +0.0% |   12.076 |        0.0 |        0.0 |      0 | u_output/ret_data\[97\]$_SDFF_PN0_/D
   worst slack max 12.08
   worst slack min 2.31
   eco: 40 nets to route again, 13 cells added

Two attempts failed in detailed routing before that. The first extracted
parasitics in the ECO session itself, and the router's first pass then counted
889,145 violations at 30% of the die, against 3,823 at the same point of the
original routing. Extraction drops the router's patches from the database, so
the script now reads the parasitics that the final stage of the routed lane
extracted (``6_final.spef``, same wires) and extracts nothing. The second
stopped after 45 minutes, at 90% of the first pass::

   [ERROR DRT-1231] Pin u_input_buffer/g_entry\[9\].value\[122\]$_DFF_P_/SE does not have access point

It had 215 nets to route again, because every net of a moved or resized cell
was destroyed, the scan enable of the whole lane among them. The script now
keeps the wires of pins whose net did not change, keeps registers out of the
repair, and, on DRT-1231, destroys the wires of that pin's net and routes again
(at most three times).

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-1 sign-off
     - lane-eco-1 in session, before routing
   * - setup WNS, SS, ``func`` and ``mbist``
     - -36.9 ps, 7 endpoints
     - +12.1 ps (implementation mode)
   * - hold WNS
     - +0.4 ps (FF)
     - +2.3 ps (both corners)
   * - pins over the slew limit, SS
     - 26
     - 0
   * - output ports without a buffer
     - 3 (``scan_out[4:6]``)
     - 0
   * - port-register skew, SS
     - 65.4 ps, 8 of 372 over 58.8 ps
     - 9 registers moved from 646 to 652 ps down to 594 ps, mean 586 ps
   * - cells added
     - 
     - 13 (3 port, 4 slew, 1 clone, 5 hold)

What is not done
----------------

The third attempt (40 nets) stopped exactly as the second one did, after 20
minutes of pin access and 44 minutes of the router's first pass, which visits
the whole die even for 40 nets. It had 1,471 violations at 90% of that pass::

   Completing 90% with 1471 violations.
   [ERROR DRT-1231] Pin u_input_buffer/g_entry\[9\].value\[122\]$_DFF_P_/SE does not have access point

That scan-enable net was not touched this time, so the pin most likely has no
access point beside the existing wires, whatever the ECO changes. The script was then changed
so that the router's error is caught, the pin read from its log, the net's
wires destroyed and the router run again. That path, and the final stage after
it, has not run: there is no routed ECO database, no GDS and no sign-off run of
it, and every figure after the ECO above is from the session before routing.
Destroying the scan enable's wires sends a net that reaches every flip-flop back
to the router, so the next run should expect the first pass again (about 65
minutes with pin access on 6 threads). The IR-drop miss is left as it is, since
it needs a new power grid.
