.. ======================================================================
.. 14_fixed_trunks.rst : last router pass with the trunks fixed
.. ======================================================================

===========================================
Run 14: last router pass with trunks fixed
===========================================

Run 14 is `make signoff SIGNOFF_ARGS=--record` at commit a3140f3 in the
checkout and build of run 13 (runs/13_clean_rebuild.rst), which began from
an empty build/ at 406a686. Commit a3140f3 changes only the last router
stage, 5_6_repair (flow/drc_repair.tcl, flow/trunk_fix.tcl and that
stage's content stamp in flow/flow.mk). Every stage up to 5_5_eco is
therefore run 13's, taken over through the content stamps, and every
stage from 5_6_repair on ran anew at 12 router threads.

1 The last router stage
=======================

The stage drops the tree builder's doubled-spacing rule from the 149
trunk nets that carry it, holds all 328 trunk nets as FIXED wire, and
routes twice around them (specification 9.1). Its log reads as follows.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 0.
   drc_repair: 4120 nets beside the trunks routed again
   [INFO DRT-0199]   Number of violations = 7540.
   [INFO DRT-0199]   Number of violations = 254.
   [INFO DRT-0199]   Number of violations = 140.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   drc_repair: 328 trunk nets kept as routed, 25 over the layer report's allowance
   5_6_repair: 1893.44 s elapsed, 17538636 kB peak

The first pass repairs the end-of-line and spacing misses of the other
nets beside the trunks. The second reroutes every net within 0.1 um of
trunk wire on M2 to M5, which the router then checks for corner spacing
against the trunks. Neither pass moved a trunk, and the stage stops the
flow if one does.

2 Sign-off
==========

The sign-off run ended as follows.

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 2 s
   PASS  drc          3 of 3 items passed, 427 s
   FAIL  routing      5 of 6 items passed, 534 s
           fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt: apb_clk_port18181 and u_apb_regs/net15273 at 45.747 127.387 um, net26398 and u_rx_datapath/u_rx_ingress/ingress_clk at 5.967 69.252 um, net27427 and u_tx_path/u_stage_gate/delaynet_4_core_clk at 89.811 10.127 um
   SIGNOFF FAIL harq_engine (not signed off): 26 passed; failed: routing, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The rebuilt check compared the committed views of release 1.1 with run
14's, which differ because the layout does. The routing check found three
corner-spacing misses on M3, each between a trunk and a net that the
second pass had routed again. They stand at three of the 15 places that
sign-off found after the first pass alone (trial A of run 13's record),
so the router's second pass routed those nets back into the same miss
without reporting it. Trial D of run 13's record, the same method by hand
at 3 to 6 router threads, had passed the routing check. Its wires of the
nets named above equal run 14's, but the small patch rectangles that the
router adds to the wires of net26398 and net27427 differ. Why the router's
check passes over a corner-spacing miss of a net that it has just routed
was not found.

The following table gives run 14's figures against run 13's. Every own
check but the layer report passed.

======================================  ========================  ========================
Figure                                  Run 13                    Run 14
======================================  ========================  ========================
Setup at SS, func                       +14.2 ps                  +14.3 ps
Hold at FF                              +9.7 ps                   +10.2 ps
Worst data transition, SS               53.8 ps                   55.0 ps
IR drop, VDD and VSS                    1.671%, 2.925%            1.671%, 2.925%
Power, test=workload at TT              59.49 mW                  59.49 mW
Wire length                             242,959 um                242,815 um
core_clk insertion, skew at SS          303 ps, 72 ps             303 ps, 72 ps
Trunk nets off M6/M7 (layer report)     82 of 328                 25 of 328
Routing check                           pass                      3 misses
======================================  ========================  ========================

3 What is left
==============

- Run 14 is not signed off, so the flow went back to the last pass of
  release 1.1 (commit ca8bf84), which run 13 signed off from a clean
  checkout. Its layer report finds 82 of 328 trunk nets over the
  allowance, and the item stays in signoff/pending.
- Run 14 also dropped the tree builder's doubled-spacing rule from the
  trunks. Sign-off does not judge that rule, and release 1.1 keeps it.
- A flow that keeps the trunks as routed needs the router to find the
  corner-spacing misses beside them, which neither of its passes did.
