.. ======================================================================
.. 24_layout.rst : the layout with the checks after the last ECO round
.. ======================================================================

=========================================================================
Run 24: main laid out with the corner stages after the last ECO round
=========================================================================

Run 23 (runs/23_layout.rst) failed sign-off only on routing: one
corner-spacing fault on M4 between the clock trunk net
clknet_0_u_tx_path/stage_clk and net22970, a net that the last ECO round
rerouted with the trunks held as special wire. This record gives the
change (3669193), its trial, and run 24, one `make signoff
SIGNOFF_ARGS=--record` from a clean clone with an empty build/ at
3669193.

1 Change
========

Three stages, each in a new openroad session, now follow the last ECO
round (flow/corner_check.tcl, flow/corner_keepout.tcl,
flow/corner_repair.tcl; specification, section 9.1). flow/eco.tcl writes
the names of the nets that each round changed. 5_8_check runs the
router's checker (drt::check_drc) over the wire of each of those nets
grown by 2 um, with the trunks as routed wire, prints every fault,
unroutes each net in a fault against a trunk and puts keep-outs on the
trunk shapes on M2 to M5 within 1 um of the fault, grown as in the DRC
repair stages. 5_8_keepout routes those nets round the keep-outs with the
trunks as FIXED wire and takes the keep-outs out. 5_8_repair routes what
is left without keep-outs, runs the checker again over the same nets and
those routed again, and stops the make on any fault against a trunk. The
finish stage reads 5_8_repair.odb. No net, coordinate or count is named
in the flow.

Before run 24 the three scripts ran on a small routed design of the
platform's examples, with a fault against its clock net injected into a
test copy of the first stage (not kept): the keep-outs were made, the net
was routed again round them with 0 router violations, and the last stage
passed; the written databases held none of the checker's marker
categories. That design has no fault against a trunk of its own.

2 Run 24
========

Run 24 is `make signoff SIGNOFF_ARGS=--record` in a clean clone of
3669193 with an empty build/ and an empty HOME, one make from synthesis to
the own checks at the pinned thread counts (placement 8, tree 4, routing
12), with no fast-forward and no stop between stages. It began at 14:37
and ended at 19:48 (5 h 11 min). `make check-corner-fault` ran beside it
from a separate checkout on its build; a first start of it was ended
during 5_8_keepout to keep the machine's memory free for the make.

4_2_repair's mirroring step flipped 19,384 cells (19,388 in run 23,
19,385 in run 22, HPWL 217,761.3 um). The trunk pass left 24 trunk nets
over the allowance, as in run 23, and 5_6_keepout left 8 violations in 5
nets, as in run 23. The last round sized up 9 scan flip-flops and changed
58 nets.

==============  ========  ===================================================
Stage           Seconds   Result
==============  ========  ===================================================
5_1_grt         1,015     no overflow
5_2_trunks      1,812     24 trunk nets over the allowance
5_2_route       2,271
5_3_eco         1,308
5_4_eco         1,292
5_5_eco         1,368
5_6_keepout     2,091     8 violations left in 5 nets
5_6_repair      1,314     0 violations
5_7_eco         1,342     9 scan flops sized up; 58 nets changed
5_8_check       130       1 fault against a trunk; net22970 unrouted,
                          11 keep-outs
5_8_keepout     1,283     net22970 routed again: 8, 3, 3, 0 violations in
                          iterations 0 to 3
5_8_repair      193       no fresh route; 0 faults against a trunk left
6_finish        231       +21.9 ps setup at SS, +11.1 ps hold at FF
==============  ========  ===================================================

The stage time records add up to 17,265 s from synthesis to the views.

5_8_check ran the router's checker over the 58 nets' wires, grown by 2 um,
which merged into 2 areas, and found:

.. code-block:: text

   corner_check: fault against a trunk: Corner Spacing on M4 at 88.3370 11.3520 88.3640 11.3760 um,
     nets {clknet_0_u_tx_path\/stage_clk} net22970
   corner_check: 58 nets changed by the last round, checked in 2 areas: 1 faults against a trunk, 456 of no trunk

It is the fault that sign-off's routing check found in run 23, at the
same place. The 456 markers that name no trunk were printed and not acted
on: 302 end-of-line keep-out, 72 metal spacing, 36 end-of-line spacing,
35 corner spacing and 11 minimum width, 68 of them below y = 10 um, 19
above y = 117 um and 369 between. Sign-off's routing check found no fault
in run 24, so it does not count them; why the router's checker reports
them was not looked into. 5_8_keepout's first router iteration covers the whole
die, which is most of its 1,283 s. 5_8_repair found every net routed,
moved no trunk, and its checker reported 0 faults against a trunk and the
same 456 markers of no trunk.

3 Sign-off
==========

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 2 s
   PASS  electrical   13 of 13 items passed, 191 s
   PASS  routing      6 of 6 items passed, 552 s
   PASS  drc          3 of 3 items passed, 681 s
   PASS  ir           2 of 2 items passed, 890 s
   SIGNOFF FAIL harq_engine (not signed off): 27 passed; failed: rebuilt;
   not applicable: lock, frozen, antenna, levels, faults, record

The rebuilt check compared run 23's views, which views/ held until
f619178 committed run 24's. `signoff run signoff/harq_engine.toml
--release` on run 24's build, in the clone fast-forwarded to f619178 and
in its own --out, gave:

.. code-block:: text

   SIGNOFF PASS harq_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults

4 Figures
=========

The following table gives run 24's figures against run 23's, from the
sign-off run of the make and its own checks.

====================================  ====================  =====================
Figure                                Run 23                Run 24
====================================  ====================  =====================
Setup at SS, func                     +21.7 ps              +21.7 ps
Hold at FF                            +11.1 ps              +11.1 ps
Data transition at SS                 0 over, 57.0 ps       0 over, 57.0 ps
Routing faults (sign-off)             1 corner spacing, M4  0
Die area                              13,250.6 um2          13,250.6 um2
Cells after synthesis                 34,016                34,016
Cell area, wire length                6,544.0 um2,          6,544.0 um2,
                                      248,064 um            248,065 um
Power, test=workload at TT            59.57 mW              59.57 mW
IR drop, VDD and VSS                  1.88%, 2.93%          1.88%, 2.93%
core_clk at SS: insertion, skew,      288, 56, 29 ps        288, 56, 29 ps
pin slew
SLVT share                            12.05% of 54,074      12.05% of 54,074
Trunk nets off M6/M7                  24 of 324, 2.79 um    24 of 324, 2.79 um
====================================  ====================  =====================

5 Own checks
============

`make -k checks` ran after the sign-off run in the same make, which
exited with status 2 because the sign-off run (rebuilt) and the layer
report failed.

======================  ==================================================  ======
Check                   Result                                              Status
======================  ==================================================  ======
scan-sim                16 chains, 5,261 flops, 273 to 333 each, 0 failing  PASS
four-state              0 of 9 control outputs unknown, RTL and netlist;    PASS
                        scan_out unknown in 57 of 400 netlist samples
                        (information)
clock-check core_clk    SS 288/56/29 ps, TT 227/45/26 ps, FF 197/40/25 ps   PASS
                        (insertion, skew, pin slew), func and shift alike
clock-check apb_clk     SS 143/16/22 ps, TT 110/11/16 ps                    PASS
layer-report            24 of 324 trunk nets off M6/M7 beyond allowance,    FAIL
                        worst segment 2.79 um, stubs 1.31 um per pin
                        against 1.00
slvt-share              12.05% of 54,074 logic cells                        PASS
outline-check           95.580 x 124.200 um, ratio 1.2994, starting         PASS
                        utilization 52.54% (52 +-2)
======================  ==================================================  ======

`make timing-report` on run 24's build after the make gave setup +21.7 ps
at SS and hold +11.1 ps at FF in func, +597.9 ps and +11.1 ps in shift
(runs/24_timing_report.rst). The layer report's excerpt is
runs/24_layer_report.rst.

6 The check on a bad input
==========================

`make check-corner-fault FLOW_DIR=<run 24's build>/flow`, at abec4ce in
the development checkout of main (not the run's clone) at 2 threads, ran the first corner
stage on run 24's 5_7_eco database with an empty list of changed nets, so
that it unrouted nothing, and the last stage on the 58 nets that the last
round changed. The last stage stopped, as it must:

.. code-block:: text

   corner_repair: fault against a trunk: Corner Spacing on M4 at 88.3370 11.3520 88.3640 11.3760 um,
     nets {clknet_0_u_tx_path\/stage_clk} net22970
   corner_repair: 58 nets checked in 2 areas: 1 faults against a trunk left, 456 of no trunk
   corner_repair failed the unrepaired database, as it must

Run 24's last round changed as many nets as run 23's (58) and left the
fault that sign-off found in run 23, at the same place, so the check
after run 23's last round would have found it too; run 23's database is
no longer on the machine to show it.

7 What is left
==============

The layer report's item stays in signoff/pending: 24 of 324 trunk nets
keep wire off M6 and M7 beyond the allowance, as in runs 22 and 23. The
456 markers of the router's checker that name no trunk were not examined.
The corner stages check only within 2 um of the nets that the last round
changed.
